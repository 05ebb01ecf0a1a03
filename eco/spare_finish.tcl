# =============================================================================
# spare_finish.tcl
# Release 1.2 spares: repair of the routed patch and result
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FINISH_START) 6_final.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC)

set ::eco_dir  [file dirname [file normalize [info script]]]
set ::flow_dir [file normalize $::eco_dir/../flow]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block   [ord::get_db_block]
source $::eco_dir/eco_common.tcl

check_placement -verbose
if {![design_is_routed]} {
  error "spares: unrouted nets in the patch"
}
# Violators go to a list, and a round of diodes follows before the repair
set violators [antenna_violators $reports/$::env(FINISH_LABEL)_antennas.log]
puts "spares: [llength $violators] antenna violators"
if {[llength $violators]} {
  set file [open $results/$::env(FINISH_LABEL)_antennas.txt w]
  foreach violator $violators {
    puts $file [join $violator " "]
  }
  close $file
  puts "spares: finish antenna retry"
  exit
}

# -----------------------------------------------------------------------------
# Repair on the extraction
# -----------------------------------------------------------------------------

extract_corners $results/$::env(FINISH_START) $::env(FINISH_LABEL)
report_slack "spares routed, extracted"

# Only the nets whose pins changed may take a buffer, and no release cell
# may be resized, so every other net and every cell is held while repair
# runs. Margins are those of release 1.1's repair.
set changed [dict create]
foreach path $::env(FINISH_CHANGED) {
  set file [open $path]
  while {[gets $file name] >= 0} {
    dict set changed $name 1
  }
  close $file
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# Every cell stays free while repair runs, the spares too, since a buffer
# put before a load needs the load's cell free. A cell that repair resizes
# gets its own master back afterwards, so that no release cell or spare
# changes; the spares are held again after the repair.
set cells_before [dict create]
set spares_held {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getMaster]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spares_held $inst
  }
}
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
foreach net $held_nets {
  $net setDoNotTouch 0
}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] != [$inst getMaster]} {
    $inst swapMaster [dict get $cells_before $name]
    incr restored
  }
}
puts "spares: repair resized $restored cells, each given its own master back"
foreach inst $spares_held {
  $inst setDoNotTouch 1
}

# Cells of the repair go to a list with the nets they touch; the next
# round gives them free sites and routes those nets around the held wires
set repairs {}
set repair_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend repairs [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set repair_nets [$net getName] 1
      }
    }
  }
}
puts "spares: repair inserted [llength $repairs] cells"
if {[llength $repairs]} {
  foreach {name list} [list repair_cells $repairs repair_nets [dict keys $repair_nets]] {
    set file [open $results/$::env(FINISH_LABEL)_$name.txt w]
    puts $file [join $list "\n"]
    close $file
  }
  orfs_write_db $results/$::env(FINISH_LABEL)_repaired.odb
  puts "spares: finish repair retry"
  exit
}

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
puts "spares: finish done"
