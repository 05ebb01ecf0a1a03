# =============================================================================
# eco.tcl
# Clock balance and timing repair on the routed and extracted design
# =============================================================================

# The flow repairs on estimates up to global routing. Extracted at
# sign-off's corners (nominal capacitance times 1.12 slow, 0.88 fast), the
# first routed chip lost 0.66 ns of setup on long nets that repair had left
# on unit-drive cells. This stage repairs against that extraction and
# reroutes only the nets that it changed. The changed nets are estimated
# from global routing, which read 0.44 ns better than their extraction on
# the first routed chip, so setup is repaired with that much in hand.
#
# A session runs one round: extraction, repair, detailed routing of the
# changed nets and extraction again, with a count of the setup, hold, slew,
# capacitance and fanout violations left. The first round also balances
# the clock tree against the extraction (clock_eco.tcl) ahead of repair,
# and puts diodes beside the gate pins over the strict antenna deck's
# ratio (below). ECO_INPUT names the database to
# start from (5_route unless set) and ECO_ROUND the round's number. Where
# a round leaves a violation, the flow runs another session on this
# stage's 6_1_fill, up to three rounds in all. Such a round mends by edits
# alone, since the resizer's repair stops there (see the global route
# below): the drivers of slow nets on the paths short of setup, then the
# slew and capacitance violators.

source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
load_design $input.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)

set ::eco_dir [file dirname [file normalize [info script]]]
source $::eco_dir/clock_eco.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extraction and reports
# -----------------------------------------------------------------------------

proc extract_corners {odb name} {
  set results $::env(RESULTS_DIR)
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$results/$name.spef \
    openroad -no_splash -threads $::env(NUM_CORES) -exit $::eco_dir/extract.tcl \
    >@ stdout 2>@ stderr
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::eco_dir/spef_scale.py $results/$name.spef $factor \
      $results/${name}_$corner.spef >@ stdout
  }
  read_corners $name
}

proc read_corners {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
  }
}

# Violators of the slew, capacitance and fanout limits by class. Pad pins on
# a net to a chip port are left out, because their load is the board's and
# no repair here can change it.
proc limit_violators {block} {
  set ::limit_pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  set text [sta::redirect_string_end]
  set count [dict create slew 0 capacitance 0 fanout 0]
  set class ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} [string trim $line] -> name]} {
      set class $name
      continue
    }
    if {![string match *(VIOLATED)* $line]} {
      continue
    }
    if {$class eq ""} {
      error "eco: violator outside a section of report_check_types: $line"
    }
    regexp {^\s*(\S+)\s+(\S+)} $line -> pin limit
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    # Sign-off counts antenna diodes as capacitance and not as fanout, so a
    # fanout violator is counted again without them
    if {$class eq "fanout" && $inst != "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          incr loads
        }
      }
      if {$loads <= $limit} {
        continue
      }
    }
    if {$inst != "NULL" && [string match PAD* [[$inst getMaster] getType]]} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net != "NULL" && [llength [$net getBTerms]] > 0} {
        continue
      }
    }
    dict incr count $class
    lappend ::limit_pins $class $pin
  }
  return $count
}

