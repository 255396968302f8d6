# Flow settings shared by the project's stages and the floorplan check

# Floorplan
set utilisation 0.52
set aspect 2.0
set core_margin 2.16
set south_margin 30.0
set north_margin 30.0

# Macro rows
set back_gap 1.0
set macro_halo 1.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M4 M5}

# Scan
set scan_chains 8
set link_chain 0

# Placement
set place_density 0.60

# Spare cells (specification, section Spare cells): one cluster in each square of the pitch (um) that holds rows, kept
# the clearance (um) from the clock lines and from cells on placed paths with less than the path slack (ps)
set spare_pitch 25.0
set spare_vt L
set spare_flops {SDFHx1 2}
set spare_tie TIELOx1
set spare_gates {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AND2x2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1 AO22x1 2}
set spare_clearance 2.0
set spare_path_slack 100.0
# Largest distance (um) from any point of a standard-cell row to the middle of the nearest complete cluster with no
# cell in use
set spare_max_distance 30.0
# Fewest complete clusters that the spare check accepts: the grid's squares with a free place on this floorplan
set spare_min_clusters 148

# Clock tree: own trunk, spines and taps of SLVT buffers, the builder below the taps, clock wires estimated on M5 (pitches
# in um, balance in ps at the slow corner)
set clock_port_buffer BUFx24_ASAP7_75t_SL
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_spine_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL}
set clock_sram_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_pitch 40.0
set clock_spine_pitch 120.0
set clock_cluster_size 20
set clock_cluster_diameter 50
set clock_balance_step 25.0
set clock_balance_window 40.0
set clock_branch_fanout 16
# Free registers at one tap, at most, before the tap is split
set clock_tap_sinks 150

# Routing
set route_adjustment 0.25

# Repair: extra hold margin at the SRAM pins
set sram_hold_margin 30
# Repair: setup margin in ps at the tree and at global route. Routed slack came out about 9 ps below the global
# route's in run 09 (+10.7 to +1.5 ps at the slow corner), and a metal-only fix needs room on the worst paths.
set setup_repair_margin 20

# Fill: rows take the filler of their own threshold voltage
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
