# =================================================================
# config.mk  slice top-level settings for OpenROAD-flow-scripts
# =================================================================

export PROJECT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/flow/scripts
export TOP_FLOW        = $(PROJECT_ROOT)/flow/lenok_dir

export DESIGN_NAME     = lenok_dir
export DESIGN_NICKNAME = lenok_dir
export PLATFORM        = asap7
export NUM_CORES       = 6

# =================================================================
# Synthesis
# =================================================================
# The banks are hardened and enter as macros, so their RTL is left out.

export VERILOG_FILES          ?= $(PROJECT_ROOT)/rtl/lenok_pkg.sv \
                                 $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) \
                                 $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_ROOT)/constraints/lenok_dir_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_ARGS             = -noabc -nofsm
export ABC_AREA               = 0
export ADDER_MAP_FILE         =

# The register arrays become flip-flops before synthesis, and no state
# register is recoded, so every flip-flop keeps its RTL name.
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep_registers.tcl

# =================================================================
# Macros and corners
# =================================================================
# The bank views are those that the bank flow writes from its routed
# database after the slew ECO (the eco variant). BANK_VIEWS can name a
# folder of stand-ins of the same names.

export BANK_VIEWS     ?= $(PROJECT_ROOT)/build/dir_bank/views_eco
export BANK_LEF        = $(BANK_VIEWS)/dir_bank.lef
export BANK_SLOW_LIB   = $(BANK_VIEWS)/dir_bank_ss.lib
export BANK_FAST_LIB   = $(BANK_VIEWS)/dir_bank_ff.lib

export ADDITIONAL_LEFS = $(PROJECT_ROOT)/views/core_pll.lef $(BANK_LEF)
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/views/core_pll_ss.lib $(BANK_SLOW_LIB)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PROJECT_ROOT)/views/core_pll_ss.lib $(BANK_SLOW_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PROJECT_ROOT)/views/core_pll_ff.lib $(BANK_FAST_LIB)

# =================================================================
# Floorplan
# =================================================================
# The die and core are computed from the loaded bank and PLL masters
# before the floorplan is made (outline.tcl, with the figures in
# arrangement.tcl), so they follow the bank view.

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/outline.tcl

# Spine between the bank rows, in um. The design specification, section
# 6.2, counts 1,223 wires across the spine beside the hub, which took 80%
# of the usable M4 and M6 tracks of a 56 um spine; at 64 um they take
# 70%, and the die ratio stays within 10% of 2:1.
export SPINE_HEIGHT        ?= 64

# Every flop becomes a scan flop, except the reset synchronizers'
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_swap.tcl
export SCAN_ENABLE_PORT    = scan_en
export SCAN_EXEMPT         = *reset_sync.*

export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_macros.tcl
export MACRO_PLAN          = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PLL_KEEPOUT         = 8.0
export PDN_BANK_HALO       = 0.54

export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_RULE_DISTANCE   = 30

export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pll_blockage.tcl
export CHECK_SDC_FILES     = $(PROJECT_ROOT)/constraints/lenok_dir_func.sdc \
                             $(PROJECT_ROOT)/constraints/lenok_dir_shift.sdc

# Supply straps, "width spacing pitch offset" in um. M8 and M9 alternate
# VDD and VSS every 2.7 um, so every 16 um bump pad covers at least two
# straps of its own net wherever the bump array lands, and each PLL M7
# strap meets an M8 strap of its net within 2.7 um. M8 and M9 carry no
# signals. At a 10.8 um pitch (1.6 um straps, a seventh of each layer per
# net) the top's worst drop of 15.1 / 17.6 mV lay in them, between the
# bumps (seventh top run record, section 3); the 5.4 um pitch doubles
# their metal. 1.6 um keeps under the kit's 2 um width limit, and 1.1 um
# over its 1 um spacing for wide edges.
export PDN_STRAP_M5        = 0.12  0.072 5.4  0.3
export PDN_STRAP_M6        = 0.288 0.096 10.8 0.513
export PDN_STRAP_M7        = 0.544 0.16  21.6 2.0
export PDN_STRAP_M8        = 1.6   1.1   5.4  1.0
export PDN_STRAP_M9        = 1.6   1.1   5.4  1.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# =================================================================
# Placement and repair
# =================================================================

