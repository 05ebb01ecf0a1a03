# =============================================================================
# eco_repair.tcl
# Release 1.1 patch repaired on its extraction
# =============================================================================

# Repair works against the extraction of the routed patch, read as SPEF at
# each corner, inside an incremental global route. Cells of the release
# stay locked, so only new and resized cells move. The release's fillers
# come back under their own names where no new cell needs the room.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco1_patch.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)

set ::eco_dir  [file dirname [file normalize [info script]]]
set ::flow_dir [file normalize $::eco_dir/../flow]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set start   [clock seconds]
source $::eco_dir/eco_common.tcl
source $results/5_4_eco1_patch.tcl

set route_args [list -output_drc $reports/5_4_eco1_drc.rpt -verbose 1]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# -----------------------------------------------------------------------------
# Antennas of the patch
# -----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
source $::env(POST_GLOBAL_ROUTE_TCL)
mend_antennas $block $release $route_args patch
orfs_write_db $results/5_4_eco1_patch_mended.odb

# -----------------------------------------------------------------------------
# Repair on the extraction
# -----------------------------------------------------------------------------

extract_corners $results/5_4_eco1_patch_mended.odb 5_4_eco1_patch
report_slack "patch routed, extracted"

# Changed nets are estimated from their placement. The resizer's estimate
# from global routes stops on a net that hold repair has just split
# (RSZ-0074), here as in the release's second post-route round.
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_eco1_patch_$corner.spef
}
set before [net_pins $block]

# The kept scan-out buffers refuse a buffer in front of them (RSZ-3006), so
# they are released while repair runs
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match *u_scan_out* [$inst getName]]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
# The flow's fanout count takes in antenna diodes, which sign-off leaves
# out, so the release's unchanged nets are held while repair_design runs.
# Buffered anyway, one of them cost a merge engine path 0.08 ns of setup.
# The changed nets keep 5 % of slew and capacitance in hand, since a
# counter output repaired to its limit here read 0.6 % over it in
# sign-off's extraction. Setup has no margin, so that the release's own
# paths, which met sign-off with these parasitics, are left alone, and hold
# keeps 0.05 ns for the nets that are estimated.
set changed [dict create]
foreach name $::rerouted {
  dict set changed $name 1
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin 5 -cap_margin 5 -verbose
foreach net $held {
  $net setDoNotTouch 0
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0.0 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -setup_margin 0.0 -verbose

legalise $block $release
reroute $block $before $route_args "repair"
orfs_write_db $results/5_4_eco1_repaired.odb

set state [open $results/5_4_eco1_repaired.tcl w]
puts $state [list set release $release]
puts $state [list set fillers $fillers]
puts $state [list set ::rerouted $::rerouted]
close $state
puts "eco: repair took [expr {[clock seconds] - $start}] s"
puts "eco: repair done"
