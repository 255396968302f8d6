# Cells and area by unit, from a hierarchical mapping of the synthesis input
yosys -import

set libs {}
foreach lib $::env(SEG_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend libs -liberty $lib
}
set dont_use {}
foreach cell $::env(SEG_DONT_USE) {
  lappend dont_use -dont_use $cell
}

read_rtlil $::env(SEG_RTLIL)
hierarchy -check -top seg_top
synth -top seg_top -noabc
dfflibmap {*}$libs {*}$dont_use
abc {*}$libs {*}$dont_use -D 1111
opt_clean -purge
tee -q -o $::env(SEG_REPORT).full stat {*}$libs

# Keep the hierarchy table: cells and area of each unit with its submodules
set full [open $::env(SEG_REPORT).full]
set text [read $full]
close $full
set start [string first "=== design hierarchy ===" $text]
if {$start < 0} {
  error "No hierarchy in the cell report"
}
set report [open $::env(SEG_REPORT) w]
puts $report [string range $text $start end]
close $report