# A buffer made in the database beside a macro pin edge, since the
# resizer's own insert_buffer stops here with EST-0104. It takes over the
# given loads.
proc buffer_beside_macro {macro pin_box input_net loads name} {
  set box    [$macro getBBox]
  set x      [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y      [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top    [ord::dbu_to_microns [$box yMax]]
  set y [expr {$y - $bottom < $top - $y ? $bottom - 6.0 : $top + 6.0}]
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load_iterm $loads {
    $load_iterm disconnect
    $load_iterm connect $output
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

# The last slew and capacitance violators after a round, mended by edits
# that need no global route of their own: a macro output gets a buffer
# beside its pin for all its loads, macro inputs at the end of a long net
# get a buffer beside their macro, and any other driver takes the next
# drive strength of its kind.
proc mend_limit_violators {} {
  set mended 0
  set done_nets {}
  foreach {class pin} $::limit_pins {
    if {$class ni {slew capacitance}} {
      continue
    }
    if {[info exists ::setup_mended_pins] && [dict exists $::setup_mended_pins $pin]} {
      continue
    }

    # Macro inputs over their slew limit. Upsizing the driver of such a
    # net left the wire's own slew and moved its neighbours, which cost
    # 14 ps of setup on the merge engine (run 30).
    set load_iterm [sta::sta_to_db_pin [get_pins $pin]]
    set load_inst  [$load_iterm getInst]
    if {$class eq "slew" && [[$load_inst getMaster] isBlock] && [$load_iterm isInputSignal]} {
      set db_net [$load_iterm getNet]
      if {[lsearch -exact $done_nets [$db_net getName]] >= 0} {
        continue
      }
      lappend done_nets [$db_net getName]
      set loads {}
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          lappend loads $iterm
        }
      }
      buffer_beside_macro $load_inst [$load_iterm getBBox] $db_net $loads eco_limit_${::round}_$mended
      puts "eco: buffer beside [$load_inst getName] for [llength $loads] macro inputs of [$db_net getName]"
      incr mended
      continue
    }

    set net    [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell   [get_cells -of_objects $driver]
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[lsearch -exact $done_nets [get_full_name $net]] >= 0} {
      continue
    }
    lappend done_nets [get_full_name $net]
    if {[$master isBlock]} {
      set iterm [$inst findITerm [get_property $driver lib_pin_name]]
      set loads {}
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        lappend loads [$load_inst findITerm [get_property $load lib_pin_name]]
      }
      buffer_beside_macro $inst [$iterm getBBox] [$iterm getNet] $loads eco_limit_${::round}_$mended
      puts "eco: buffer beside [get_full_name $driver] for its [llength $loads] loads"
      incr mended
    } elseif {[strengthen_driver $net $driver eco_limit_${::round}_$mended]} {
      incr mended
    }
  }
  return $mended
}

# A standard cell driver takes the next drive strength of its kind, or,
# where it has none (an o21ai_1 that drove a 310 um wire at 3.07 ns of
# slew, run 32), a buffer beside it for its loads. Returns 0 for a cell
# that is neither.
proc strengthen_driver {net driver name} {
  set cell   [get_cells -of_objects $driver]
  set inst   [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(sg13g2_\w+)_(\d+)$} [$master getName] -> base drive]} {
    return 0
  }
  foreach stronger {2 4 8 16} {
    if {$stronger > $drive && [llength [get_lib_cells */${base}_$stronger]] > 0} {
      replace_cell [get_full_name $cell] ${base}_$stronger
      puts "eco: [get_full_name $cell] from [$master getName] to ${base}_$stronger"
      return 1
    }
  }
  set iterm [$inst findITerm [get_property $driver lib_pin_name]]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    lappend loads [$load_inst findITerm [get_property $load lib_pin_name]]
  }
  buffer_beside_driver $inst [$iterm getNet] $loads $name
  puts "eco: buffer beside [get_full_name $driver] for its [llength $loads] loads"
  return 1
}

# Setup paths that a round's routing left short. The repair of the first
# round sees the nets that it makes by estimate, and long nets come out of
# detailed routing up to 1.8 times their span (run 35: an o21ai_1 drove
# 612 um of wire for a load 335 um away, 2.33 ns of slew). On the worst
# path to each endpoint under setup_mend_margin at the slow corner, each
# standard cell that drives its net at more than setup_mend_slew of slew
# is strengthened, once a net. The nets so mended are returned by name,
# and their pins are kept in ::setup_mended_pins.
set setup_mend_margin 0.05
set setup_mend_slew   0.6

proc mend_setup_paths {} {
  set mended 0
  set ::setup_mended_pins [dict create]
  set done_nets {}
  set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
               -group_path_count 1000 -endpoint_path_count 1 -slack_max $::setup_mend_margin]
  puts "eco: [llength $paths] endpoints under $::setup_mend_margin ns of setup slack at the slow corner"
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"
          || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $::setup_mend_slew} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[lsearch -exact $done_nets [get_full_name $net]] >= 0} {
        continue
      }
      lappend done_nets [get_full_name $net]
      foreach net_pin [get_pins -of_objects $net] {
        dict set ::setup_mended_pins [get_full_name $net_pin] 1
      }
      puts [format "eco: %s drives %s at %.3f ns of slew, on the path to %s (slack %.3f ns)" \
        [get_full_name $pin] [get_full_name $net] $slew \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      if {[strengthen_driver $net $pin eco_setup_${::round}_$mended]} {
        incr mended
      }
    }
  }
  return $mended
}

