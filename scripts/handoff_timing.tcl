# =============================================================================
# handoff_timing.tcl
# Liberty timing model of the chip, one corner
# =============================================================================

# Each corner has a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output.

if {[llength $::env(HANDOFF_LIBS)] == 0} {
  error "handoff: no Liberty files for corner $::env(HANDOFF_CORNER)"
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Functional constraints
# -----------------------------------------------------------------------------

# The board's drivers and loads belong to whoever uses the model, so the
# SDC's set_driving_cell and set_load are made to do nothing here.
rename set_driving_cell {}
rename set_load {}
proc set_driving_cell {args} {}
proc set_load {args} {}

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

set liberty $::env(HANDOFF_LIBERTY)
write_timing_model -library_name bologna_$::env(HANDOFF_CORNER) -cell_name bologna $liberty

# The model lists the supply ports of the bond pads as plain inputs without
# timing. They are taken out, since the supplies are pins of the LEF and
# the physical netlist and not timing pins.
set file [open $liberty]
set text [read $file]
close $file
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set pattern "\n *pin\\(\"[$bterm getName]\"\\) \{\[^\{\}\]*\}"
  if {[regsub $pattern $text "" text] != 1} {
    error "handoff: supply pin [$bterm getName] is not a plain pin of $liberty"
  }
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
