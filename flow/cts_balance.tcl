# =============================================================================
# cts_balance.tcl
# Head drivers, group balance, test branches, SRAM clocks
# =============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

set block   [ord::get_db_block]
set control u_core.u_clock_control

# -----------------------------------------------------------------------------
# Drivers beside the branch heads
# -----------------------------------------------------------------------------

# The tree builder puts the first buffer of each branch at the centre of its
# sinks and joins it with a bare wire to the head: a clock pad's p2c pin, an
# lgcp_1 or a mux2_2, none of which drives a long wire well. A buf_16 beside
# each head takes that wire over.
set head_buffer sg13g2_buf_16

proc place_near {iterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$iterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# -----------------------------------------------------------------------------
# Read port clocks
# -----------------------------------------------------------------------------

# Port B of each output buffer was clocked through its read clock
# multiplexer, the tree of the read data flip-flops, the read clock gate and
# the gate's own tree, about 0.5 ns after those flip-flops (run 26), while
# skew counts every clock sink of the domain. The gate is moved beside its
# multiplexer and takes the clock from the multiplexer's output, and the
# tree buffers left without loads are removed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set removed 0
foreach gate [$block getInsts] {
  if {![string match *u_read_clock_gate.u_cell [$gate getName]]} {
    continue
  }
  set mux [$block findInst [string map {u_read_clock_gate u_read_clock_mux} [$gate getName]]]
  if {$mux == "NULL"} {
    utl::error FLW 959 "no read clock multiplexer beside [$gate getName]"
  }
  lassign [$mux getLocation] x y
  $gate setLocation $x [expr {$y + [[$mux getMaster] getHeight]}]
  set clock [$gate findITerm CLK]
  set net   [$clock getNet]
  $clock disconnect
  $clock connect [[$mux findITerm X] getNet]

  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set input  [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
}
puts "cts_balance: read clock gates on their multiplexers, $removed tree buffers removed"
estimate_parasitics -placement

set head_outputs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {$master == "sg13g2_lgcp_1"
      || ($master == "sg13g2_mux2_2" && [string match *_clock_mux.u_cell $name])
      || ($master == "sg13g2_mux2_2" && [string match *u_clock_control.u_*_mux.u_cell $name])} {
    lappend head_outputs [$inst findITerm [expr {$master == "sg13g2_lgcp_1" ? "GCLK" : "X"}]]
  }
}
foreach port {core_clk board_clk spi_sck} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      lappend head_outputs [[$iterm getInst] findITerm p2c]
    }
  }
}

set index 0
foreach iterm $head_outputs {
  insert_buffer -buffer_cell $head_buffer -net [[$iterm getNet] getName] \
    -location [place_near $iterm] \
    -buffer_name clock_head_$index -net_name clock_head_net_$index
  incr index
}
puts "cts_balance: $index head buffers"