# A buffer made in the database on the spot of a driver, which takes over
# the given loads; the detailed placement moves it beside the driver
proc buffer_beside_driver {driver input_net loads name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load_iterm $loads {
    $load_iterm disconnect
    $load_iterm connect $output
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Antenna ratios as the strict deck reads them
# -----------------------------------------------------------------------------

# The kit's antenna deck, with a diode credited only from the metal that
# joins it (the strict deck of the sign-off views), read three gate pins
# over the ratio of 200 on run 31's layout, which the router's own check
# passes. Its ratios there were those of check_antennas at the layers where
# no diffusion joins the gate yet, plus, for an SRAM input, the cumulative
# ratio of the SRAM's own wiring that its LEF gives (ANTENNAMAXAREACAR),
# which check_antennas leaves out: 233.5 and 228.1 on two address inputs of
# lane buffer 1 against the deck's 233.8 and 228.5, and 199.6 on a logic
# gate against 200.1. Every gate pin whose ratio so counted reaches
# strict_antenna_limit gets a diode beside it, in the round that finds it.
set strict_antenna_limit 195.0

# Internal cumulative ratio of each macro input, from the LEFs of the
# flow's macros
proc macro_antenna_ratios {} {
  set ratios [dict create]
  foreach lef $::env(ADDITIONAL_LEFS) {
    set file  [open $lef]
    set macro ""
    set pin   ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> value] && $pin ne ""} {
        set key $macro/$pin
        if {![dict exists $ratios $key] || [dict get $ratios $key] < $value} {
          dict set ratios $key $value
        }
      }
    }
    close $file
  }
  return $ratios
}

# Gate pins at or over the limit, as a list of instance, pin and ratio
proc strict_antenna_pins {report limit} {
  check_antennas -report_file $report -verbose
  set macro_ratios [macro_antenna_ratios]
  set worst [dict create]
  set file  [open $report]
  set pin   ""
  set layer ""
  set ratio ""
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set slash    [string last / $pin]
      set internal 0.0
      set key $master/[string range $pin [expr {$slash + 1}] end]
      if {[dict exists $macro_ratios $key]} {
        set internal [dict get $macro_ratios $key]
      }
    } elseif {[regexp {^Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {^Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {$ratio eq "" || $pin eq ""} {
        error "eco: unparsed antenna report line before $line"
      }
      # Only a ratio that no diffusion relieves counts
      if {[string match Metal* $layer] || [string match TopMetal* $layer]} {
        if {$required <= 200.0} {
          set value [expr {$ratio + $internal}]
          if {![dict exists $worst $pin] || [dict get $worst $pin] < $value} {
            dict set worst $pin $value
          }
        }
      }
      set ratio ""
    }
  }
  close $file
  if {[dict size $worst] == 0} {
    error "eco: no gate pin read from $report"
  }
  set pins {}
  dict for {pin value} $worst {
    if {$value >= $limit} {
      set slash [string last / $pin]
      lappend pins [list [string range $pin 0 [expr {$slash - 1}]] \
        [string range $pin [expr {$slash + 1}] end] $value]
    }
  }
  return $pins
}

proc add_antenna_diodes {pins prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach entry $pins {
    lassign $entry inst_name pin_name ratio
    set inst [$block findInst $inst_name]
    if {$inst == "NULL" || [$inst findITerm $pin_name] == "NULL"} {
      error "eco: antenna pin $inst_name/$pin_name not found"
    }
    set iterm [$inst findITerm $pin_name]
    set box   [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$inst getMaster] isBlock]} {
      # Beside the macro edge that holds the pin
      set edge   [$inst getBBox]
      set bottom [ord::dbu_to_microns [$edge yMin]]
      set top    [ord::dbu_to_microns [$edge yMax]]
      set y [expr {$y - $bottom < $top - $y ? $bottom - 5.0 : $top + 1.5}]
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $diode setPlacementStatus PLACED
    puts [format "eco: diode %s_%d beside %s/%s (ratio %.1f) on %s" $prefix $count \
      $inst_name $pin_name $ratio [[$iterm getNet] getName]]
    incr count
  }
  return $count
}

