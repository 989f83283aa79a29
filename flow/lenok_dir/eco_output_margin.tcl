# =================================================================
# eco_output_margin.tcl  AHB and scan outputs' hold margin in the timing ECO
# =================================================================
# Global routing repairs the AHB and scan outputs' hold with
# GRT_AHB_HOLD_MARGIN in their minimum output delay (route_hold.tcl),
# for the gap between its estimate and the extracted wires, and the
# stage's SDC keeps that delay. On the extracted wires that gap is gone,
# and the timing ECO (ECO_SDC_EXTRA) holds these outputs to
# ECO_OUTPUT_HOLD_MARGIN_PS instead: on top-r14 sign-off read the AHB
# outputs' hold 6.4 ps worse than the flow's extraction. Every minimum
# output delay of the core clock on those ports in the stage's SDC is
# set again with that margin; a stage SDC with none stops the ECO.

set sdc_file $::env(RESULTS_DIR)/$::env(ECO_SDC_NAME)
set margin $::env(ECO_OUTPUT_HOLD_MARGIN_PS)
set stream [open $sdc_file]
set count 0
foreach line [split [read $stream] "\n"] {
  if { [regexp {^set_output_delay (-?[0-9.]+) (-clock \[get_clocks \{core_clk\}\] (.*)-min -add_delay .*(\[get_ports \{(ahb_|scan_out)[^\}]*\}\]))$} \
          $line -> value rest edges ports] } {
    # A second delay of the same clock would be added, not replace it
    eval "unset_output_delay -clock \[get_clocks core_clk\] $edges -min $ports"
    eval "set_output_delay [expr { -$margin }] $rest"
    incr count
  }
}
close $stream
if { $count == 0 } {
  utl::error FLW 975 "No minimum output delay of core_clk on the AHB or scan outputs in $sdc_file."
}
utl::info FLW 976 "$count minimum output delays of the AHB and scan outputs set to -$margin ps for the timing ECO."
