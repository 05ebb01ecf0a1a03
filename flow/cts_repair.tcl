# =============================================================================
# cts_repair.tcl
# Tree balance, input delays, timing repair
# =============================================================================

source [file join [file dirname [info script]] cts_balance.tcl]

# Whether the logic that an instance drives reaches a pad within a few
# cells, without passing a register
proc reaches_pad {inst depth} {
  set frontier [list $inst]
  set seen($inst) 1
  while {$depth > 0 && [llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      if {[[$cell getMaster] isSequential]} {
        continue
      }
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [info exists seen($load_inst)]} {
            continue
          }
          if {[[$load_inst getMaster] isPad]} {
            return 1
          }
          set seen($load_inst) 1
          lappend next $load_inst
        }
      }
    }
    set frontier $next
    incr depth -1
  }
  return 0
}

# The cells on paths from an instance to a pad, within a few cells and
# without passing a register
proc cone_to_pads {inst depth} {
  set cone {}
  set frontier [list $inst]
  set seen($inst) 1
  while {$depth > 0 && [llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      if {[[$cell getMaster] isSequential]} {
        continue
      }
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [info exists seen($load_inst)]} {
            continue
          }
          set seen($load_inst) 1
          if {![[$load_inst getMaster] isPad]} {
            lappend next $load_inst
          }
        }
      }
      lappend cone $cell
    }
    set frontier $next
    incr depth -1
  }
  set on_path {}
  foreach cell $cone {
    if {[reaches_pad $cell 8]} {
      lappend on_path $cell
    }
  }
  return $on_path
}

# Balanced tree legalized
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Delay behind the scan enable and reset pads
# -----------------------------------------------------------------------------

# scan_enable reaches every scan flip-flop and, in test mode, rst_n every
# reset pin. Both arrive from the pad with no input delay, and must hold past
# the tree's 3 ns, so each gets one chain of delay cells beside its pad in
# place of a delay cell at every flip-flop. The chain grows until the worst
# hold or removal slack from the pin, at either corner, reaches the margin,
# or until one more delay cell (0.6 ns at the slow corner) would eat the
# setup slack. Repair takes what is left.

