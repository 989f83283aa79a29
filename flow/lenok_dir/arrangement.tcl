# =================================================================
# arrangement.tcl  bank rows, spine and west column of the slice
# =================================================================
# The outline, the pin plan and the macro plan all read these figures
# and the masters' sizes, so the die follows whatever bank view is
# loaded. Column c holds u_bank<c> in the north row and u_bank<7-c> in
# the south row. The flow sources hooks inside a procedure, so the
# figures are global.

set ::west_column   50.0
set ::bank_channel  12.0
# The spine height comes from the configuration (SPINE_HEIGHT)
set ::spine_height  $::env(SPINE_HEIGHT)
set ::south_margin  8.0
set ::north_margin  8.0
set ::east_margin   8.0
set ::core_inset_x  0.864
set ::core_inset_y  1.08
set ::macro_step_x  0.432
set ::macro_step_y  0.048
set ::row_height    0.27

proc step_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc step_up { value step } {
  return [expr { ceil($value / $step - 1e-6) * $step }]
}

# Size {width height} of a loaded master, in um
proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 770 "No $name master is loaded."
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] \
               [expr { [$master getHeight] / double($dbu) }]]
}

proc bank_outline { } {
  return [master_size dir_bank]
}

# Distance between the west edges of neighbouring bank columns, the
# largest on the macro grid that keeps each channel at or under the limit
proc bank_pitch { } {
  lassign [bank_outline] width height
  return [step_down [expr { $width + $::bank_channel }] $::macro_step_x]
}

# Lower-left corners {x y} of column c in the north and south rows
proc bank_origins { column } {
  lassign [bank_outline] width height
  set x       [expr { [step_up $::west_column $::macro_step_x] + $column * [bank_pitch] }]
  set south_y [step_up $::south_margin $::macro_step_y]
  set north_y [step_down [expr { $south_y + $height + $::spine_height }] $::macro_step_y]
  return [list [list $x $north_y] [list $x $south_y]]
}

# Die {width height}: west column, four columns and three channels, east
# margin; south margin, two rows around the spine, north margin. Width
# is kept to whole macro steps and height to whole rows.
proc die_size { } {
  lassign [bank_outline] width height
  lassign [bank_origins 3] north south
  set die_width  [step_up [expr { [lindex $north 0] + $width + $::east_margin }] $::macro_step_x]
  set die_height [step_up [expr { [lindex $north 1] + $height + $::north_margin }] $::row_height]
  return [list $die_width $die_height]
}

# Spine between the rows, {bottom top} in um
proc spine_span { } {
  lassign [bank_outline] width height
  lassign [bank_origins 0] north south
  return [list [expr { [lindex $south 1] + $height }] [lindex $north 1]]
}

# Lower-left corner {x y} of the PLL in the south-west corner
proc pll_origin { } {
  return [list [step_down $::south_margin $::macro_step_x] \
               [step_down $::south_margin $::macro_step_y]]
}