proc report_round {block title} {
  puts "eco: $title"
  foreach corner {slow fast} {
    puts [format "eco: %-4s  setup WNS %7.3f ns  hold WNS %7.3f ns" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violations [dict create \
    setup [sta::endpoint_violation_count max] \
    hold  [sta::endpoint_violation_count min]]
  set violations [dict merge $violations [limit_violators $block]]
  set counts {}
  dict for {class number} $violations {
    lappend counts "$class $number"
  }
  puts "eco: violations [join $counts {, }]"
  return [tcl::mathop::+ {*}[dict values $violations]]
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Global route of the routed input
# -----------------------------------------------------------------------------

# This stage ties its fillers to VDD and VSS. Removing them once parasitics
# are estimated marks the supply nets' parasitics invalid, and every repair
# command then stops with EST-0104, so they are removed first.
remove_fillers

# On a routed database the global route is read back from the saved guides,
# and repair works inside an incremental global route, which gives the nets
# that it changes their new guides. Guides left by this stage still missed
# the pins of cells that it had resized in place, so a session on its own
# 6_1_fill stops in repair with RSZ-0074 (a route that misses a pin), with
# the guides cleared too (EST-0005, nothing left to read back).
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
source $::env(POST_GLOBAL_ROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

extract_corners $results/$input.odb 5_4_eco_before$round
set left [report_round $block "$input, extracted"]

# The first round also balances the clock tree against the extraction and
# puts diodes beside the gate pins over the strict ratio, after repair. After the clock
# edits the resizer's repair stops with EST-0104, and an estimate from
# global routing with EST-0005, since the new nets have no global route;
# ending and restarting the incremental route for them left guides that
# miss pins (RSZ-0074). Parasitics are therefore estimated from placement,
# and the extraction is read again over them for every net that it holds,
# so that only the new and changed nets are estimated.
set before [net_pins $block]
set antenna_pins [strict_antenna_pins $reports/5_4_eco_antenna_before$round.log $strict_antenna_limit]
set edits  [llength $antenna_pins]
if {$input eq "5_route"} {
  set clock_cells [clock_eco_balance]
  if {$clock_cells > 0} {
    estimate_parasitics -placement
    read_corners 5_4_eco_before$round
  }
  incr edits $clock_cells
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

if {$left == 0 && $edits == 0} {
  if {$input ne "6_1_fill"} {
    file copy -force $results/$input.odb $results/6_1_fill.odb
    file copy -force $results/5_route.sdc $results/6_1_fill.sdc
  }
  puts "eco: met without repair"
  exit
}
set round_start [clock seconds]

if {$input eq "5_route"} {
  # The kept scan-out buffers refuse a buffer in front of them (RSZ-3006), so
  # they are released while repair_design runs, which removes no buffer.
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match *u_scan_out* [$inst getName]]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  foreach inst $kept {
    $inst setDoNotTouch 1
  }

  repair_timing -setup -setup_margin 0.4 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  repair_timing -setup -setup_margin 0.0 -verbose
  add_antenna_diodes $antenna_pins antenna_eco_$round
} else {
  # On this stage's own output the resizer's repair stops with RSZ-0074 (see
  # the global route above), so the slew and capacitance violators that a
  # round left are mended by edits alone.
  puts "eco: [mend_setup_paths] drivers on short setup paths mended"
  puts "eco: [mend_limit_violators] drivers mended"
  add_antenna_diodes $antenna_pins antenna_eco_$round
}

detailed_placement
check_placement -verbose

# Wires of the changed nets
set after   [net_pins $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: round $round, $changed nets to route again"
global_route -end_incremental

# Detailed routing and antennas
detailed_route {*}$route_args
set passes 0
while {[check_antennas] && $passes < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr passes
}
check_antennas -report_file $reports/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after round $round"
}

orfs_write_db $results/5_4_eco_round$round.odb

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

extract_corners $results/5_4_eco_round$round.odb 5_4_eco_round$round
set left [report_round $block "round $round, extracted"]
clock_eco_report "round $round, extracted, slow corner, late"

# Nets that this round routed again can reach the strict ratio; the next
# round puts diodes beside them
set strict_left [llength [strict_antenna_pins $reports/5_4_eco_antenna_round$round.log $strict_antenna_limit]]
puts "eco: $strict_left gate pins at or over the strict antenna ratio of $strict_antenna_limit"
incr left $strict_left
puts "eco: round $round took [expr {[clock seconds] - $round_start}] s"
puts "eco: $left violations left after round $round"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
puts "eco: done"
