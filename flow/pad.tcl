# =============================================================================
# pad.tcl
# Pad ring: 67 pads, corners, fillers and bond pads
# =============================================================================

source [file join [file dirname [info script]] pad_order.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Supplies of the ring
# -----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# -----------------------------------------------------------------------------
# Pad rows
# -----------------------------------------------------------------------------

set pad_master    [$db findMaster sg13g2_IOPadIn]
set pad_width     [ord::dbu_to_microns [$pad_master getWidth]]
set pad_depth     [ord::dbu_to_microns [$pad_master getHeight]]
set corner_size   [ord::dbu_to_microns [[$db findMaster sg13g2_Corner] getHeight]]
set bond_size     [ord::dbu_to_microns [[$db findMaster $::env(IO_BONDPAD_NAME)] getHeight]]
set filler_gap    [ord::dbu_to_microns [[$db findMaster sg13g2_Filler200] getWidth]]
set io_offset     [expr {$bond_size + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

set die      [$block getDieArea]
set die_x1   [ord::dbu_to_microns [$die xMax]]
set die_y1   [ord::dbu_to_microns [$die yMax]]
set core     [$block getCoreArea]
set core_x0  [ord::dbu_to_microns [$core xMin]]

set row_start   [expr {$io_offset + $corner_size}]
set row_end(west)  [expr {$die_y1 - $row_start}]
set row_end(east)  [expr {$die_y1 - $row_start}]
set row_end(south) [expr {$die_x1 - $row_start}]
set row_end(north) [expr {$die_x1 - $row_start}]

# South signals start east of the lane buffer column and its channel, north
# signals at the middle of the die.
set sram_width  [ord::dbu_to_microns [[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getWidth]]
set channel_min 40.0
set split(south) [expr {$core_x0 + $channel_min + $sram_width}]
set split(north) [expr {$die_x1 / 2.0}]

# -----------------------------------------------------------------------------
# Pads by query
# -----------------------------------------------------------------------------

# Signal pads are found through the port on their pad pin, supply pads by
# master, preferring one whose name holds the side.
foreach {token master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss
                        IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  set supply($token) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend supply($token) [$inst getName]
    }
  }
  set supply($token) [lsort -dictionary $supply($token)]
}

proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 901 "port $port not found"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 902 "port $port has no pad"
}

set placed {}
foreach side {west south east north} {
  set groups $pad_order($side)
  set row IO_[string toupper $side]
  if {[llength $groups] == 1} {
    set spans [list [list $row_start $row_end($side)]]
  } else {
    # The second group moves west of its split where it would not fit
    set room [expr {$row_end($side) - [llength [lindex $groups 1]] * ($pad_width + $filler_gap)}]
    set start [expr {min($split($side), $room)}]
    set spans [list [list $row_start $start] [list $start $row_end($side)]]
  }

  foreach group $groups span $spans {
    lassign $span first last
    set pitch [expr {($last - $first) / [llength $group]}]
    if {$pitch < $pad_width + $filler_gap} {
      utl::error FLW 903 "$side pads do not fit between $first and $last um"
    }
    set index 0
    foreach token $group {
      if {[info exists supply($token)]} {
        set choice [lsearch -glob $supply($token) *$side*]
        if {$choice < 0} {
          set choice 0
        }
        set name [lindex $supply($token) $choice]
        if {$name == ""} {
          utl::error FLW 904 "no $token pad left for the $side side"
        }
        set supply($token) [lreplace $supply($token) $choice $choice]
      } else {
        set name [pad_of_port $block $token]
      }
      set edge [expr {$first + ($index + 0.5) * $pitch - $pad_width / 2.0}]
      place_pad -row $row -location [expr {round($edge)}] $name
      lappend placed $name
      incr index
    }
  }
}

# Every pad of the netlist must be on the ring
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $placed [$inst getName]] < 0
      && [string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    utl::error FLW 905 "pad [$inst getName] is not in the pad order"
  }
}

# -----------------------------------------------------------------------------
# Corners, fillers and bond pads
# -----------------------------------------------------------------------------

place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
             sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $placed \
  -offset [list 5.0 [expr {-$bond_size}]]

remove_io_rows
