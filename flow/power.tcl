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
# Each M8 strap lies midway between two M6 straps, so that the stacked vias from M5 to M8 find M6 free.
# Via arrays above M5 take the wider cut pitches that the deck's V6 and V8 spacing rules need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 11.9 -pitch 27.0 -offset 2.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins, joined to the mesh above. The grid keeps half the row halo, so that the first rail beside a macro keeps its vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -grid_over_boundary \
  -cells {fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128} -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(SEG_OUTPUT)
