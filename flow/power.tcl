# Taps and power grid
source flow/setup.tcl

# Taps, with rows cut back by the macro halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh for the current, with M7 left to signals.
# M8 straps fill every gap between the M6 straps, so that the stacked vias from M5 to M8 find M6 free.
# The stacks keep to four cuts, because taller landings on M6 would block every M6 track in the gap.
# M9 takes the deck's widest strap (2 um) at its wide-metal spacing (1 um), and M8 is narrower to fit the gap.
# Via arrays above M5 take the wider cut pitches that the deck's V6 and V8 spacing rules need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.35
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Context store and event FIFO: M5 straps across their M4 supply pins, joined to the mesh above.
# The grids keep half the row halo, so that the first rail beside a macro keeps its vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -grid_over_boundary \
  -cells {fakeram7_2048x39 fakeram_256x128} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# Burst buffer: each register file draws more than a context SRAM on a fourteenth of its area, so it gets
# M5 straps four times as dense. Its stacks keep to four cuts as well, since full-height ones land 1.6 um of M6,
# beyond the deck's maximum M6 width.
define_pdn_grid -name regfile -voltage_domains CORE -macro -orient {R0 MY} -grid_over_boundary \
  -cells {fakeregfile_64x64} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid regfile -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(SEG_OUTPUT)
