# =================================================================
# port_hold.tcl  worst hold slack of each bank port group, one corner
# =================================================================
# Loads one corner of a routed bank (load_corner.tcl) and, for each port
# group of the design specification's bank port budget table, reports
# the worst hold slack of the paths from its inputs and to its outputs.
# The session fails where a group matches no port or where a port of a
# group has no constrained hold path, so that an empty figure never
# reads as a margin.

source $::env(FLOW_SCRIPTS)/load_corner.tcl

# Group name, then the port patterns of the group
set groups {
  {requests   {in_req0_* in_req1_* out_req_credit}}
  {responses  {out_rsp_* in_rsp_credit*}}
  {pull       {in_pull_* out_pull_credit}}
  {reply      {out_reply_* in_reply_credit in_reply_done_*}}
  {injection  {in_inject_* out_ecc_* out_ready rst bank_id*}}
}

set out [open $::env(PORT_HOLD_REPORT) w]
puts $out "# Written by flow/scripts/port_hold.tcl (make -C flow/dir_bank port-hold-CORNER)"
puts $out "# Worst hold slack (ps) of each bank port group at corner $::env(SESSION_CORNER)"
puts $out "# database $::env(CORNER_DB)"
puts $out "# group inputs input_slack outputs output_slack"
set failed 0
foreach group $groups {
  lassign $group name patterns
  set inputs {}
  set outputs {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if { [get_property $port direction] == "input" } {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
  }
  if { [llength $inputs] + [llength $outputs] == 0 } {
    utl::warn FLW 801 "Port group $name matches no port."
    set failed 1
    continue
  }
  set slacks {}
  foreach side {inputs outputs} {
    set ports [set $side]
    set worst ""
    foreach port $ports {
      if { $side == "inputs" } {
        set paths [find_timing_paths -from $port -path_delay min]
      } else {
        set paths [find_timing_paths -to $port -path_delay min]
      }
      if { [llength $paths] == 0 } {
        utl::warn FLW 802 "Port [get_full_name $port] of group $name has no hold path."
        set failed 1
        continue
      }
      set slack [expr { [get_property [lindex $paths 0] slack] * 1.0 }]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst == "" } {
      lappend slacks [llength $ports] -
    } else {
      lappend slacks [llength $ports] [format %.1f $worst]
    }
  }
  puts $out "$name [join $slacks { }]"
}
close $out
if { $failed } {
  utl::error FLW 803 "Hold report incomplete, see the warnings above."
}
utl::info FLW 804 "Wrote $::env(PORT_HOLD_REPORT)."
