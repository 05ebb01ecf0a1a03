# =============================================================================
# channels.tcl
# Channel widths and soft blockages at channel mouths
# =============================================================================

# Run after the macro placer has passed over the fixed macros, because it
# counts soft blockages as lost area and then refuses (MPL-0065).

set block [ord::get_db_block]

set channel_min 40.0
set channel_max 250.0
set mouth_depth 20.0

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Every gap narrower than channel_max between two macros that face each other
# is a channel. It must be at least channel_min wide, and its two ends get
# soft blockages, so that the placer leaves room for the wires that enter
# there.
set channels 0
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x > 0} {
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set y0 [expr {min([$a yMax], [$b yMax])}]
      set y1 [expr {max([$a yMin], [$b yMin])}]
      set gap [ord::dbu_to_microns [expr {$y1 - $y0}]]
      set depth [expr {min([ord::microns_to_dbu $mouth_depth], ($x1 - $x0) / 2)}]
      set mouths [list [list $x0 $y0 [expr {$x0 + $depth}] $y1] \
                       [list [expr {$x1 - $depth}] $y0 $x1 $y1]]
    } elseif {$overlap_y > 0} {
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      set x0 [expr {min([$a xMax], [$b xMax])}]
      set x1 [expr {max([$a xMin], [$b xMin])}]
      set gap [ord::dbu_to_microns [expr {$x1 - $x0}]]
      set depth [expr {min([ord::microns_to_dbu $mouth_depth], ($y1 - $y0) / 2)}]
      set mouths [list [list $x0 $y0 $x1 [expr {$y0 + $depth}]] \
                       [list $x0 [expr {$y1 - $depth}] $x1 $y1]]
    } else {
      continue
    }
    if {$gap > $channel_max} {
      continue
    }
    if {$gap < $channel_min} {
      utl::error FLW 924 "[$first getName] and [$second getName] are only $gap um apart"
    }
    foreach mouth $mouths {
      [odb::dbBlockage_create $block {*}$mouth] setSoft
    }
    incr channels
  }
}

puts "$channels channels between macros"
