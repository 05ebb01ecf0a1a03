# =============================================================================
# held_route.tcl
# Changed nets routed around the held wires
# =============================================================================

# The router moves neighbours of the nets that it routes, and neither
# FIXED wires nor dont_touch stop it. Here every other signal net becomes
# a special net, its wire turned into special shapes, in a scratch copy
# read from DEF (the router crashes on such a copy read from a database).
# The new wires are then copied into the database of the edits, where
# every held net keeps its own wire.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set start [clock seconds]
set_thread_count $::env(NUM_CORES)

# Nets to route: those whose pins changed, and on the final pass the held
# neighbours that the probe pass found in the way, whose wires go too
set changed [dict create]
set lists [list $::env(HELD_CHANGED)]
if {$::env(HELD_PASS) eq "final"} {
  lappend lists $::env(HELD_RELEASED)
}
foreach path $lists {
  set file [open $path]
  while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "held: net $name of $path is not in the DEF"
    }
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name 1
  }
  close $file
}

# -----------------------------------------------------------------------------
# Held nets as special shapes
# -----------------------------------------------------------------------------

proc segment_box {a b half ext_a ext_b} {
  lassign $a xa ya
  lassign $b xb yb
  if {$xa == $xb && $ya == $yb} {
    set e [expr {max($half, $ext_a, $ext_b)}]
    return [list [expr {$xa - $e}] [expr {$ya - $e}] [expr {$xa + $e}] [expr {$ya + $e}]]
  }
  if {$ya == $yb} {
    if {$xa > $xb} {
      lassign [list $xb $ext_b $xa $ext_a] xa ext_a xb ext_b
    }
    return [list [expr {$xa - $ext_a}] [expr {$ya - $half}] [expr {$xb + $ext_b}] [expr {$ya + $half}]]
  }
  if {$xa != $xb} {
    error "held: diagonal segment $a $b"
  }
  if {$ya > $yb} {
    lassign [list $yb $ext_b $ya $ext_a] ya ext_a yb ext_b
  }
  return [list [expr {$xa - $half}] [expr {$ya - $ext_a}] [expr {$xa + $half}] [expr {$yb + $ext_b}]]
}

# A held net with a non-default rule (the clock tree's) keeps that rule's
# spacing: its shapes on Metal3 to Metal5, where the trunks run, are
# fenced by obstructions as wide as the extra spacing, so that no new wire
# runs closer to it than the tree was routed for
proc ndr_extra {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule == "NULL" || [$layer getName] ni {Metal3 Metal4 Metal5}} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule == "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Nets of the clock network and of release 1.1's tight paths are fenced a
# whole pitch wide on the same layers, which leaves a free track beside
# them: a new wire on the next track added up to 8 fF to such a net
proc fence_extra {net layer} {
  if {![dict exists $::fenced [$net getName]] || [$layer getName] ni {Metal3 Metal4 Metal5}} {
    return 0
  }
  return [$layer getPitch]
}

set fenced [dict create]
set file [open $::env(HELD_FENCES)]
while {[gets $file name] >= 0} {
  if {[$block findNet $name] == "NULL"} {
    error "held: fenced net $name is not in the DEF"
  }
  dict set fenced $name 1
}
close $file

