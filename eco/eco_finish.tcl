# =============================================================================
# eco_finish.tcl
# Release 1.1 patch: antennas, fillers and result
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco1_repaired.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)

set ::eco_dir  [file dirname [file normalize [info script]]]
set ::flow_dir [file normalize $::eco_dir/../flow]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set start   [clock seconds]
source $::eco_dir/eco_common.tcl
source $results/5_4_eco1_repaired.tcl

set route_args [list -output_drc $reports/5_4_eco1_drc.rpt -verbose 1]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# -----------------------------------------------------------------------------
# Antennas of the repair
# -----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
mend_antennas $block $release $route_args repair

orfs_write_db $results/5_4_eco1_mended.odb
extract_corners $results/5_4_eco1_mended.odb 5_4_eco1_mended
report_slack "repaired, extracted"

# -----------------------------------------------------------------------------
# Fillers and result
# -----------------------------------------------------------------------------

# A release filler comes back under its name where nothing covers it now.
# The rest of the room that the release had filled, under the dropped
# fillers and where release cells were removed or moved, takes new fillers.
# Overlaps are found on a grid of sites, one entry per row and site.
set db   [ord::get_db]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
array set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
    set taken([$box yMin],[expr {$x / $site}]) 1
  }
}

proc mark_room {x y width} {
  upvar room room
  for {set left $x} {$left < $x + $width} {incr left $::site} {
    set room($y,[expr {$left / $::site}]) 1
  }
}
set ::site $site

array set room {}
set kept_fillers 0
set dropped_fillers {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  set clash 0
  for {set left $x} {$left < $x + $width} {incr left $site} {
    if {[info exists taken($y,[expr {$left / $site}])]} {
      set clash 1
      break
    }
  }
  if {$clash} {
    lappend dropped_fillers $name
    mark_room $x $y $width
    continue
  }
  set cell [odb::dbInst_create $block [$db findMaster $master] $name]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  for {set left $x} {$left < $x + $width} {incr left $site} {
    set taken($y,[expr {$left / $site}]) 1
  }
  incr kept_fillers
}
dict for {name entry} $release {
  lassign $entry master x y orient
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst == "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    mark_room $x $y [[$db findMaster $master] getWidth]
  }
}

# Free runs of that room, filled from the widest filler down
set widths {}
foreach master $::env(FILL_CELLS) {
  lappend widths [list [expr {[[$db findMaster $master] getWidth] / $site}] $master]
}
set widths [lsort -integer -decreasing -index 0 $widths]
set free {}
foreach key [array names room] {
  if {![info exists taken($key)]} {
    lappend free [split $key ,]
  }
}
set free [lsort -integer -index 0 [lsort -integer -index 1 $free]]
set new_fillers 0
set index 0
while {$index < [llength $free]} {
  lassign [lindex $free $index] y first
  set last $first
  while {$index + 1 < [llength $free] && [lindex $free [expr {$index + 1}]] eq [list $y [expr {$last + 1}]]} {
    incr index
    incr last
  }
  incr index
  set position $first
  while {$position <= $last} {
    foreach entry $widths {
      lassign $entry span master
      if {$position + $span - 1 <= $last} {
        break
      }
    }
    set cell [odb::dbInst_create $block [$db findMaster $master] ECO1_FILLER_[incr new_fillers]]
    $cell setOrient [dict get $row_orient $y]
    $cell setLocation [expr {$position * $site}] $y
    $cell setPlacementStatus PLACED
    incr position $span
  }
}
puts "eco: $kept_fillers release fillers kept, [llength $dropped_fillers] dropped, $new_fillers new"
global_connect
check_placement -verbose

set report [open $reports/5_4_eco1_changes.txt w]
puts $report "rerouted [llength [lsort -unique $::rerouted]]"
puts $report "fillers_removed [llength $dropped_fillers]"
puts $report "fillers_added $new_fillers"
puts $report "fillers_removed_names $dropped_fillers"
close $report

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
puts "eco: took [expr {[clock seconds] - $start}] s"
puts "eco: finish done"
