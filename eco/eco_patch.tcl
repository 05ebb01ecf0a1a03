# =============================================================================
# eco_patch.tcl
# Release 1.1 patch placed and routed on release 1.0
# =============================================================================

# The session starts from release 1.0's final database and the edits that
# eco/eco_plan.py wrote. Every cell of the release keeps its place: cells
# are locked around each legalisation, so only new cells move, and only the
# nets whose pins changed lose their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)

set ::eco_dir  [file dirname [file normalize [info script]]]
set ::flow_dir [file normalize $::eco_dir/../flow]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
set start   [clock seconds]
source $::eco_dir/eco_common.tcl

# -----------------------------------------------------------------------------
# Release cells and fillers
# -----------------------------------------------------------------------------

set release [dict create]
set fillers {}
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# The old cones go before the global route, which must not see them
set before [net_pins $block]
source $::env(ECO_REMOVALS)

# The release's last repair edited a few nets without a global route, so
# their saved guides miss a pin, and the resizer stops on such a net
# (RSZ-0074). Those nets lose wires and guides and are routed again.
set ::rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} {
    continue
  }
  set guides [$net getGuides]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set covered 0
    foreach guide $guides {
      set area [$guide getBox]
      if {[$area xMin] <= [$box xMax] && [$box xMin] <= [$area xMax]
          && [$area yMin] <= [$box yMax] && [$box yMin] <= [$area yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      puts "eco: guides of [$net getName] miss [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net clearGuides
      lappend ::rerouted [$net getName]
      break
    }
  }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route
source $::env(POST_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set route_args [list -output_drc $reports/5_4_eco1_drc.rpt -verbose 1]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

# Cell density in the box of the control registers and the SPI target,
# before and after the patch
proc region_box {block} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\.(u_control_regs|u_spi_target)\.} [$inst getName]]} {
      set area [$inst getBBox]
      set x0 [expr {min($x0, [$area xMin])}]
      set y0 [expr {min($y0, [$area yMin])}]
      set x1 [expr {max($x1, [$area xMax])}]
      set y1 [expr {max($y1, [$area yMax])}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

proc region_density {block box} {
  lassign $box x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    set area [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [is_filler $inst]} {
      continue
    }
    set width  [expr {min($x1, [$area xMax]) - max($x0, [$area xMin])}]
    set height [expr {min($y1, [$area yMax]) - max($y0, [$area yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [format "%.0f x %.0f um at (%.0f, %.0f), cells %.1f %%" [expr {($x1 - $x0) / $dbu}] \
    [expr {($y1 - $y0) / $dbu}] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] \
    [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}]]
}

set region [region_box $block]
puts "eco: control and SPI region before the patch: [region_density $block $region]"
source $::env(ECO_EDITS)
global_connect
legalise $block $release
puts "eco: control and SPI region after the patch: [region_density $block $region]"

# Paths into the changed registers on placement estimates, read before the
# patch is routed
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
  -to [get_pins -of_objects [get_cells {u_core.u_control_regs.spi_read_data* u_core.u_control_regs.lane_status*}] \
         -filter "lib_pin_name == D"]
reroute $block $before $route_args "patch"

# The release's cells, its fillers and the nets routed so far, for the
# repair session
set state [open $results/5_4_eco1_patch.tcl w]
puts $state [list set release $release]
puts $state [list set fillers $fillers]
puts $state [list set ::rerouted $::rerouted]
close $state

orfs_write_db $results/5_4_eco1_patch.odb
puts "eco: patch took [expr {[clock seconds] - $start}] s"
puts "eco: patch done"
