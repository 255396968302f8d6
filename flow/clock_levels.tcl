# Arrival of clk at each level of its tree on the final layout at one corner: trunk heads, taps and registers
set corner $::env(SEG_CORNER)
source $::env(SEG_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(SEG_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(SEG_INPUT)
source $::env(SEG_PLATFORM)/setRC.tcl
set block [ord::get_db_block]

set spef [file join [file dirname $::env(SEG_INPUT)] clock_levels_$corner.spef]
extract_parasitics -ext_model_file $::env(SEG_PLATFORM)/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc constraints/seg_func.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Registers and SRAM clock pins below a tap or gate, through buffers and gates
proc sinks_below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend found [$next getName]/[[$load getMTerm] getName]
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc stats {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  format "%6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

puts "clk arrival at the $corner corner (ps): min mean max"
set heads {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_head[0-9]+$} [$inst getName]]} {
    lappend heads [arrival [$inst getName]/Y]
  }
}
puts "trunk heads, outputs      [stats $heads]  ([llength $heads] heads)"

# A tap is a tap buffer or a clock gate fed from a spine or band buffer
set tap_inputs {}
set leaf_spans {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_tap* $name]} {
    set input $name/A
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [string match clock_* [[[$inst findITerm CLK] getNet] getName]]} {
    set input $name/CLK
  } else {
    continue
  }
  set tap [arrival $input]
  lappend tap_inputs $tap
  foreach pin [sinks_below $inst] {
    set register [arrival $pin]
    lappend registers $register
    lappend leaf_spans [expr {$register - $tap}]
  }
}
puts "taps, inputs              [stats $tap_inputs]  ([llength $tap_inputs] taps and gates)"
puts "tap to register           [stats $leaf_spans]"
puts "registers and SRAM pins   [stats $registers]  ([llength $registers] pins)"
