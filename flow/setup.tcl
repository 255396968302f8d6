# Libraries, database and constraints for one stage

source flow/settings.tcl
source $::env(SEG_PLATFORM)/liberty_suppressions.tcl

foreach lib $::env(SEG_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(SEG_INPUT)
source $::env(SEG_PLATFORM)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use $::env(SEG_DONT_USE)

# Functional constraints as the flow uses them. A name that matches nothing and an endpoint that no clock constrains both stop the stage.
proc read_constraints {{sdc constraints/seg_func.sdc}} {
  set ::seg_scan_free 1
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects).*$} $messages unmatched]} {
    error "Constraint matches nothing: $unmatched"
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [utl::redirectStringEnd]

  # Scan inputs stay open until the chains are stitched, and only those may be left out.
  set problems {}
  foreach line [split $report "\n"] {
    if {[regexp {^  (\S+)/SI$} $line -> flop]} {
      set pin [sta::find_pin $flop/SI]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        continue
      }
    }
    if {[string trim $line] ne "" && ![regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
      lappend problems [string trim $line]
    }
  }
  if {[llength $problems]} {
    error "check_setup is not clean: [llength $problems] items, such as [lrange $problems 0 4]"
  }

  # The SRAM pins lost up to 20 ps of hold between estimated and extracted wires, so the flow repairs paths
  # into them with 30 ps beyond the specification's hold uncertainty. Sign-off reads the SDC without this.
  set sram_clocks [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input && name =~ *clk"]
  if {[llength $sram_clocks] && $::sram_hold_margin > 0} {
    set_clock_uncertainty -hold [expr {8 + $::sram_hold_margin}] $sram_clocks
  }
}
