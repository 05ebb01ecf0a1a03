# =============================================================================
# spare_mend.tcl
# Antenna diodes or repair cells placed on the routed spares
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEND_START) 6_final.sdc

set ::eco_dir  [file dirname [file normalize [info script]]]
set ::flow_dir [file normalize $::eco_dir/../flow]
set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
source $::eco_dir/eco_common.tcl

# The diodes or repair cells go on sites that the edits chose, with every
# other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend locked [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set before [net_pins $block]
source $::env(MEND_EDITS)
connect_supplies $block
foreach {name status} $locked {
  set inst [$block findInst $name]
  if {$inst != "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# Nets that the repair split before this session count as changed too
set changed [changed_nets $block $before]
if {[info exists ::env(MEND_EXTRA)] && $::env(MEND_EXTRA) ne ""} {
  set file [open $::env(MEND_EXTRA)]
  while {[gets $file name] >= 0} {
    if {[$block findNet $name] == "NULL"} {
      error "mend: net $name of $::env(MEND_EXTRA) not in the database"
    }
    dict set changed $name 1
  }
  close $file
}
set changed [lsort [dict keys $changed]]
set file [open $results/$::env(MEND_LABEL)_changed.txt w]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "mend: [llength $changed] nets changed"

orfs_write_db $results/$::env(MEND_LABEL)_placed.odb
write_def $results/$::env(MEND_LABEL)_placed.def
puts "mend: place done"
