# =================================================================
# eco_hold_cells.tcl  smaller hold cells on paths that miss setup
# =================================================================
# Run by the timing ECO ahead of its repair (ECO_CLOCK_TCL), on the
# extracted wires of every corner. Global routing's hold repair puts
# delay cells (HB1xp67 to HB4xp67) on paths whose setup it reads with
# margin at its estimate; on top-r17 one of them, an HB4xp67 of 122 ps at
# SS, stood last on the path from bank 7's out_rsp_valid into the
# response hub's port-1 output register, and that path missed setup by
# 6.6 ps once extracted. The resizer's setup repair may not use these
# cells, and its own changes there came out 5.5 ps worse once routed
# (trial top-r17e2). So each delay cell on a path that misses setup takes
# the smallest of the four sizes that keeps the hold slack of every
# endpoint after it at ECO_HOLD_MARGIN (or at its slack before, where
# that was lower), at every corner. The cell keeps its place; the ECO
# legalizes it and routes its nets again with the others it changed.

# The ECO sources this file at its top level, among its own variables
# (its record of every cell before the repair among them), so the work is
# done inside a procedure.
set hold_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Worst hold slack of the paths through a cell's output, every corner
proc fanout_hold { inst_name } {
  set path [lindex [find_timing_paths -through [get_pins $inst_name/Y] -path_delay min -sort_by_slack] 0]
  if { $path == "" } {
    utl::error FLW 980 "No hold path through $inst_name/Y."
  }
  return [expr { [get_property $path slack] * 1.0 }]
}

proc smaller_hold_cells { hold_sizes hold_margin } {
  # Delay cells on the worst path of every endpoint that misses setup
  set cells {}
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [catch { get_cells -of_objects $pin } inst] || $inst == "" } {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if { $master in $hold_sizes } {
        lappend cells [get_full_name $inst]
      }
    }
  }
  set cells [lsort -unique $cells]
  utl::info FLW 977 [format "%d setup misses at the extracted wires, %d delay cells on their worst paths." \
                       [llength $paths] [llength $cells]]

  set resized 0
  foreach name $cells {
    set inst [get_cells $name]
    set original [get_property [get_lib_cells -of_objects $inst] name]
    set before [fanout_hold $name]
    set floor [expr { min($before, $hold_margin) }]
    set chosen $original
    foreach size $hold_sizes {
      if { $size == $original } {
        break
      }
      replace_cell $inst [lindex [get_lib_cells */$size] 0]
      if { [fanout_hold $name] >= $floor } {
        set chosen $size
        break
      }
    }
    if { $chosen != $original } {
      incr resized
    } else {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
    }
    utl::info FLW 978 [format "%s: %s -> %s, hold after it %.1f ps (before %.1f ps)." \
                         $name $original $chosen [fanout_hold $name] $before]
  }
  utl::info FLW 979 [format "%d delay cells made smaller; worst slack: setup %.1f ps, hold %.1f ps." \
                       $resized [worst max] [worst min]]
}
smaller_hold_cells $hold_sizes $::env(ECO_HOLD_MARGIN)