# At 0.60 the response hub packed the middle of the spine, where global
# routing kept its last overflow, so the top's cells are spread wider.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place_global.tcl
# After global placement the top's cells north and south of the spine
# move into a band of it, and each request hub slot's registers are drawn
# into a box beside their clock gate (place_spine.tcl)
export PLACE_SPINE_BAND_UM    ?= 12
export PLACE_SPINE_COMPACT_UM ?= 30
export PLACE_SPINE_COMPACT    ?= u_request_hub.u_lane?.g_slot*
export POST_DETAIL_PLACE_TCL  = $(TOP_FLOW)/place_repair.tcl

# Scan chains 8 to 10 take the core tree's flops and chain 11 the
# register tree's. Chains 0 to 7 run through the banks in the RTL.
export SCAN_IN_PORT           = scan_in
export SCAN_OUT_PORT          = scan_out
export SCAN_CORE_ROOT         = u_core_clock_mux?u_mux
export SCAN_CORE_CHAINS       = 8 9 10
export SCAN_REGISTER_ROOT     = u_fabric_clock_mux?u_mux
export SCAN_REGISTER_CHAINS   = 11
export SCAN_SNAKE_ROWS        = 4
export SCAN_TAIL_EXCLUDE      = *_sync.first_stage*
export SCAN_BUFFER_CELL       = BUFx2_ASAP7_75t_L

# Setup is repaired with margin for the change from placement estimates
# to extracted wires, as in the bank. Hold keeps 10 ps for flat timing,
# which reads hold a few ps worse than the levels alone, and may add
# buffers up to HOLD_BUFFER_PERCENT of the instances, since every scan
# hop and every port needs some.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10
export HOLD_BUFFER_PERCENT    = 40
# Delay cells that hold repair before global routing may use, although
# the platform's DONT_USE_CELLS bars them (route_setup.tcl)
export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
export SLEW_MARGIN            = 10

# =================================================================
# Clock tree
# =================================================================
# The core clock runs from the mux on a placed trunk of SLVT buffers,
# north beside the PLL to the spine and east along it, with an H-tree
# over the four bank columns. Each bank clock pin has its own trunk
# buffer, and the builder grows trees only below the register taps and
# on the gated and fabric nets, against M5 wire. The top registers are
# then delayed to the banks' pins plus the middle of the insertion
# inside the bank. Repair after the tree runs before global routing,
# once the SDC is read again with the tree built.

export PRE_CTS_TCL            = $(TOP_FLOW)/cts_trunk.tcl
export CTS_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_SEGMENT      = 130
# After global routing the trunk is bound to its wide layers and routed
# with double spacing on the signal layers and double width only on the
# wide layers (route_trunk.tcl)
export CTS_TRUNK_LAYERS       = M2 M3 M4 M5 M6 M7
export CTS_TRUNK_WIDE_LAYERS  = M6 M7
# The next width in the kit's width table of M6 and M7 after 0.032 um
export CTS_TRUNK_WIDE_WIDTH   = 0.16
export CTS_TAP_BUFFER         = BUFx12_ASAP7_75t_SL
# A leaf buffer further than this from its registers' centre gets a
# buffer beside them (cts_trunk_finish.tcl)
export CTS_LEAF_MAX_UM        = 30
export CTS_DELAY_BUFFER       = BUFx2_ASAP7_75t_SL
export CTS_DELAY_STEP_PS      = 20
# A clock gate whose registers arrive more than CTS_LATE_GATE_PS after
# the aim takes an early tap from the trunk (cts_trunk_finish.tcl), and
# no trunk node feeds more than CTS_EARLY_TAPS_PER_NODE of them: with the
# aim 20 ps earlier and the response hub's gates on column 1's one gated
# buffer, ten of those gates came out 47.6 to 59.1 ps late and all took
# their taps from core_trunk_east_3, whose load rose to 51 fF: its stage
# took 49.9 ps instead of about 25, the trunk's whole west half arrived
# that much later, and the tree stage ended at -168.3 ps of hold at SS
# (trial top-a1, sixteenth top run record).
export CTS_LATE_GATE_PS       = 40
export CTS_EARLY_TAPS_PER_NODE ?= 2
# Clock gates that take a gated trunk buffer of their own in each region
# (cts_trunk.tcl)
export CTS_GATED_SPLIT_PATTERNS ?= u_response_hub.*
# The top's registers are aimed this far from the banks' clock pins plus
# the middle of the bank view's insertion range (cts_trunk_finish.tcl):
# on top-r16 the top's registers arrived 29 ps after the midpoint of the
# early and late arrival at the banks' registers, which the bank budgets
# count from (sixteenth top run record)
export CTS_AIM_OFFSET_PS      ?= -10
export CTS_WIRE_LAYER         = M5
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# The builder's latency balancing stops with signal 11 (dbBTerm::getBBox)
# when a clock is defined on a macro's output pin, as core_clk is on
# u_pll/clk_out. With CTS_BALANCE = 1 the tree session defines core_clk
# on the mux output instead, and balancing counts the banks' insertion
# from their views. Otherwise it is turned off, and the tree does not
# count the insertion inside the banks.
# The trees' own nets get no non-default rule (-apply_ndr none): in top-r6
# the double-spaced root nets of the response hub's slot gates crowded one
# spot of the spine, and 81 of the 331 violations left by detailed routing
# named a tree net. The designed trunk keeps its own rule (cts_trunk.tcl).
export CTS_BALANCE           ?= 0
ifeq ($(CTS_BALANCE),1)
export CTS_CORE_ROOT_PIN      = u_core_clock_mux.u_mux/Y
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list "$(CTS_BUF_LIST)"
else
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none \
                                -buf_list "$(CTS_BUF_LIST)"
