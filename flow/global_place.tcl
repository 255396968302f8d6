# Timing-driven global placement
source flow/setup.tcl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# One tie cell for each constant pin, in place of the one that synthesis leaves for the whole block
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

global_placement -timing_driven -routability_driven -density $place_density

# Timing-driven placement adds buffers of its own
global_connect

# Reset synchronisers
# Both stages of the synchroniser that samples a reset pin for that pin's own clock go right inside the pin, so that the
# asynchronous wire stays short. Buffers that timing-driven placement put on the wire follow them. The core reset's copy
# for the link domain stays with the link domain's registers: beside rst_n it put the link clock's only far sink 360 um
# from the link clock pin, and its asynchronous wire gets repeaters in placement repair instead. Detailed placement
# legalises the moved cells.
set core [$block getCoreArea]
foreach {port clock} {rst_n clk link_rst_n link_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  set clock_net [[$block findBTerm $clock] getNet]
  set moved {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend moved $inst
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(.*\.)first_stage} [$inst getName] -> prefix] && [[$inst findITerm CLK] getNet] eq $clock_net} {
        foreach stage [$block getInsts] {
          if {[string first $prefix [$stage getName]] == 0} {
            lappend moved $stage
          }
        }
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
    puts [format "%s placed at %s, %.1f %.1f" [$inst getName] $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

write_db $::env(SEG_OUTPUT)