proc hold_net {net} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set dec   [odb::dbWireDecoder]
  $dec begin $wire
  set points [dict create]
  set previous ""
  set layer ""
  set boxes 0
  while {1} {
    set op [$dec next]
    switch -- $op {
      0 - 1 - 2 {
        set layer [$dec getLayer]
        set half  [expr {[$layer getWidth] / 2}]
        set previous ""
        if {$op != 0} {
          set previous [dict get $points [$dec getJunctionValue]]
        }
      }
      4 - 5 {
        if {$op == 4} {
          set point [list {*}[$dec getPoint] $half]
        } else {
          set point [$dec getPoint_ext]
        }
        dict set points [$dec getJunctionId] $point
        if {$previous ne ""} {
          set box [segment_box [lrange $previous 0 1] [lrange $point 0 1] $half \
                     [lindex $previous 2] [lindex $point 2]]
          odb::dbSBox_create $swire $layer {*}$box NONE
          incr boxes
          set extra [expr {max([ndr_extra $net $layer], [fence_extra $net $layer])}]
          if {$extra > 0} {
            lassign $box x0 y0 x1 y1
            odb::dbObstruction_create $::block $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
              [expr {$x1 + $extra}] [expr {$y1 + $extra}]
            incr ::fences
          }
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$dec getTechVia] : [$dec getVia]}]
        odb::dbSBox_create $swire $via [lindex $previous 0] [lindex $previous 1] NONE
        incr boxes
        set layer [$dec getLayer]
        set half  [expr {[$layer getWidth] / 2}]
        set previous [list [lindex $previous 0] [lindex $previous 1] $half]
        dict set points [$dec getJunctionId] $previous
      }
      8 - 9 - 10 {
      }
      11 {
        set half [expr {[[$dec getRule] getWidth] / 2}]
      }
      12 {
        break
      }
      default {
        error "held: [$net getName] has a wire opcode $op that is not converted"
      }
    }
  }
  foreach patch [dict_get_default $::patches [$net getName]] {
    lassign $patch layer_name x y x0 y0 x1 y1
    set layer [$::tech findLayer $layer_name]
    if {$layer == "NULL"} {
      error "held: patch of [$net getName] on unknown layer $layer_name"
    }
    odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] \
      [expr {$x + $x1}] [expr {$y + $y1}] NONE
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $boxes
}

proc dict_get_default {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return {}
}

# The decoder gives no size for a wire's patches (RECT), which a DEF holds
# beside the point that they hang from, in the order of the wire
proc read_patches {path} {
  set patches [dict create]
  set file [open $path]
  set in_nets 0
  set net_name ""
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {(?:NEW|ROUTED) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
           $line -> layer_name x y x0 y0 x1 y1]} {
      dict lappend patches $net_name [list $layer_name $x $y $x0 $y0 $x1 $y1]
    } elseif {[string match "*RECT*" $line]} {
      error "held: patch not understood: $line"
    }
  }
  close $file
  if {!$in_nets} {
    error "held: $path has no NETS section"
  }
  return $patches
}

set patches [read_patches $::env(HELD_DEF)]
puts "held: patches of [dict size $patches] nets read from the DEF"

set held 0
set boxes 0
set fences 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    incr boxes [hold_net $net]
  } else {
    $net setSpecial
  }
  incr held
}
puts "held: $held nets held as $boxes special shapes, [dict size $changed] to route"
puts "held: $fences obstructions keep the spacing of the clock tree's rule and the fenced nets' free track"

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# A changed net that ends at a release pin can find every legal path to it
# closed by held wires. The probe pass names the held nets that its
# violations touch. The final pass releases them and routes them again
# with the changed nets, and must end clean.
proc violations {report} {
  set found {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)} $line -> kind]} {
      lappend found [list $kind]
    } elseif {[regexp {^\s*srcs: } $line]} {
      # Names keep their escapes, so the line is not read as a Tcl list
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
      lset found end [list [lindex $found end 0] $nets]
    }
  }
  close $file
  return $found
}

source $::env(FASTROUTE_TCL)
global_route -verbose
set round  [expr {[info exists ::env(HELD_ROUND)] ? $::env(HELD_ROUND) : ""}]
set report $::env(REPORTS_DIR)/$::env(HELD_LABEL)_drc_$::env(HELD_PASS)$round.rpt
if {$::env(HELD_PASS) eq "probe"} {
  detailed_route -output_drc $report -verbose 1 -droute_end_iter 20
} else {
  detailed_route -output_drc $report -verbose 1
}
set found [violations $report]
puts "held: [llength $found] violations after the $::env(HELD_PASS) pass"

# Held nets that the violations touch, beside those released already
proc blockers {found changed} {
  set names {}
  foreach violation $found {
    foreach name [lindex $violation 1] {
      if {![dict exists $changed $name] && [lsearch -exact $names $name] < 0} {
        set net [[ord::get_db_block] findNet $name]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
          error "held: violation [lindex $violation 0] against $name, which cannot be released"
        }
        lappend names $name
      }
    }
  }
  return $names
}