endif
export CTS_FORWARDED_PORTS    = core_clk_north core_clk_east
export CTS_FORWARD_BUFFER     = BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_trunk_finish.tcl
export TIMING_SDC_FILE        = $(PROJECT_ROOT)/constraints/lenok_dir_flow.sdc

# =================================================================
# Routing and finishing
# =================================================================
# Signals route on MIN_ROUTING_LAYER to MAX_ROUTING_LAYER, set with the
# floorplan, around the PLL's routing blockage. The layers above M7 get
# resistance for the final report, and its slack is read again with the
# parasitics at every corner.

export PRE_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/route_setup.tcl
export GLOBAL_ROUTE_BANKS_TCL = $(TOP_FLOW)/route_banks.tcl
export ROUTE_SLEW_MARGIN      = 25
# The flow's repair with global-routing parasitics keeps this margin of
# slew and load (route_setup.tcl sets it for the stage). At SLEW_MARGIN's
# 10% the routed top-r12 read 68 pins over the 0.32 ns limit at SS, on
# eight long buffered nets of the response hub (worst 0.367 ns), and the
# extracted sink slew of the hub's long spine nets ran up to 1.37 times
# the estimate (twelfth top run record, section 1).
export GRT_SLEW_MARGIN        ?= 30
# Capacity that global routing keeps back on each layer, which replaces
# the platform's 0.25 for the layers listed. With 0.25 on M4 to M6, the
# tree database of top-r15 needed 10 extra iterations to clear its
# overflow at the response hub, and nets in and beside the hub took long
# detours on M2 and M3: the pull bus net of bit 141 over 363 um for a
# box of 137 by 23 um, bank 1's response nets into the hub up to 353 um
# for 120 by 9 um, and the tree of one hub slot's gate. The stage ended
# at -121.3 ps of setup (the pull bus into the end banks), 415 hold
# endpoints behind that slot's late clock, and 1,224,627 um of wire.
# With 0.10 on M4, M5 and M6 (trial top-g3 on the same tree database)
# it took 3 extra iterations and 1,192,270 um, and ended at +20.1 ps
# setup and +0.9 ps hold at FF. M2 and M3, where the cells' pins are
# reached, keep the platform's figure.
export ROUTE_LAYER_ADJUSTMENTS ?= M4 0.10 M5 0.10 M6 0.10 M7 0.10
# The flow's repair with global-routing parasitics and its incremental
# routes run again: they stopped top-r2 with GRT-0116 in a crowded
# spine, and with M7 open over the banks the trial top-b1 took them
# from -13.6 ps setup and -20.7 ps hold (FF) to +21.7 and +7.1 ps.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/route_hold.tcl
# Delay cells of their own after global routing go only to endpoints
# that the flow's repair leaves under GRT_HOLD_MARGIN (route_hold.tcl).
# top-r10's trials of a wider margin there were stopped: at 15 ps the
# hook gave a delay cell to every endpoint that the repair had left
# between 10 and 15 ps (over a thousand); with the repair itself aimed at
# 20 ps, it stopped with RSZ-0064 at -154.0 ps (SS) and -190.9 ps (FF) on
# the first stage of a synchronizer into the core domain, which it had
# met at 10 ps.
export GRT_HOLD_MARGIN        = 5
# Endpoints that a bank's output drives straight get delay cells to this
# margin after that (route_hold.tcl): on top-r16 such paths read 17 ps or
# more worse in sign-off at FF than at this stage.
export GRT_BANK_HOLD_MARGIN   ?= 25
# The AHB and scan outputs' hold, repaired once more after that with this
# margin (route_hold.tcl). On top-r16, with 25 ps, this stage left them
# at +0.9 ps with the margin and sign-off read -11.2 ps at scan_out[11]
# in shift at FF: 37 ps between the estimate and the extracted wires.
export GRT_AHB_HOLD_MARGIN    ?= 40
export ROUTE_TRUNK_TCL        = $(TOP_FLOW)/route_trunk.tcl
# The tree's nets above the leaves take guides on the layers whose wire
# the tree was built and aimed with (route_trunk.tcl); nets shorter than
# ROUTE_CLOCK_TREE_MIN_UM (the delay chains') keep theirs
export ROUTE_CLOCK_TREE_LAYERS ?= M4 M5
export ROUTE_CLOCK_TREE_MIN_UM ?= 10
# The top registers' clock spread after global routing is counted
# against the clock report's insertion limit (route_hold.tcl)
export CLOCK_INSERTION_LIMIT_PS ?= 595