# One chain of delay cells in front of loads, grown from the port's hold
# or removal slack through them. Only the paths through the chain's loads
# count: capture's selects to the host pads stand apart, and their setup
# slack would stop the chain before its first cell (run 18).
proc grow_chain {port chain_loads location name report} {
  set cells 0
  while {1} {
    set hold  1e9
    set setup 1e9
    foreach path_end [find_timing_paths -from [get_ports $port] -through $chain_loads -path_delay min] {
      set hold [expr {min($hold, [$path_end slack] * 1e9)}]
    }
    foreach path_end [find_timing_paths -from [get_ports $port] -through $chain_loads -path_delay max] {
      set setup [expr {min($setup, [$path_end slack] * 1e9)}]
    }
    if {$cells == 0} {
      set before $hold
    }
    if {$hold >= $::env(HOLD_SLACK_MARGIN) || $setup < 0.7 || $cells >= 12} {
      break
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $chain_loads \
      -location $location -buffer_name ${name}_delay_$cells -net_name ${name}_delay_net_$cells
    estimate_parasitics -placement
    incr cells
  }
  puts $report [format "%-18s %6d %10.3f %10.3f %10.3f" $name $cells $hold $setup $before]
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_input_delay.txt w]
puts $report [format "%-18s %6s %10s %10s %10s" chain cells "hold ns" "setup ns" "before ns"]
foreach port {scan_enable rst_n} {
  set pad_output NULL
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad_output [[$iterm getInst] findITerm p2c]
    }
  }
  if {$pad_output == "NULL"} {
    utl::error FLW 954 "no pad behind $port"
  }
  set location [place_near $pad_output]

  # The scan-out multiplexers take scan_enable straight from the pad, ahead
  # of the chain, because capture leaves it only 10 ns from pad to
  # host_data. They are the loads whose logic reaches a pad.
  set fast_loads {}
  if {$port == "scan_enable"} {
    set nets [list [$pad_output getNet]]
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] != "SCE" && [reaches_pad $inst 8]} {
          lappend fast_loads $iterm
        }
      }
    }
    foreach iterm $fast_loads {
      $iterm disconnect
      $iterm connect [$pad_output getNet]
    }

    # Placement left these selects on unit-drive cells, 1.1 ns short of
    # capture's 8.5 ns from pad to pad (run 05). Every
    # cell between the pad and the host pads gets the strongest drive of
    # its kind, up to four times.
    set resized 0
    foreach iterm $fast_loads {
      foreach inst [cone_to_pads [$iterm getInst] 8] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(sg13g2_\w+)_([12])$} $master -> base drive]} {
          continue
        }
        foreach stronger {4 2} {
          if {$stronger > $drive && [llength [get_lib_cells */${base}_$stronger]] > 0} {
            replace_cell [$inst getName] ${base}_$stronger
            incr resized
            break
          }
        }
      }
    }
    puts "cts_repair: $resized scan-out select cells resized"
    estimate_parasitics -placement
  }
  set chain_loads {}
  foreach iterm [[$pad_output getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch $fast_loads $iterm] < 0
        && [[$iterm getInst] getName] != "u_scan_enable_gate"} {
      lappend chain_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }

  grow_chain $port $chain_loads $location $port $report

  # The scan enable gate takes scan_enable straight from the pad, and its
  # own chain stands behind it in front of every scan enable pin but that of
  # the falling-edge flip-flop. Capture changes scan_enable 20 ns into its
  # 50 ns period, and that flip-flop captures at the falling edge 5 ns
  # later, which a chain ahead of the gate missed by 1.9 ns (run 27). Its
  # hold is checked half a period away and needs no delay.
  if {$port == "scan_enable"} {
    set gate [$block findInst u_scan_enable_gate]
    if {$gate == "NULL"} {
      utl::error FLW 955 "no scan enable gate"
    }
    set gate_net [[$gate findITerm X] getNet]
    set falling {}
    foreach cell [all_registers -edge_triggered -fall_clock [all_clocks] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SCE] != "NULL"} {
        lappend falling $inst
      }
    }
    set gate_loads {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gate_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach inst $falling {
      set sce [$inst findITerm SCE]
      $sce disconnect
      $sce connect $gate_net
    }
    estimate_parasitics -placement
    grow_chain $port $gate_loads [place_near [$gate findITerm X]] scan_enable_gate $report
    puts "cts_repair: [llength $falling] falling-edge scan enable pins ahead of the gate's chain"
  }
}
close $report

set file [open $::env(REPORTS_DIR)/4_input_delay.txt]
puts [read $file]
close $file

# -----------------------------------------------------------------------------
# Scan-out behind the forwarded clock
# -----------------------------------------------------------------------------

# In shift the tester reads host_data against the group 0 clock forwarded
# on host_sof, which leaves through the same pads as the data. Launch and
# forwarded clock then reach the pins within 0.1 ns of each other, and the
# fast corner missed hold by 0.27 ns. Two delay cells behind each chain's
# scan-out buffer (0.5 ns fast, 1.2 ns slow, against 16 ns of setup margin)
# set the data after the clock. These constraints exist only in shift, so
# the amount is fixed here and checked there.
set index 0
foreach inst [$block getInsts] {
  if {![string match *u_scan_out.u_cell [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach step {0 1} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
      -buffer_name scan_out_delay_${index}_$step -net_name scan_out_delay_net_${index}_$step
  }
  incr index
}
puts "cts_repair: delay behind $index scan-out buffers"

# host_valid is read against the forwarded clock in shift too, straight from
# its register, and missed hold by 0.21 ns at the fast corner. Two delay
# cells go in front of its pad, against 3 ns of functional output margin.
set pad_input [[$block findInst u_pad_host_valid] findITerm c2p]
foreach step {0 1} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_pad_host_valid/c2p] \
    -location [place_near $pad_input] \
    -buffer_name host_valid_delay_$step -net_name host_valid_delay_net_$step
}

# The balanced tree before repair, for analysis
orfs_write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# -----------------------------------------------------------------------------
# Setup and hold at both corners
# -----------------------------------------------------------------------------

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
