# =================================================================
# handoff_timing.tcl  slice hand-off set timed as an integrator reads it
# =================================================================
# The kit's technology, cells and SRAMs come from the platform's
# settings, the PLL from views/ and the bank's abstract and Liberty from
# the bank's set (HANDOFF_BANK_SET). The slice is read only from its own
# set (HANDOFF_SET), its netlist and the SPEF of one corner, with
# HANDOFF_SDC, and every other view of that set must be present. No
# database of the flow is read. Worst setup and hold are compared with
# the line HANDOFF_STAGE of HANDOFF_REFERENCE at the same corner.

# The set holds the database's own netlist, parasitics and macro views,
# so the figures must agree to the resolution of the reference. The
# final report prints slack to 0.1 ps, which rounds by up to 0.05 ps.
set tolerance_ps 0.1

set corner  $::env(HANDOFF_CORNER)
set scene   [dict get {ss slow ff fast} $corner]
set slice   $::env(HANDOFF_SET)
set bank    $::env(HANDOFF_BANK_SET)

# =================================================================
# Hand-off set
# =================================================================

set views {}
foreach name {lenok_dir.gds lenok_dir.lef lenok_dir.v
              lenok_dir_ss.lib lenok_dir_tt.lib lenok_dir_ff.lib
              lenok_dir_ss.spef lenok_dir_tt.spef lenok_dir_ff.spef
              dir_bank_ss.spef dir_bank_tt.spef dir_bank_ff.spef
              lenok_dir_func.sdc lenok_dir_shift.sdc} {
  lappend views [file join $slice $name]
}
lappend views [file join $bank dir_bank.lef] [file join $bank dir_bank_$corner.lib] $::env(HANDOFF_SDC)
set missing {}
foreach view $views {
  if { ![file isfile $view] || [file size $view] == 0 } {
    lappend missing $view
  }
}
if { $missing != {} } {
  utl::error FLW 953 "Hand-off views missing or empty: $missing"
}

# =================================================================
# Libraries and netlist
# =================================================================

set platform $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  if { [string match $platform/* $lef] } {
    read_lef $lef
  }
}
foreach sram {fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$sram.lef
}
read_lef $::env(PROJECT_ROOT)/views/core_pll.lef
read_lef [file join $bank dir_bank.lef]

foreach library $::env($::env(SESSION_CORNER)_NLDM_LIB_FILES) {
  read_liberty $library
}
foreach sram {fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(PROJECT_ROOT)/views/core_pll_$corner.lib
read_liberty [file join $bank dir_bank_$corner.lib]

read_verilog [file join $slice lenok_dir.v]
link_design lenok_dir

# =================================================================
# Constraints and parasitics
# =================================================================

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef [file join $slice lenok_dir_$corner.spef]
report_parasitic_annotation

# =================================================================
# Comparison
# =================================================================

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The last line of the stage counts, as the report is appended to
set file [open $::env(HANDOFF_REFERENCE)]
set reference {}
foreach line [split [read $file] "\n"] {
  if { [lindex $line 0] == $::env(HANDOFF_STAGE) } {
    set reference $line
  }
}
close $file
if { ![regexp "$scene setup +(\\S+) (?:tns +\\S+ +)?hold +(\\S+)" $reference -> setup_reference hold_reference] } {
  utl::error FLW 954 "No $scene figures on a line $::env(HANDOFF_STAGE) of $::env(HANDOFF_REFERENCE)."
}

utl::info FLW 955 [format "Hand-off %s, %s: setup %.2f ps against %s, hold %.2f ps against %s (%s), tolerance %.1f ps." \
                     $corner [file tail $::env(HANDOFF_SDC)] $setup $setup_reference $hold $hold_reference \
                     $::env(HANDOFF_STAGE) $tolerance_ps]
set differences [list [expr { abs($setup - $setup_reference) }] [expr { abs($hold - $hold_reference) }]]
if { [tcl::mathfunc::max {*}$differences] > $tolerance_ps } {
  utl::error FLW 956 [format "Hand-off timing differs from the reference by %.2f ps (setup) and %.2f ps (hold)." {*}$differences]
}
utl::info FLW 957 "Hand-off timing at $corner agrees with the reference."
