# =============================================================================
# scan_stitch.tcl
# Scan groups and chains by placement
# =============================================================================

set block  [ord::get_db_block]
set chains 16
set groups 4

# Mode pins as the tester holds them in shift
set shift_pins {test_mode 1 scan_enable 1 bist_mode 0}

# -----------------------------------------------------------------------------
# Pads and group clocks
# -----------------------------------------------------------------------------

proc pad_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 940 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad] && [$pad findITerm p2c] != "NULL"} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 941 "no core net behind the $port pad"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate)} $master]
}

proc is_inverter {master} {
  return [regexp {^sg13g2_inv_} $master]
}

# The pad port behind a static select line, through buffers and inverters
proc static_value {net values} {
  set invert 0
  while {1} {
    set source [driver $net]
    if {$source == "NULL"} {
      utl::error FLW 942 "net [$net getName] has no driver"
    }
    set inst   [$source getInst]
    set master [[$inst getMaster] getName]
    if {[[$source getMTerm] getName] eq "p2c"} {
      set port [[[[$inst findITerm pad] getNet] get1stBTerm] getName]
      if {![dict exists $values $port]} {
        utl::error FLW 943 "[$net getName] comes from $port, which is not static in shift"
      }
      return [expr {[dict get $values $port] ^ $invert}]
    }
    if {[is_inverter $master]} {
      set invert [expr {!$invert}]
    } elseif {![is_buffer $master]} {
      utl::error FLW 944 "select [$net getName] is driven by logic ([$inst getName])"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set gate_group {}
for {set group 0} {$group < $groups} {incr group} {
  set gate [$block findInst u_core.u_clock_control.u_group_gate$group.u_cell]
  if {$gate == "NULL"} {
    utl::error FLW 945 "group gate $group not found"
  }
  set gate_net($group) [[$gate findITerm GCLK] getNet]
  dict set gate_group [$gate getName] $group
}

# A flip-flop's group follows its clock back to a group gate. Through a
# clock multiplexer the group is fixed by the RTL. A flip-flop directly on a
# gate can move to any group. The result is {group fixed inverted}.
proc clock_source {inst gate_group values} {
  set net      [[$inst findITerm CLK] getNet]
  set fixed    0
  set inverted 0
  while {1} {
    set source [driver $net]
    if {$source == "NULL"} {
      utl::error FLW 946 "clock of [$inst getName] has no driver"
    }
    set cell   [$source getInst]
    set master [[$cell getMaster] getName]
    if {[dict exists $gate_group [$cell getName]]} {
      return [list [dict get $gate_group [$cell getName]] $fixed $inverted]
    }
    if {[is_inverter $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set fixed 1
      set net [[$cell findITerm [expr {[static_value [[$cell findITerm S] getNet] $values] ? "A1" : "A0"}]] getNet]
    } else {
      utl::error FLW 947 "clock of [$inst getName] comes from [$cell getName] ($master)"
    }
  }
}

# -----------------------------------------------------------------------------
# Scan flip-flops and their RTL groups
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] != "NULL"} {
    utl::error FLW 948 "[$inst getName] is stitched already"
  }
  lassign [clock_source $inst $gate_group $shift_pins] flop_group($inst) fixed($inst) inverted($inst)
  set box [$inst getBBox]
  set flop_x($inst) [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y($inst) [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops $inst
}
set total [llength $flops]
if {$total < $chains * $groups} {
  utl::error FLW 949 "only $total scan flip-flops"
}

# Each group holds a quarter, the first groups one more where it does not
# divide
for {set group 0} {$group < $groups} {incr group} {
  set target($group) [expr {$total / $groups + ($group < $total % $groups)}]
  set count($group)  0
  set sum_x($group)  0.0
  set sum_y($group)  0.0
}
foreach inst $flops {
  incr count($flop_group($inst))
  set sum_x($flop_group($inst)) [expr {$sum_x($flop_group($inst)) + $flop_x($inst)}]
  set sum_y($flop_group($inst)) [expr {$sum_y($flop_group($inst)) + $flop_y($inst)}]
}
for {set group 0} {$group < $groups} {incr group} {
  if {$count($group) == 0} {
    utl::error FLW 950 "no flip-flop on group clock $group"
  }
  set centre_x($group) [expr {$sum_x($group) / $count($group)}]
  set centre_y($group) [expr {$sum_y($group) / $count($group)}]
  set rtl_count($group) $count($group)
}

# -----------------------------------------------------------------------------
# Balance the groups by location
# -----------------------------------------------------------------------------

# Candidate moves are core flip-flops of a group over its quarter into a
# group under it, cheapest first by how much nearer the new group's centre
# is than the old one's.
set moves {}
foreach inst $flops {
  set from $flop_group($inst)
  if {$fixed($inst) || $count($from) <= $target($from)} {
    continue
  }
  set own [expr {hypot($flop_x($inst) - $centre_x($from), $flop_y($inst) - $centre_y($from))}]
  for {set to 0} {$to < $groups} {incr to} {
    if {$count($to) < $target($to)} {
      set cost [expr {hypot($flop_x($inst) - $centre_x($to), $flop_y($inst) - $centre_y($to)) - $own}]
      lappend moves [list $cost $inst $to]
    }
  }
}

set moved 0
foreach move [lsort -real -index 0 $moves] {
  lassign $move cost inst to
  set from $flop_group($inst)
  if {$from == $to || $count($from) <= $target($from) || $count($to) >= $target($to)} {
    continue
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $gate_net($to)
  incr count($from) -1
  incr count($to)
  set flop_group($inst) $to
  incr moved
}

for {set group 0} {$group < $groups} {incr group} {
  if {$count($group) != $target($group)} {
    utl::error FLW 951 "group $group holds $count($group) flip-flops, not $target($group): too many fixed by the RTL"
  }
}

# -----------------------------------------------------------------------------
# Order within each group
# -----------------------------------------------------------------------------

# Position along a Hilbert curve over the core, so that neighbours on the
# curve are neighbours on the die and any run of it is compact.
proc hilbert {order x y} {
  set side [expr {1 << $order}]
  set d 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d  [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

set core        [$block getCoreArea]
set span        [expr {max([$core dx], [$core dy]) + 1}]
set curve_order 10
for {set group 0} {$group < $groups} {incr group} {
  set members {}
  foreach inst $flops {
    if {$flop_group($inst) == $group} {
      set cell_x [expr {(($flop_x($inst) - [$core xMin]) << $curve_order) / $span}]
      set cell_y [expr {(($flop_y($inst) - [$core yMin]) << $curve_order) / $span}]
      lappend members [list [hilbert $curve_order $cell_x $cell_y] $inst]
    }
  }
  set curve($group) {}
  foreach member [lsort -integer -index 0 $members] {
    lappend curve($group) [lindex $member 1]
  }
}

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

# Every chain takes the same share of each group. The flip-flops left over
# in a group go one each to distinct chains, so that no chain is longer than
# another by more than one.
set share [expr {$total / ($chains * $groups)}]
set next_chain 0
for {set chain 0} {$chain < $chains} {incr chain} {
  for {set group 0} {$group < $groups} {incr group} {
    set size($chain,$group) $share
  }
}
for {set group 0} {$group < $groups} {incr group} {
  for {set extra 0} {$extra < $target($group) - $chains * $share} {incr extra} {
    incr size($next_chain,$group)
    set next_chain [expr {($next_chain + 1) % $chains}]
  }
}

# -----------------------------------------------------------------------------
# Cut the groups into chain segments
# -----------------------------------------------------------------------------

# A chain starts at its scan-in pad, lane(c/4)_data[c%4]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port lane[expr {$chain / 4}]_data\[[expr {$chain % 4}]\]
  set scan_in($chain) [pad_net $port]
  set scan_in_port($chain) $port
  set box [[[driver $scan_in($chain)] getInst] getBBox]
  set end_x($chain) [expr {([$box xMin] + [$box xMax]) / 2}]
  set end_y($chain) [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups in chain order. Each run of the curve goes to the chain that ends
# nearest to it, and is walked from whichever end is nearer.
foreach group {3 2 1 0} {
  set position 0
  set free     {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend free $chain
  }
  while {[llength $free] > 0} {
    set best_cost Inf
    foreach chain $free {
      set run   [lrange $curve($group) $position [expr {$position + $size($chain,$group) - 1}]]
      set first [lindex $run 0]
      set last  [lindex $run end]
      set head  [expr {abs($end_x($chain) - $flop_x($first)) + abs($end_y($chain) - $flop_y($first))}]
      set tail  [expr {abs($end_x($chain) - $flop_x($last)) + abs($end_y($chain) - $flop_y($last))}]
      if {$tail < $head} {
        set run [lreverse $run]
      }
      if {min($head, $tail) < $best_cost} {
        set best      $chain
        set best_cost [expr {min($head, $tail)}]
        set best_run  $run
      }
    }
    set segment($best,$group) $best_run
    set last [lindex $best_run end]
    set end_x($best) $flop_x($last)
    set end_y($best) $flop_y($last)
    incr position [llength $best_run]
    set free [lsearch -all -inline -not -exact $free $best]
  }
}

# -----------------------------------------------------------------------------
# Falling-edge flip-flops and chain ends
# -----------------------------------------------------------------------------

# A flip-flop on the inverted clock of group k shifts 5 ns after the group,
# after its own group's flip-flops and before the later group's. It must
# therefore take the first place of its group's segment, receiving from the
# later group and sending to its own group.
for {set chain 0} {$chain < $chains} {incr chain} {
  for {set group 0} {$group < $groups} {incr group} {
    set run $segment($chain,$group)
    set falling {}
    foreach inst $run {
      if {$inverted($inst)} {
        lappend falling $inst
      }
    }
    if {[llength $falling] > 1} {
      utl::error FLW 952 "two falling-edge flip-flops in one segment: [lmap i $falling {$i getName}]"
    }
    if {[llength $falling] == 1} {
      set segment($chain,$group) [concat $falling [lsearch -all -inline -not -exact $run $falling]]
    }
  }
}

# No chain may end on a synchronizer's first stage, which then would feed
# the scan-out as well as its second stage. The nearest flip-flop before it
# that is neither one nor on a falling edge takes the last place.
proc is_first_stage {inst} {
  return [regexp {\.stage1(\$|$)} [string map {\\ {}} [$inst getName]]]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set run $segment($chain,0)
  for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $run $index]
    if {![is_first_stage $inst] && !$inverted($inst)} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 953 "chain $chain can only end on a synchronizer's first stage"
  }
  set segment($chain,0) [concat [lreplace $run $index $index] [list [lindex $run $index]]]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] == "NULL"} {
    set name "scan_[string map {\\ {} . _ \[ _ \] _ \$ _} [$inst getName]]_q"
    $q connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$q getNet]
}

set tie_nets {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_flops($chain) [concat $segment($chain,3) $segment($chain,2) $segment($chain,1) $segment($chain,0)]
  set net $scan_in($chain)
  foreach inst $chain_flops($chain) {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  set scan_out($chain) [$block findInst u_core.g_chain\\\[$chain\\\].u_scan_out.u_cell]
  if {$scan_out($chain) == "NULL"} {
    utl::error FLW 954 "no scan-out buffer for chain $chain"
  }

  # The buffer is kept against optimization, which also bars rewiring it
  set input [$scan_out($chain) findITerm A]
  $scan_out($chain) setDoNotTouch 0
  if {[$input getNet] != "NULL"} {
    lappend tie_nets [$input getNet]
    $input disconnect
  }
  $input connect $net
}

# Repair after placement must put buffers in front of the scan-out buffers
# on long chain-end nets, which a held buffer refuses (RSZ-3006, run 18), so
# they stay free until the clock tree stage holds them again.
for {set chain 0} {$chain < $chains} {incr chain} {
  $scan_out($chain) setDoNotTouch 0
}

# The scan-out buffers were tied low. Tie cells left without a load go.
foreach net [lsort -unique $tie_nets] {
  set loads [expr {[llength [$net getITerms]] - 1}]
  set tie   [driver $net]
  if {$loads == 0 && $tie != "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Chain file and report
# -----------------------------------------------------------------------------

proc clean {name} {
  return [string map {\\ {}} $name]
}

set chain_file $::env(SCAN_CHAINS)
file mkdir [file dirname $chain_file]
set file [open $chain_file w]
puts $file "# bologna.chains"
puts $file "# Generated by flow/scan_stitch.tcl from [clean [$block getName]] after global placement. Do not edit."
puts $file ""
puts $file "\[summary\]"
puts $file [format "%-12s %6d" chains $chains]
puts $file [format "%-12s %6d" groups $groups]
puts $file [format "%-12s %6d" flip-flops $total]
puts $file ""
puts $file "\[ports\]"
puts $file [format "# %-5s %-16s %-40s %s" chain scan-in scan-out-pin scan-out]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $file [format "  %-5d %-16s %-40s %s" $chain $scan_in_port($chain) \
    [clean [$scan_out($chain) getName]]/A host_data\[$chain\]]
}
puts $file ""
puts $file "\[flip-flops\]"
puts $file [format "# %-5s %-5s %-5s %-7s %-5s %-5s %s" chain order group edge in out flip-flop]
for {set chain 0} {$chain < $chains} {incr chain} {
  set index 0
  foreach inst $chain_flops($chain) {
    puts $file [format "  %-5d %-5d %-5d %-7s %-5s %-5s %s" $chain $index $flop_group($inst) \
      [expr {$inverted($inst) ? "falling" : "rising"}] SCD Q [clean [$inst getName]]]
    incr index
  }
}
close $file

set report_lines {}
lappend report_lines [format "%-28s %8d" "scan flip-flops" $total]
lappend report_lines [format "%-28s %8d" "moved to another group" $moved]
for {set group 0} {$group < $groups} {incr group} {
  lappend report_lines [format "%-28s %8d %8d" "group $group, RTL and final" $rtl_count($group) $count($group)]
}
lappend report_lines [format "%-28s %8s    %4s %4s %4s %4s" "" length g3 g2 g1 g0]
for {set chain 0} {$chain < $chains} {incr chain} {
  set line [format "%-28s %8d   " "chain $chain" [llength $chain_flops($chain)]]
  foreach group {3 2 1 0} {
    append line [format " %4d" [llength $segment($chain,$group)]]
  }
  lappend report_lines $line
}
lappend report_lines "chain file $chain_file"

set report [open $::env(REPORTS_DIR)/3_scan_stitch.txt w]
foreach line $report_lines {
  puts $line
  puts $report $line
}
close $report
