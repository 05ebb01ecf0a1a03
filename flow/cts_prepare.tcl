# =============================================================================
# cts_prepare.tcl
# Clock gates and multiplexers moved to their branches
# =============================================================================

set block [ord::get_db_block]

# The scan-out buffers, free since the chains were stitched, are held from
# here on, so that timing repair neither removes nor resizes them.
source [file join [file dirname [info script]] route_kept.tcl]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Multiplexer inputs off the group nets
# -----------------------------------------------------------------------------

# In test mode each board and SPI branch takes its group clock through a
# multiplexer, and must then match the group's own flip-flops. The tree
# builder would hang those multiplexer inputs among the group's registers,
# behind the delay that balances the groups, so they are taken off the group
# nets here and joined again, with delay of their own, after the tree.
set ::cts_held_pins {}
foreach k {0 1 2 3} {
  set gate [$block findInst u_core.u_clock_control.u_group_gate$k.u_cell]
  if {$gate == "NULL"} {
    utl::error FLW 952 "no group gate $k"
  }
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "sg13g2_mux2_2"} {
      lappend ::cts_held_pins $k [$iterm getInst] [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
}
puts "cts_prepare: [expr {[llength $::cts_held_pins] / 3}] multiplexer inputs held off the group nets"

# -----------------------------------------------------------------------------
# Branch heads at the centre of their loads
# -----------------------------------------------------------------------------

# Placement leaves each clock gate and branch multiplexer beside the clock
# control logic, and the tree builder then hangs the whole branch on a long
# wire from that cell (an lgcp_1 took 0.8 ns to drive it). Each head is moved
# to the centre of the pins it clocks, so that its branch starts there and
# the trunk from the pad carries the distance.
set heads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master == "sg13g2_lgcp_1"
      || ($master == "sg13g2_mux2_2" && [string match *_clock_mux.u_cell $name])
      || ($master == "sg13g2_mux2_2" && [string match *u_clock_control.u_*_mux.u_cell $name])} {
    lappend heads $inst
  }
}

foreach inst $heads {
  set output [output_iterm $inst]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    utl::error FLW 950 "clock branch head [$inst getName] drives nothing"
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[$output getNet] getITerms] {
    if {$load == $output} {
      continue
    }
    set box [[$load getInst] getBBox]
    if {[[[$load getInst] getMaster] isBlock]} {
      # A macro clock pin lies on the macro's pin edge
      set box [$load getBBox]
    }
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

puts "cts_prepare: [llength $heads] clock gates and multiplexers moved"
detailed_placement
