# =================================================================
# pdn.tcl  slice power grid, banks and PLL supply
# =================================================================
# Each PDN_STRAP_<layer> setting is "width spacing pitch offset" in um.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =================================================================
# Top grid
# =================================================================
# M5 and M6 feed the top's rows between the banks and stop at each
# macro, M7 also crosses the banks to reach their M6 supply pins, and M8
# and M9 span the die. M9 carries the supply pins.

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(PDN_STRAP_$layer) width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# Vias
# V6 and V8 arrays get a wider cut pitch, because pdngen's default
# spacing of those cuts is below the kit's rule.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =================================================================
# Banks
# =================================================================

# The top's straps stop PDN_BANK_HALO from each bank. At the rows' own
# halo of 1.08 um the M5 straps began above the spine's lowest VSS rail,
# which was then fed only from the channels (91.9 mV at x 352 um in
# top-r5's tree database); at 0.54 um they reach it (28.8 mV, at a
# bank's supply node).
#
# The banks' M7 straps belong to their own grid, so that all eight get
# the same straps at the same place: a pair on the bank's centre line
# and the rest on the top's M7 pitch from there (the top's own M7
# straps stop at the halo). The drop analysis draws a bank's current at
# the middle of each of its M6 supply stripes; with the top's straps on
# the die's pitch, the columns' centres lay 0.3 to 10.2 um from the
# nearest strap, and the banks' nodes read 12.6 to 28.0 mV.
define_pdn_grid -name banks -macro -cells dir_bank -voltage_domains CORE \
  -halo [lrepeat 4 $::env(PDN_BANK_HALO)]
lassign $::env(PDN_STRAP_M7) m7_width m7_spacing m7_pitch
set bank_width [[[ord::get_db] findMaster dir_bank] getWidth]
set bank_width [expr { $bank_width / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
set m7_centre [expr { $bank_width / 2 + $::env(PDN_BANK_HALO) - $m7_width - $m7_spacing / 2 }]
add_pdn_stripe -grid banks -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset [expr { fmod($m7_centre, $m7_pitch) }] -starts_with POWER
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

# =================================================================
# PLL
# =================================================================
# Its abstract leaves M6 open in three bands, 5.5 to 8.5 um, 13.5 to
# 16.5 um and 21.5 to 24.5 um above its south edge, and M7 open in a
# column over each of its four M5 supply pins. A pair of M6 straps in
# each band joins the two pins of each net, M7 straps in the columns run
# out over the keep-out, and the top's M8 straps take them from there.
# The middle band puts V5 vias at the middle of each 27 um stripe, where
# the drop analysis draws the PLL's current; with two bands the stripes
# alone put 3.3 ohm between that point and the vias (12.7 mV).

define_pdn_grid -name pll -macro -instances u_pll -voltage_domains CORE \
  -grid_over_boundary -halo [lrepeat 4 $::env(PLL_KEEPOUT)]
add_pdn_stripe -grid pll -layer M6 -width 0.544 -spacing 0.5 -pitch 8.0 \
  -offset 6.5 -starts_with POWER
add_pdn_stripe -grid pll -layer M7 -width 0.544 -spacing 2.432 -pitch 10.032 \
  -offset 6.012 -starts_with POWER -extend_to_boundary
add_pdn_connect -grid pll -layers {M5 M6}
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pll -layers {M7 M8}