# A final pass that still meets a held net in the way adds it to the
# released nets, and the next pass routes it too
if {[llength $found]} {
  set names [blockers $found $changed]
  if {![llength $names]} {
    error "held: [llength $found] violations left among the routed nets"
  }
  set file [open $::env(HELD_RELEASED) a]
  foreach name $names {
    puts $file $name
  }
  close $file
  puts "held: [llength $names] held nets to release: $names"
  puts "held: $::env(HELD_PASS) retry"
  exit
}
if {$::env(HELD_PASS) eq "probe"} {
  close [open $::env(HELD_RELEASED) a]
  puts "held: probe retry"
  exit
}

set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "held: unrouted nets [lrange $unrouted 0 9]"
}

# -----------------------------------------------------------------------------
# New wires into the database of the edits
# -----------------------------------------------------------------------------

set target [odb::dbDatabase_create]
odb::read_db $target $::env(HELD_TARGET)
set target_block [[$target getChip] getBlock]
set target_tech  [$target getTech]

proc copy_wire {net target_net target_block target_tech patches} {
  set next_patch 0
  set dec [odb::dbWireDecoder]
  set enc [odb::dbWireEncoder]
  $dec begin [$net getWire]
  if {[$target_net getWire] != "NULL"} {
    odb::dbWire_destroy [$target_net getWire]
  }
  $enc begin [odb::dbWire_create $target_net]
  while {1} {
    set op [$dec next]
    switch -- $op {
      0 {
        set layer [$target_tech findLayer [[$dec getLayer] getName]]
        if {[$dec peek] == 11} {
          $dec next
          set rule [[$dec getRule] getNonDefaultRule]
          set target_rule [$target_block findNonDefaultRule [$rule getName]]
          if {$target_rule == "NULL"} {
            error "held: rule [$rule getName] missing in the database"
          }
          $enc newPath $layer [$dec getWireType] [$target_rule getLayerRule $layer]
        } else {
          $enc newPath $layer [$dec getWireType]
        }
      }
      4 {
        $enc addPoint {*}[$dec getPoint]
      }
      5 {
        $enc addPoint {*}[$dec getPoint_ext]
      }
      7 {
        set via [$target_tech findVia [[$dec getTechVia] getName]]
        if {$via == "NULL"} {
          error "held: via [[$dec getTechVia] getName] missing in the database"
        }
        $enc addTechVia $via
      }
      8 {
        set patch [lindex $patches $next_patch]
        incr next_patch
        if {$patch eq ""} {
          error "held: [$net getName] has more patches than its DEF"
        }
        $enc addRect {*}[lrange $patch 3 6]
      }
      9 {
        set iterm [$dec getITerm]
        set inst  [$target_block findInst [[$iterm getInst] getName]]
        $enc addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $enc addBTerm [$target_block findBTerm [[$dec getBTerm] getName]]
      }
      11 {
      }
      12 {
        break
      }
      default {
        error "held: [$net getName] has a new wire opcode $op that is not copied"
      }
    }
  }
  $enc end
  if {$next_patch != [llength $patches]} {
    error "held: [$net getName] has fewer patches than its DEF"
  }
}

write_def $::env(RESULTS_DIR)/$::env(HELD_LABEL)_routed.def
set routed_patches [read_patches $::env(RESULTS_DIR)/$::env(HELD_LABEL)_routed.def]
set copied 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  set target_net [$target_block findNet $name]
  if {$target_net == "NULL"} {
    error "held: net $name missing in the database"
  }
  if {[$net getWire] != "NULL"} {
    copy_wire $net $target_net $target_block $target_tech [dict_get_default $routed_patches $name]
    incr copied
  }
}
odb::write_db $target $::env(HELD_OUTPUT)
puts "held: $copied wires copied, [expr {[clock seconds] - $start}] s"
puts "held: route done"
