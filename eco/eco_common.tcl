# =============================================================================
# eco_common.tcl
# Steps shared by the sessions of the release 1.1 patch
# =============================================================================

proc extract_corners {odb name} {
  set results $::env(RESULTS_DIR)
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$results/$name.spef \
    openroad -no_splash -threads $::env(NUM_CORES) -exit $::flow_dir/extract.tcl \
    >@ stdout 2>@ stderr
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 $::flow_dir/spef_scale.py $results/$name.spef $factor \
      $results/${name}_$corner.spef >@ stdout
    read_spef -corner $corner $results/${name}_$corner.spef
  }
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
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc is_filler {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# Unchanged cells are locked while the new and resized ones are legalised
proc legalise {block release} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name] && [lindex [dict get $release $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Nets whose pins differ from a snapshot of net_pins
proc changed_nets {block before} {
  set after   [net_pins $block]
  set changed [dict create]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  return $changed
}

proc reroute {block before route_args label} {
  set changed 0
  foreach name [dict keys [changed_nets $block $before]] {
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
    lappend ::rerouted $name
  }
  puts "eco: $label, $changed nets to route"
  global_route -end_incremental
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    error "eco: unrouted nets after $label"
  }
}

# Violators of the antenna rules, as net and pin pairs from the report
proc antenna_violators {report} {
  check_antennas -report_file $report
  set found {}
  set net ""
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line] && [lsearch -exact $found [list $net $pin]] < 0} {
      lappend found [list $net $pin]
    }
  }
  close $file
  return $found
}

# repair_antennas crashes on the patched database, in its diode placement,
# so each violating pin gets an antenna diode beside its cell here, and
# the net is routed again
proc mend_antennas {block release route_args label} {
  set db [ord::get_db]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set violators [antenna_violators $::env(REPORTS_DIR)/5_4_eco1_antennas_${label}_$pass.log]
    puts "eco: $label, antenna pass $pass, [llength $violators] pins"
    if {[llength $violators] == 0} {
      return
    }
    global_route -start_incremental
    set before [net_pins $block]
    foreach violator $violators {
      lassign $violator net_name pin_name
      set slash [string last / $pin_name]
      set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set net   [$block findNet $net_name]
      if {$inst == "NULL" || $net == "NULL"} {
        error "eco: antenna violator $pin_name on $net_name not found"
      }
      set name  eco1_antenna_${label}_[incr ::antenna_count]
      set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] $name]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
    }
    global_connect
    legalise $block $release
    reroute $block $before $route_args "$label antennas"
  }
  if {[llength [antenna_violators $::env(REPORTS_DIR)/5_4_eco1_antennas_${label}_left.log]]} {
    error "eco: antenna violations left after the repair of $label"
  }
}

proc report_slack {title} {
  puts "eco: $title"
  foreach corner {slow fast} {
    puts [format "eco: %-4s  setup WNS %7.3f ns  hold WNS %7.3f ns" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts "eco: setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
}


# global_connect leaves the supply pins of a dont_touch cell unconnected,
# so the spares and diodes are freed while it runs
proc connect_supplies {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
        incr loose
      }
    }
  }
  if {$loose} {
    error "supplies: $loose supply pins on no net after global_connect"
  }
}