# Detailed routing of the top left 14 violations in the spine after its
# sixth and seventh iterations, and its stubborn-tile passes after them
# take about 20 minutes each. It stops after iteration 8, the first of
# those passes, and the route ECO clears what is left.
export DETAILED_ROUTE_END_ITERATION ?= 8

# The timing ECO takes out power vias that stand out of their straps on
# these layers (eco_procs.tcl): two rows of V7 at the north bank row's
# edge in top-r8 (V7.AUX.1 in sign-off's drc)
export ECO_POWER_VIA_LAYERS   = M7 M8 M9
# Nets that still carry the trunk's rule of the tree stage take its
# routing rule in the route ECO (eco_drc.tcl)
export ECO_NDR_REPLACE        = core_trunk core_trunk_wide
# The timing ECO can balance the core clock again on the extracted
# database before it repairs (eco_clock.tcl, with ECO_CLOCK_TCL set):
# banks whose clock pins arrive more than the tolerance before the latest
# get whole delay steps, and top leaves whose registers would be the
# earliest sink of both levels get delay. Flat timing of top-r10 put the
# banks' SRAM clock pins 11.7 ps after the bank view's
# min_clock_tree_path. It can also repair slew and capacitance on the
# extracted wires (ECO_REPAIR_DESIGN = 1) and repair hold with delay
# cells beside the endpoints (ECO_HOLD_AT_ENDPOINTS = 1). top-r10b, with
# all three, missed more than top-r10 without them (-33.0 ps setup, 178
# router violations), so the top runs its timing ECO as top-r10 did and
# routes the whole block again after it (eco_reroute.tcl); the three
# stay available.
# Before the repair, the delay cells on paths that miss setup take the
# smallest size that keeps hold after them (eco_hold_cells.tcl); the
# clock balance of eco_clock.tcl is not run
export ECO_CLOCK_TCL             ?= $(TOP_FLOW)/eco_hold_cells.tcl
export ECO_CLOCK_BANK_TOL_PS     = 10
export ECO_CLOCK_VIEW_OFFSET_PS  = 12
export ECO_CLOCK_LEAF_MARGIN_PS  = 2
export ECO_REPAIR_DESIGN         ?= 0
export ECO_SLEW_MARGIN           = 5
export ECO_HOLD_AT_ENDPOINTS     ?= 0
# With ECO_TIMING_REPAIR = 1 the AHB and scan outputs are held to this
# margin on the extracted wires, not to global routing's
# (eco_output_margin.tcl)
export ECO_SDC_EXTRA             ?= $(TOP_FLOW)/eco_output_margin.tcl
export ECO_OUTPUT_HOLD_MARGIN_PS ?= 10
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/final_setup.tcl
export FINAL_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3
export POST_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_corners.tcl

# The banks' layout comes from their own GDS. The PLL is a black box
# with no layout, and the SRAM cells inside the bank GDS are empty.
export BANK_GDS               ?= $(PROJECT_ROOT)/build/dir_bank/results/asap7/dir_bank/eco/6_final.gds
export ADDITIONAL_GDS          = $(BANK_GDS)
export GDS_ALLOW_EMPTY         = fake.*|core_pll
