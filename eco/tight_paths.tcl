# =============================================================================
# tight_paths.tcl
# Flip-flops and nets of release 1.1's tight paths
# =============================================================================

# One mode and corner a session: TIGHT_DATABASE, TIGHT_LIBERTY, TIGHT_SPEF,
# TIGHT_SDC, TIGHT_MODE, TIGHT_CORNER, TIGHT_CHECK (max or min),
# TIGHT_LIMIT (ns) and TIGHT_OUTPUT from the environment

suppress_message STA 1212

foreach lib $::env(TIGHT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(TIGHT_DATABASE)

# The sign-off parasitics name hierarchy with a dot
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TIGHT_SPEF)] 1]
read_spef $::env(TIGHT_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(TIGHT_SDC)

# -----------------------------------------------------------------------------
# Pins under the limit
# -----------------------------------------------------------------------------

set check   $::env(TIGHT_CHECK)
set limit   $::env(TIGHT_LIMIT)
set label   "$::env(TIGHT_MODE) $::env(TIGHT_CORNER) [expr {$check eq "max" ? "setup" : "hold"}]"
set block   [ord::get_db_block]
set flops   [dict create]
set nets    [dict create]
set checked 0

foreach pin [get_pins -hierarchical *] {
  set slack [get_property $pin slack_$check]
  if {![string is double -strict $slack]} {
    continue
  }
  incr checked
  if {$slack >= $limit} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm == "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && (![dict exists $flops [$inst getName]] ||
                               $slack < [dict get $flops [$inst getName]])} {
    dict set flops [$inst getName] $slack
  }
  set net [$iterm getNet]
  if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} &&
      (![dict exists $nets [$net getName]] || $slack < [dict get $nets [$net getName]])} {
    dict set nets [$net getName] $slack
  }
}
if {$checked == 0} {
  error "tight: no pin has a slack in $label"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $::env(TIGHT_OUTPUT) w]
foreach {name slack} $flops {
  puts $out [format "flop  %-8.4f %-30s %s" $slack $label $name]
}
foreach {name slack} $nets {
  puts $out [format "net   %-8.4f %-30s %s" $slack $label $name]
}
close $out
puts "tight: $label: [dict size $flops] flip-flops and [dict size $nets] nets under $limit ns of $checked timed pins"
