# Abstract, netlist and parasitics of one revision's final layout for chip integration
read_db $::env(SEG_INPUT)
set block [ord::get_db_block]
set views $::env(SEG_VIEWS)
set top [$block getName]

# Abstract
# Each layer that the block uses, M1 to M9, is blocked as a whole over the block's cells, wires and pins,
# so the parent routes nothing across it.
set lef $views/$top.lef
write_abstract_lef -bloat_occupied_layers $lef
set handle [open $lef]
set text [read $handle]
close $handle
set handle [open $lef w]
puts $handle "# $top, $::env(SEG_REVISION) revision: written by make views (flow/views.tcl)"
puts -nonewline $handle $text
close $handle

# Netlist
# Fill, decap and tap cells have no signal pins, so they are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$top.v

# Parasitics, one file for each timing corner
# The kit has a single set of extraction rules, so both files hold the same values. Each is written under its
# corner's name so that the parent reads it with read_spef -corner, as it would for a kit with rules per corner.
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $views/${top}_$corner.spef
}
