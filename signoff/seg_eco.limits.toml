# Budgerigar-SEG ECO revision: the event link on the east edge, with its tighter budgets
kind = "block"
kit = "asap7"

# Event link on clk. Listed ahead of the base limits, so this entry binds the ev_ ports.
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# At most 3% of the base revision's 73,918 placed standard cells (sign-off's count of run 07 and its rebuild) added, resized or moved
[[goal]]
figure = "eco_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / 73918"
max = 3.0
