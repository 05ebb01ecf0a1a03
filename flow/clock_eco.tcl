# =============================================================================
# clock_eco.tcl
# Clock skew on the extracted design: delay in front of early sub-trees
# =============================================================================

# The tree is balanced on placement estimates (cts_balance.tcl). Routing
# spread the core domain's groups by 0.2 to 0.4 ns more than those
# estimates showed, group 3 latest and group 2 earliest, so that the core
# domain read 0.655 ns of skew at the slow corner against 0.6 (run 31).
# This stage reads the arrivals from the extraction at the start of the
# post-route repair and puts buffers in front of the sub-trees that arrive
# early, highest first, so that each domain's clock sinks fall within
# clock_eco_window of its latest sink. No arrival is made earlier, so the
# latest sink of a domain stays where it is.
#
# Sinks are the rising-edge flip-flops and the SRAM clock pins, in three
# modes, held by case analysis on the mode pins: functional, capture (the
# board and SPI branches then run on the group clocks) and BIST. A sink's
# delay must keep every domain that it belongs to within the window, or
# within its present spread where that is wider. Falling-edge flip-flops
# are left out: each is alone in its domain's edge.

set ::clock_eco_window 0.42
set ::clock_eco_guard  0.03
set ::clock_eco_step   0.10
set ::clock_eco_cell   sg13g2_buf_2

# A delay in front of a sub-tree also delays the paths that its flip-flops
# launch to the output pads, which no repair can shorten: the pad's drive
# of its board load is most of each. A buffer that takes an output's setup
# slack at the slow corner below this guard, and lower than it was, is
# taken out again, and its sub-tree gets no more delay (run 35: spi_miso
# lost 0.15 ns to the buffer in front of the SPI tree and missed by 2 ps).
set ::clock_eco_output_guard 0.05
set ::clock_eco_modes  {func {0 0 0} capture {1 0 0} bist {0 0 1}}

proc clock_eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_eco_is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Sink pins and the tree above them: for each tree buffer, the sinks and
# buffers that it drives
proc clock_eco_tree {} {
  set block [ord::get_db_block]
  set falling {}
  foreach pin [all_registers -edge_triggered -clock_pins -fall_clock [all_clocks]] {
    dict set falling [get_full_name $pin] 1
  }
  set ::clock_eco_sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]
        || [dict exists $falling [get_full_name $pin]]} {
      continue
    }
    lappend ::clock_eco_sinks [get_full_name $pin]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match *_CLK [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
          lappend ::clock_eco_sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }

  array unset ::clock_eco_children
  array unset ::clock_eco_direct
  set ::clock_eco_roots {}
  foreach name $::clock_eco_sinks {
    set iterm  [sta::sta_to_db_pin [get_pins $name]]
    set driver [clock_eco_driver [$iterm getNet]]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![clock_eco_is_tree_cell $inst]} {
      continue
    }
    lappend ::clock_eco_direct([$inst getName]) $name
    # Up the tree while the driver is a buffer
    while {1} {
      set input  [$inst findITerm A]
      set parent [clock_eco_driver [$input getNet]]
      if {$parent == "NULL" || ![clock_eco_is_tree_cell [$parent getInst]]} {
        if {[lsearch -exact $::clock_eco_roots [$inst getName]] < 0} {
          lappend ::clock_eco_roots [$inst getName]
        }
        break
      }
      set up [[$parent getInst] getName]
      if {[info exists ::clock_eco_children($up)]
          && [lsearch -exact $::clock_eco_children($up) [$inst getName]] >= 0} {
        break
      }
      lappend ::clock_eco_children($up) [$inst getName]
      set inst [$parent getInst]
    }
  }
}

# Arrival of every sink in every mode, by domain
proc clock_eco_measure {} {
  set mode_pins [get_ports {test_mode scan_enable bist_mode}]
  array unset ::clock_eco_arrival
  array unset ::clock_eco_domains
  array unset ::clock_eco_sink_domains
  foreach {mode values} $::clock_eco_modes {
    foreach port {test_mode scan_enable bist_mode} value $values {
      set_case_analysis $value [get_ports $port]
    }
    foreach name $::clock_eco_sinks {
      set pin [get_pins $name]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival == "" || $arrival == "INF" || abs($arrival) > 1e6} {
        continue
      }
      foreach clock [get_property $pin clocks] {
        set domain $mode/[get_full_name $clock]
        set ::clock_eco_arrival($name|$domain) $arrival
        lappend ::clock_eco_domains($domain) $name
        lappend ::clock_eco_sink_domains($name) $domain
      }
    }
  }
  unset_case_analysis $mode_pins
}

