# Constraints of one mode (SEG_FUNC_SDC or SEG_SHIFT_SDC, the revision's) written flat, as sign-off reads them on the final layout at the slow corner
set mode $::env(SEG_MODE)
source $::env(SEG_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(SEG_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(SEG_INPUT)
set top [[ord::get_db_block] getName]
set views $::env(SEG_VIEWS)
read_spef $views/${top}_slow.spef

# Each port delay names the register nearest the mean clock arrival as its reference pin, so the
# parasitics are read first.
set ::clock_tree_built 1
read_sdc $::env(SEG_[string toupper $mode]_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $views/${top}_$mode.sdc
