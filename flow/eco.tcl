# =============================================================================
# eco.tcl
# Timing repair on the routed and extracted design
# =============================================================================

# The flow repairs on estimates up to global routing. Extracted at
# sign-off's corners (nominal capacitance times 1.12 slow, 0.88 fast), the
# first routed chip lost 0.66 ns of setup on long nets that repair had left
# on unit-drive cells. This stage repairs against that extraction and
# reroutes only the nets that it changed. The changed nets are estimated
# from global routing, which read 0.44 ns better than their extraction on
# the first routed chip, so setup is repaired with that much in hand. A
# second round on this stage's own database stopped with EST-0104 in every
# repair command, so there is one round.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set input 5_route

set ::clock_tree_built 1
source $::env(FLOW_SDC)

set ::eco_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extraction at the sign-off corners
# -----------------------------------------------------------------------------

proc extract_corners {odb name} {
  set results $::env(RESULTS_DIR)
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$results/$name.spef \
    openroad -no_splash -exit $::eco_dir/extract.tcl >@ stdout 2>@ stderr
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::eco_dir/spef_scale.py $results/$name.spef $factor \
      $results/${name}_$corner.spef >@ stdout
    read_spef -corner $corner $results/${name}_$corner.spef
  }
}

proc report_stage {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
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

set route_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1]

# -----------------------------------------------------------------------------
# Extraction of the routed wires
# -----------------------------------------------------------------------------

# A routed database read back keeps no global route, and nets without one
# stop repair with EST-0104, so the stage's global route is run again
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
source $::env(POST_GLOBAL_ROUTE_TCL)

global_route -start_incremental
estimate_parasitics -global_routing
extract_corners $results/$input.odb 5_4_eco_before
report_stage "routed, extracted"
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
if {$setup >= 0.0 && $hold >= 0.0} {
  file copy -force $results/$input.odb $results/6_1_fill.odb
  file copy -force $results/5_route.sdc $results/6_1_fill.sdc
  puts "eco: met without repair"
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [net_pins $block]
remove_fillers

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

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------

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
puts "eco: $changed nets to route again"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing and antennas
# -----------------------------------------------------------------------------

detailed_route {*}$route_args
set passes 0
while {[check_antennas] && $passes < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr passes
}
check_antennas -report_file $reports/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc

# Result, extracted again
extract_corners $results/6_1_fill.odb 5_4_eco_after
report_stage "repaired and routed, extracted"
puts "eco: done"
