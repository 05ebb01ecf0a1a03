# =============================================================================
# cts_balance.tcl
# Head drivers, group balance, test branches, early SRAMs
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
# Target
# -----------------------------------------------------------------------------

# Every core flip-flop and, in test mode, every board and SPI flip-flop of a
# group are brought to one arrival: the latest group in functional mode, the
# latest branch in test mode, or macro_lead after the SRAM clock pins,
# whichever is latest. The SRAM read then gets macro_lead more of the period
# and the SRAM inputs as much hold margin.
set macro_lead 0.8

set_case_analysis 0 $mode_pins
set target [expr {[branch_mean $macro_pins] + $macro_lead}]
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

# The phase counter flip-flops hang on the root, one on each of its nets
set index 0
foreach pin $branch(u_pad_core_clk) {
  set before [branch_mean [list $pin]]
  set cells  [add_delay [list $pin] $target [list $pin] phase$index]
  puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" "phase counter $index" func $before [branch_mean [list $pin]] $target $cells]
  incr index
}

set macro_target [expr {$target - $macro_lead}]
set before [branch_mean $macro_pins]
set cells  [add_delay [get_pins $control.u_macro_gate.u_cell/CLK] $macro_target $macro_pins macro]
puts $report [format "%-40s %-5s %8.3f %8.3f %8.3f %6d" "SRAM clock pins" func $before [branch_mean $macro_pins] $macro_target $cells]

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
close $report

set file [open $::env(REPORTS_DIR)/4_clock_balance.txt]
puts [read $file]
close $file