# Group nets behind the head buffers, with the loads that the tree builder
# hung on them
foreach k {0 1 2 3} {
  set gate [$block findInst $control.u_group_gate$k.u_cell]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set head [$iterm getInst]
    }
  }
  set group_net($k) [[$head findITerm X] getNet]
  set group_loads($k) {}
  foreach iterm [$group_net($k) getITerms] {
    if {[$iterm isInputSignal]} {
      lappend group_loads($k) [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# -----------------------------------------------------------------------------
# Multiplexer inputs back on the group nets
# -----------------------------------------------------------------------------

# Each input held off before the tree joins its group net through a buf_16
# at the multiplexer, which drives the wire from the group's centre.
set index 0
foreach {k inst mterm} $::cts_held_pins {
  set iterm [$inst findITerm $mterm]
  $iterm connect $group_net($k)
  insert_buffer -buffer_cell $head_buffer -load_pins [get_pins "[$inst getName]/$mterm"] \
    -location [place_near $iterm] \
    -buffer_name clock_test_$index -net_name clock_test_net_$index
  incr index
}

# -----------------------------------------------------------------------------
# Tree nets the builder left long or wide
# -----------------------------------------------------------------------------

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

proc loads_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] \
               [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

proc tree_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

# The SPI root drove its 16 level-4 buffers directly, twice the Liberty
# fanout limit. Loads over eight are split by position under buf_16s of
# their own, which delays every load of that driver alike.
set index 0
foreach net [tree_nets $block] {
  set loads [net_loads $net]
  set count [llength $loads]
  if {$count <= 8} {
    continue
  }
  set parts [expr {($count + 7) / 8}]
  set size  [expr {($count + $parts - 1) / $parts}]
  set sorted [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $loads]
  for {set first 0} {$first < $count} {incr first $size} {
    set part [lrange $sorted $first [expr {$first + $size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [load_pins $part] \
      -location [loads_centre $part] \
      -buffer_name clock_split_$index -net_name clock_split_net_$index
    incr index
  }
}
puts "cts_balance: $index buffers to split wide tree nets"

# A few flip-flops hung on a trunk net beside the leaf buffers that it
# feeds, up to 270 um from its driver, with 0.4 ns of clock slew. Each
# gets a buffer of its own beside it, as deep as its neighbours.
set index 0
foreach net [tree_nets $block] {
  set loads     [net_loads $net]
  set buffers   0
  set registers {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      incr buffers
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0} {
    continue
  }
  foreach iterm $registers {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [load_pins [list $iterm]] \
      -location [loads_centre [list $iterm]] \
      -buffer_name clock_trunk_$index -net_name clock_trunk_net_$index
    incr index
  }
}
puts "cts_balance: $index flip-flops moved off trunk nets"

# A leaf buffer of the host port branch stood 370 um from its flip-flops,
# which read 158 ps of clock slew at the typical corner (limit 150). A leaf
# net whose flip-flops lie farther than leaf_reach from its driver gets a
# buf_16 at their centre. The tree builder's dummy loads (clkload*) stay
# on the leaf net: in run 17 two host port leaves with one each were passed
# over and read 155 ps with flip-flops 275 and 450 um from their buffer.
set leaf_reach 150.0
set index 0
foreach net [tree_nets $block] {
  set loads [net_loads $net]
  set registers {}
  set others 0
  foreach iterm $loads {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend registers $iterm
    } elseif {![string match clkload* [$inst getName]]} {
      incr others
    }
  }
  if {[llength $registers] == 0 || $others > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [loads_centre [list $driver]] driver_x driver_y
  set reach 0.0
  foreach iterm $registers {
    lassign [loads_centre [list $iterm]] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach <= $leaf_reach} {
    continue
  }

  # Flip-flops moved off the trunk can leave a leaf with more than the
  # Liberty fanout limit of 8 (9 in run 18), so the flip-flops are taken
  # from west to east in groups of at most 8, each with its own buffer.
  set registers [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $registers]
  set groups [expr {([llength $registers] + 7) / 8}]
  set size   [expr {([llength $registers] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $registers]} {incr first $size} {
    set group [lrange $registers $first [expr {$first + $size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [load_pins $group] \
      -location [loads_centre $group] \
      -buffer_name clock_reach_$index -net_name clock_reach_net_$index
    incr index
  }
}
puts "cts_balance: $index buffers beside the flip-flops of far leaf nets"

# An SRAM's clock pins shared one net with another SRAM's, 700 um from
# their buffer, and read 0.64 ns of slew at the slow corner (limit 0.6).
# Each SRAM gets a buf_16 beside its pin edge for its own pins.
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  array unset pins_by_net
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend pins_by_net([[$iterm getNet] getName]) $iterm
    }
  }
  set box [$inst getBBox]
  foreach name [array names pins_by_net] {
    set pins $pins_by_net($name)
    lassign [loads_centre $pins] x y
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top    [ord::dbu_to_microns [$box yMax]]
    set y [expr {$y - $bottom < $top - $y ? $bottom - 6.0 : $top + 6.0}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [load_pins $pins] \
      -location [list $x $y] \
      -buffer_name clock_macro_$index -net_name clock_macro_net_$index
    incr index
  }
}
puts "cts_balance: $index SRAM clock buffers"

# -----------------------------------------------------------------------------
# Constraints with the tree built
# -----------------------------------------------------------------------------

# The port budgets count from the tree, and the group clocks pass the
# branch multiplexers only once it is built, so the constraints are read
# again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Arrivals by branch
# -----------------------------------------------------------------------------

# The mode pins are held while the branches are measured, so that no arrival
# through a multiplexer select counts.
set mode_pins [get_ports {test_mode scan_enable bist_mode}]

proc branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Rising-edge flip-flops by the head of their branch, then the SRAM clock
# pins behind the macro gate
array set branch {}
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [all_clocks]] {
  set iterm  [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
    continue
  }
  lappend branch([clock_branch_head $iterm]) $pin
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"
          && [clock_branch_head $iterm] == "$control.u_macro_gate.u_cell"} {
        lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

# Port B of each output buffer reads on the board clock, behind the read
# clock gate
set read_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"
          && [string match *u_read_clock_gate.u_cell [clock_branch_head $iterm]]} {
        lappend read_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
if {[llength $macro_pins] == 0 || [llength $read_pins] == 0} {
  utl::error FLW 952 "SRAM clock pins not found: [llength $macro_pins] core, [llength $read_pins] read"
}

# Board and SPI branches with the group whose clock each takes in test mode
set test_branches [list \
  3 $control.u_lanes01_mux.u_cell \
  2 $control.u_lanes23_mux.u_cell \
  1 $control.u_spi_mux.u_cell \
  0 $control.u_host_mux.u_cell]

foreach head [list u_pad_core_clk $control.u_group_gate0.u_cell $control.u_group_gate1.u_cell \
                $control.u_group_gate2.u_cell $control.u_group_gate3.u_cell \
                {*}[dict values $test_branches]] {
  if {![info exists branch($head)]} {
    utl::error FLW 951 "no flip-flops found behind $head"
  }
}

# -----------------------------------------------------------------------------
# Delay in front of a branch
# -----------------------------------------------------------------------------

# Delay cells while much is missing, buffers for the rest. Each cell goes
# next to the loads, so the last one inserted drives them.
proc add_delay {load_pins target mean_pins name} {
  set count 0
  set last  -1.0
  while {1} {
    set mean    [branch_mean $mean_pins]
    set missing [expr {$target - $mean}]
    if {$mean <= $last + 0.005} {
      utl::error FLW 953 "delay in front of $name does not reach its loads"
    }
    set last $mean
    if {$missing > 0.7} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$missing > 0.06} {
      set cell sg13g2_buf_2
    } else {
      break
    }
    insert_buffer -buffer_cell $cell -load_pins $load_pins \
      -buffer_name ${name}_delay_$count -net_name ${name}_delay_net_$count
    estimate_parasitics -placement
    incr count
  }
  return $count
}

# -----------------------------------------------------------------------------
# Leaves within a branch
# -----------------------------------------------------------------------------

# Balancing the branch means left group 3 spread over 0.53 ns and the whole
# core domain over 0.62 ns at the slow corner, against 0.6. Each leaf buffer
# whose flip-flops arrive more than leaf_window ahead of the latest leaf of
# its branch gets delay in front of it. Routing spreads each group by 0.15
# to 0.36 ns more than the placement estimates show, and group 3 most (run
# 28), so the window is narrow.
set leaf_window 0.08

proc flatten_leaves {pins name window} {
  set block [ord::get_db_block]
  array set leaf {}
  foreach pin $pins {
    lappend leaf([[[sta::sta_to_db_pin $pin] getNet] getName]) $pin
  }
  set late -1.0e9
  foreach net [array names leaf] {
    set late [expr {max($late, [branch_mean $leaf($net)])}]
  }
  set count 0
  foreach net [array names leaf] {
    set driver NULL
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set input [get_pins "[$driver getName]/A"]
    set steps 0
    while {$late - [branch_mean $leaf($net)] > $window} {
      set missing [expr {$late - [branch_mean $leaf($net)]}]
      set cell [expr {$missing > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
      insert_buffer -buffer_cell $cell -load_pins $input \
        -buffer_name ${name}_leaf_$count -net_name ${name}_leaf_net_$count
      estimate_parasitics -placement
      incr count
      incr steps
      if {$steps > 8} {
        utl::error FLW 954 "delay in front of leaf $net does not reach its flip-flops"
      }
    }
  }
  return $count
}

set_case_analysis 0 $mode_pins
foreach k {0 1 2 3} {
  set cells [flatten_leaves $branch($control.u_group_gate$k.u_cell) group${k} $leaf_window]
  puts "cts_balance: group $k, $cells cells in front of early leaves"
}
unset_case_analysis $mode_pins

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_enable bist_mode}]
foreach {k head} $test_branches {
  set name  [string range [lindex [split $head .] end-1] 2 end]
  set cells [flatten_leaves $branch($head) $name $leaf_window]
  puts "cts_balance: $name, $cells cells in front of early leaves"
}
unset_case_analysis $mode_pins

# -----------------------------------------------------------------------------
# Functional mode: board branches around the read port clocks
# -----------------------------------------------------------------------------

# Port B of the output buffers still passes the read clock gate after the
# read data flip-flops have branched off, and stays the latest board sink.
# The lane branches are delayed at their functional inputs. The host port
# and read data flip-flops share their tree with port B, so each is delayed
# in front of its own sub-tree, which delays it in test mode as well. The
# target below takes that in.
set read_lead 0.15

# Input pin of the tree buffer above flop_pin whose sub-tree leaves out the
# path from the branch head to the pin other
proc subtree_pin {flop_pin other} {
  set shared {}
  set iterm $other
  while {1} {
    set net [$iterm getNet]
    lappend shared [$net getName]
    set driver [net_driver $net]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  set iterm [sta::sta_to_db_pin $flop_pin]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 955 "no sub-tree of its own above [get_full_name $flop_pin]"
    }
    set input [[$driver getInst] findITerm A]
    if {[lsearch -exact $shared [[$input getNet] getName]] >= 0} {
      return [get_pins "[[$driver getInst] getName]/A"]
    }
    set iterm $input
  }
}

# One sub-tree pin for all flip-flops of a branch
proc branch_subtree_pin {pins other name} {
  set roots {}
  foreach pin $pins {
    set root [get_full_name [subtree_pin $pin $other]]
    if {[lsearch -exact $roots $root] < 0} {
      lappend roots $root
    }
  }
  if {[llength $roots] != 1} {
    utl::error FLW 958 "the flip-flops of $name hang on [llength $roots] sub-trees"
  }
  return [get_pins $roots]
}

set lane_heads [list $control.u_lanes01_mux.u_cell $control.u_lanes23_mux.u_cell]
set host_head  $control.u_host_mux.u_cell
set read_heads {}
foreach head [lsort [array names branch]] {
  if {[string match *u_read_clock_mux.u_cell $head]} {
    lappend read_heads $head
  }
}
if {[llength $read_heads] != 2} {
  utl::error FLW 956 "expected the read data flip-flops of two output buffers, found [llength $read_heads]"
}

set_case_analysis 0 $mode_pins
set board_target [expr {[branch_mean $read_pins] - $read_lead}]
foreach head [concat $lane_heads [list $host_head] $read_heads] {
  set board_target [expr {max($board_target, [branch_mean $branch($head)])}]
}

set board_lines {}
foreach head $lane_heads {
  set pins   $branch($head)
  set before [branch_mean $pins]
  set cells  [add_delay [get_pins $head/A0] $board_target $pins [string range [lindex [split $head .] end-1] 2 end]_board]
  lappend board_lines [list [lindex [split $head .] end-1] $before [branch_mean $pins] $cells]
}

set read_mux [$block findInst [string map {[ \\[ ] \\]} [lindex $read_heads 0]]]
set pins   $branch($host_head)
set before [branch_mean $pins]
set cells  [add_delay [branch_subtree_pin $pins [$read_mux findITerm A0] "the host port"] $board_target $pins host_board]
lappend board_lines [list "host port" $before [branch_mean $pins] $cells]

set index 0
foreach head $read_heads {
  set gate [$block findInst [string map {u_read_clock_mux u_read_clock_gate [ \\[ ] \\]} $head]]
  if {$gate == "NULL"} {
    utl::error FLW 957 "no read clock gate beside $head"
  }
  set pins   $branch($head)
  set before [branch_mean $pins]
  set cells  [add_delay [branch_subtree_pin $pins [$gate findITerm CLK] "read data $index"] $board_target $pins read$index]
  lappend board_lines [list "read data $index" $before [branch_mean $pins] $cells]
  incr index
}
lappend board_lines [list "read port clock pins" [branch_mean $read_pins] [branch_mean $read_pins] 0]
unset_case_analysis $mode_pins

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------

# Every core flip-flop and, in test mode, every board and SPI flip-flop of a
# group are brought to one arrival: the latest group in functional mode or
# the latest branch in test mode. The SRAM clock pins are brought to
# macro_lead ahead of it, which gives their inputs some hold margin while
# they stay within the spread of the flip-flops, since skew counts every
# clock sink of the domain.
set macro_lead 0.1

set_case_analysis 0 $mode_pins
set target 0.0
foreach k {0 1 2 3} {
  set target [expr {max($target, [branch_mean $branch($control.u_group_gate$k.u_cell)])}]
}
unset_case_analysis $mode_pins

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_enable bist_mode}]
foreach {k head} $test_branches {
  set target [expr {max($target, [branch_mean $branch($head)])}]
}
unset_case_analysis $mode_pins

set report [open $::env(REPORTS_DIR)/4_clock_balance.txt w]
puts $report [format "%-40s %-5s %8s %8s %8s %6s" branch mode before after target cells]

# -----------------------------------------------------------------------------
# Functional mode: groups, phase counter and SRAM clocks
# -----------------------------------------------------------------------------

set_case_analysis 0 $mode_pins

foreach k {0 1 2 3} {
  set pins   $branch($control.u_group_gate$k.u_cell)
  set before [branch_mean $pins]
  set cells  [add_delay $group_loads($k) $target $pins group$k]
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" "group $k" func $before [branch_mean $pins] $target $cells]
}

# The phase counter flip-flops hang on the root, one on each of its nets.
# Delay stops up to 0.06 ns short of its target, which left them the
# earliest core sinks (run 28), so theirs lies that much later.
set index 0
foreach pin $branch(u_pad_core_clk) {
  set before [branch_mean [list $pin]]
  set cells  [add_delay [list $pin] [expr {$target + 0.06}] [list $pin] phase$index]
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" "phase counter $index" func $before [branch_mean [list $pin]] $target $cells]
  incr index
}

set macro_target [expr {$target - $macro_lead}]
set before [branch_mean $macro_pins]
set cells  [add_delay [get_pins $control.u_macro_gate.u_cell/CLK] $macro_target $macro_pins macro]
puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" "SRAM clock pins" func $before [branch_mean $macro_pins] $macro_target $cells]
foreach line $board_lines {
  lassign $line name before after cells
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" $name func $before $after $board_target $cells]
}

unset_case_analysis $mode_pins

# -----------------------------------------------------------------------------
# Test mode: board and SPI branches on their group clocks
# -----------------------------------------------------------------------------

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_enable bist_mode}]

foreach {k head} $test_branches {
  set pins   $branch($head)
  set before [branch_mean $pins]
  set cells  [add_delay [get_pins $head/A1] $target $pins [string range [lindex [split $head .] end-1] 2 end]]
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" [lindex [split $head .] end-1] test $before [branch_mean $pins] $target $cells]
}

unset_case_analysis $mode_pins

# -----------------------------------------------------------------------------
# Bist mode: read data and port B on the core clock
# -----------------------------------------------------------------------------

# In bist mode each read clock multiplexer takes the group 0 clock, joined
# at the group's root, so the read data flip-flops and port B arrived 0.7
# ns ahead of the core flip-flops (run 27). Delay in front of that input
# brings the read data flip-flops to the target, and port B follows them by
# about read_lead, within the spread of the core flip-flops.
set_case_analysis 0 [get_ports {test_mode scan_enable}]
set_case_analysis 1 [get_ports bist_mode]

set index 0
foreach head $read_heads {
  set pins   $branch($head)
  set before [branch_mean $pins]
  set cells  [add_delay [get_pins $head/A1] $target $pins read_bist$index]
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" "read data $index" bist $before [branch_mean $pins] \
    $target $cells]
  incr index
}
puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" "read port clock pins" bist [branch_mean $read_pins] \
  [branch_mean $read_pins] $target 0]

unset_case_analysis $mode_pins
close $report

set file [open $::env(REPORTS_DIR)/4_clock_balance.txt]
puts [read $file]
close $file