proc clock_eco_spread {} {
  array unset ::clock_eco_range
  foreach domain [array names ::clock_eco_domains] {
    set low 1e9
    set high -1e9
    foreach name $::clock_eco_domains($domain) {
      set arrival $::clock_eco_arrival($name|$domain)
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    set ::clock_eco_range($domain) [list $low $high]
  }
}

# Sinks below a tree buffer
proc clock_eco_subtree {inst} {
  set sinks {}
  if {[info exists ::clock_eco_direct($inst)]} {
    set sinks $::clock_eco_direct($inst)
  }
  if {[info exists ::clock_eco_children($inst)]} {
    foreach child $::clock_eco_children($inst) {
      lappend sinks {*}[clock_eco_subtree $child]
    }
  }
  return $sinks
}

# Delay that the sinks still need, and delay that they allow. Each domain's
# upper bound is fixed at the start: its latest sink, or its earliest plus
# the window where that is later.
proc clock_eco_need_allow {sinks} {
  set need  -1e9
  set allow 1e9
  foreach name $sinks {
    if {![info exists ::clock_eco_sink_domains($name)]} {
      continue
    }
    foreach domain $::clock_eco_sink_domains($name) {
      set arrival $::clock_eco_arrival($name|$domain)
      lassign $::clock_eco_limits($domain) late upper
      set need  [expr {max($need, $late - $::clock_eco_window - $arrival)}]
      set allow [expr {min($allow, $upper - $::clock_eco_guard - $arrival)}]
    }
  }
  return [list $need $allow]
}

# A buffer whose output also reaches a clock gate, a multiplexer or any
# other pin outside the tree of known sinks takes no delay in front of it:
# the delay would move sinks that its sub-tree does not count.
proc clock_eco_closed {inst} {
  set block  [ord::get_db_block]
  set db     [$block findInst $inst]
  set output NULL
  foreach iterm [$db getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set known {}
  if {[info exists ::clock_eco_direct($inst)]} {
    foreach name $::clock_eco_direct($inst) {
      dict set known $name 1
    }
  }
  if {[info exists ::clock_eco_children($inst)]} {
    foreach child $::clock_eco_children($inst) {
      dict set known "[string map {\\ {}} $child]/A" 1
    }
  }
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm == $output} {
      continue
    }
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {![dict exists $known $name]} {
      return 0
    }
  }
  return [expr {[llength [[$output getNet] getBTerms]] == 0}]
}

# A buffer in front of the input of a tree buffer, made in the database on
# the spot of that buffer. The resizer's insert_buffer stops in the
# post-route session with a floating-point exception in the detailed
# placer, which it calls to place the new cell. The detailed placement
# after repair moves the buffer to a legal site beside its load.
proc clock_eco_insert {inst name} {
  set block  [ord::get_db_block]
  set load   [$block findInst $inst]
  set input  [$load findITerm A]
  set net    [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_eco_cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [$load getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The buffer of clock_eco_insert taken out again, its load back on the net
proc clock_eco_remove {inst name} {
  set block  [ord::get_db_block]
  set load   [$block findInst $inst]
  set buffer [$block findInst $name]
  set input  [$load findITerm A]
  set net    [[$buffer findITerm A] getNet]
  set output [$input getNet]
  $input disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  $input connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Worst setup slack of the paths to output ports at the slow corner
proc clock_eco_output_slack {} {
  set worst 1e9
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
                  -group_path_count 100 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc clock_eco_node {inst} {
  set block [ord::get_db_block]
  set sinks [clock_eco_subtree $inst]
  set closed [clock_eco_closed $inst]
  set added 0
  while {$closed} {
    lassign [clock_eco_need_allow $sinks] need allow
    if {$need <= 0.02} {
      return $added
    }
    if {$allow < $::clock_eco_step || $added >= 6} {
      break
    }
    set output_before [clock_eco_output_slack]
    set name clock_eco_[incr ::clock_eco_count]
    clock_eco_insert $inst $name
    set output_after [clock_eco_output_slack]
    if {$output_after < $::clock_eco_output_guard && $output_after < $output_before} {
      clock_eco_remove $inst $name
      puts [format "clock_eco: %s taken out in front of %s: output setup slack %.3f to %.3f ns" \
        $name $inst $output_before $output_after]
      break
    }
    clock_eco_measure
    lassign [clock_eco_need_allow $sinks] need_after allow_after
    puts [format "clock_eco: %s in front of %s, %d sinks: need %.3f to %.3f ns, room %.3f to %.3f ns" \
      $name $inst [llength $sinks] $need $need_after $allow $allow_after]
    incr added
  }
  if {[info exists ::clock_eco_children($inst)]} {
    foreach child $::clock_eco_children($inst) {
      incr added [clock_eco_node $child]
    }
  }
  return $added
}

proc clock_eco_table {title} {
  puts "clock_eco: $title"
  puts [format "clock_eco: %-22s %6s %8s %8s %8s" domain sinks min max skew]
  foreach domain [lsort [array names ::clock_eco_range]] {
    lassign $::clock_eco_range($domain) low high
    puts [format "clock_eco: %-22s %6d %8.3f %8.3f %8.3f" $domain \
      [llength $::clock_eco_domains($domain)] $low $high [expr {$high - $low}]]
  }
}

# Arrivals after the edits, read from the session's parasitics
proc clock_eco_report {title} {
  clock_eco_tree
  clock_eco_measure
  clock_eco_spread
  clock_eco_table $title
}

# Returns the number of buffers added
proc clock_eco_balance {} {
  set ::clock_eco_count 0
  clock_eco_tree
  clock_eco_measure
  clock_eco_spread
  clock_eco_table "before, slow corner, late"
  array unset ::clock_eco_limits
  foreach domain [array names ::clock_eco_range] {
    lassign $::clock_eco_range($domain) low high
    set ::clock_eco_limits($domain) [list $high [expr {max($high, $low + $::clock_eco_window)}]]
  }
  set added 0
  foreach root [lsort $::clock_eco_roots] {
    incr added [clock_eco_node $root]
  }
  clock_eco_spread
  clock_eco_table "after $added buffers, before routing"
  return $added
}
