# =================================================================
# config.mk  bank partition settings for OpenROAD-flow-scripts
# =================================================================

export PROJECT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/flow/scripts
export BANK_FLOW       = $(PROJECT_ROOT)/flow/dir_bank

export DESIGN_NAME     = dir_bank
export DESIGN_NICKNAME = dir_bank
export PLATFORM        = asap7
export NUM_CORES       = 8

# =================================================================
# Synthesis
# =================================================================

export VERILOG_FILES          ?= $(PROJECT_ROOT)/rtl/lenok_pkg.sv \
                                 $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
                                 $(wildcard $(PROJECT_ROOT)/rtl/bank/*.sv)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/dir_bank_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Map at the slow corner, with no adder cells and the speed script. LVT
# comes first, so flops and clock buffers are LVT and SLVT stays rare.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_ARGS             = -noabc -nofsm
export ABC_AREA               = 0
export ADDER_MAP_FILE         =

# The register arrays become flip-flops before synthesis, and no state
# register is recoded, so every flip-flop keeps its RTL name.
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep_registers.tcl

# The DONT_USE_CELLS list is given on make's command line, because the
# platform overwrites it. It holds DFFHQx4, which has no scan twin.

# =================================================================
# Macros and corners
# =================================================================

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =================================================================
# Floorplan
# =================================================================
# Outline from the first synthesis at IFT_DEPTH 16: 2,433 um2 of cells,
# plus 30% for scan, tree and repair and 370 um2 of SRAM hold buffers,
# gives 3,533 um2; with 72 um2 of taps and 3,979 um2 of macros that is
# 7,584 um2, or 54% of a 14,045 um2 core. The outline below keeps the
# planned 1.02 ratio on whole units, 282 columns of 0.432 um (eight
# sites) and 444 rows of 0.27 um, for a 14,087 um2 core (53.8%). The
# core is inset by 1.08 um on every side, which keeps the M5 straps
# clear of the pins on the south edge.

export DIE_AREA            = 0 0 121.824 119.88
export CORE_AREA           = 1.08 1.08 120.744 118.8

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/place_pins.tcl
export PIN_PLAN            = $(BANK_FLOW)/pins.tcl
export PIN_LAYER           = M5

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_ENABLE_PORT    = scan_en

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_macros.tcl
export MACRO_PLAN          = $(BANK_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_RULE_DISTANCE   = 30

export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export PDN_PIN_LAYER       = M6
export PDN_STRAP_M5        = 0.12 0.072 4.32 1.2
export PDN_STRAP_M6        = 0.288 0.096 4.32 1.2

# The merge files and directory SRAMs take their supply on M4 pins, and
# the core straps alone cross each pin only twice. Extra M5 straps over
# the macros cut the drop at their pins from 5.5 to 2.5 mV.
export PDN_MACRO_STRAP_M5  = 0.12 0.072 1.08 0.3
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/check_flow.tcl
export CHECK_SDC_FILES     = $(PROJECT_ROOT)/constraints/dir_bank_func.sdc \
                             $(PROJECT_ROOT)/constraints/dir_bank_shift.sdc

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# =================================================================
# Placement and repair
# =================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/check_flow.tcl

# Every pin is placed with the floorplan, so the flow skips its global
# placement without pins, and the chains are stitched after the full one.
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_IN_PORT           = scan_in
export SCAN_OUT_PORT          = scan_out
export SCAN_BUFFER_CELL       = BUFx2_ASAP7_75t_L

# Timing repair keeps margins for the changes from placement estimates
# to extracted wires: setup for routing detours, and hold for the 4 to
# 6 ps that flat timing loses against the block alone. A margin of 10 ps
# left only 3.1 ps of hold at FF after routing. Hold repair may
# add buffers up to HOLD_BUFFER_PERCENT of the instances, because every
# scan hop and every input port needs some.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 20
export HOLD_BUFFER_PERCENT    = 40
# Delay cells that hold repair after the tree may use, although the
# platform's DONT_USE_CELLS bars them (cts_finish.tcl). A scan hop needs
# a few ps, so the larger HB3 and HB4 are left out: with all four the
# repair took 4,308 HB4xp67 (440 um2), with HB1 and HB2 5,089 HB2xp67
# (371 um2), against 7,554 BUFx2 (551 um2) without them.
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*

# Slew is repaired 10% inside the Liberty limits, since extracted wires
# came out up to 1% over what the global route estimated.
export SLEW_MARGIN            = 10

# =================================================================
# Clock tree
# =================================================================
# The tree is built in SLVT buffers against M5 wire, with the macros'
# clock pins joined to the register tree afterwards. Repair after the
# tree runs in the hook, once the SDC is read again with the tree built.
# The macros' clock pins are aimed CTS_MACRO_ADVANCE before the mean
# register arrival. On routed bank-r2 their branches arrived 12 ps
# earlier and the registers 8 ps later than the placement estimates
# said, so the aim is moved CTS_MACRO_ROUTE_SHIFT later.

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_setup.tcl
export CTS_WIRE_LAYER         = M5
export CTS_DETACHED_MACROS    = fakeram_* fakeregfile_*
export CTS_MACRO_BUFFER       = BUFx12_ASAP7_75t_SL
export CTS_MACRO_ADVANCE      = 40
export CTS_MACRO_ROUTE_SHIFT  = 20
export CTS_MACRO_TRIALS       = 6
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export TIMING_SDC_FILE        = $(PROJECT_ROOT)/constraints/dir_bank_func.sdc

# =================================================================
# Routing and finishing
# =================================================================
# Signals route on MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, set with the
# floorplan. Slack is reported at every corner after global routing.
# The layers above M7 get resistance for the final report, and its slack
# is read again with the parasitics at every corner.

export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route_slack.tcl
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_setup.tcl
export FINAL_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_corners.tcl
