# =================================================================
# Makefile  slice top-level flow, layout picture and clock report
# =================================================================

PROJECT_ROOT := $(abspath $(CURDIR)/../..)
WORK_HOME    ?= $(PROJECT_ROOT)/build/lenok_dir
BANK_VIEWS   ?= $(PROJECT_ROOT)/build/dir_bank/views_eco
BANK_GDS     ?= $(PROJECT_ROOT)/build/dir_bank/results/asap7/dir_bank/eco/6_final.gds
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Relative paths count from the project root
rooted        = $(abspath $(if $(filter /%,$(1)),$(1),$(PROJECT_ROOT)/$(1)))
work_home    := $(call rooted,$(WORK_HOME))
bank_views   := $(call rooted,$(BANK_VIEWS))
bank_gds     := $(call rooted,$(BANK_GDS))
bank_files   := $(bank_views)/dir_bank.lef $(bank_views)/dir_bank_ss.lib $(bank_views)/dir_bank_ff.lib

ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/config.mk \
                WORK_HOME=$(work_home) \
                BANK_VIEWS=$(bank_views) \
                BANK_GDS=$(bank_gds) \
                DONT_USE_CELLS="$(DONT_USE)"

RESULTS      := $(work_home)/results/asap7/lenok_dir/base
REPORTS      := $(work_home)/reports/asap7/lenok_dir/base
LOGS         := $(work_home)/logs/asap7/lenok_dir/base
SCRIPTS      := $(PROJECT_ROOT)/flow/scripts
FUNC_SDC     := $(PROJECT_ROOT)/constraints/lenok_dir_func.sdc

.PHONY: synth floorplan place cts grt route eco final picture clock-report clean

# =================================================================
# Flow stages
# =================================================================

synth floorplan place cts grt: | $(bank_files)
	$(ORFS) $@

# Detailed routing runs on DETAIL_ROUTE_CORES threads, the stages before
# it on the configuration's NUM_CORES.
DETAIL_ROUTE_CORES ?= 14
# The route ECOs after the timing repair run on ECO_ROUTE_CORES threads,
# pinned, since a route's result depends on its thread count
ECO_ROUTE_CORES    ?= 6

route: grt
	$(ORFS) NUM_CORES=$(DETAIL_ROUTE_CORES) route

# =================================================================
# Route ECOs and finishing
# =================================================================
# The ECO variant reroutes the nets around any violation left, with all
# other wiring held, and then repairs any setup or hold miss of the
# extracted database, routing only the nets of new, moved or resized
# cells again. Its fill, final report and GDS (the banks' layout merged
# in) are the top's results. The base results are never written.

ECO_VARIANT      ?= eco
ECO_RESULTS      := $(work_home)/results/asap7/lenok_dir/$(ECO_VARIANT)
ECO_REPORTS      := $(work_home)/reports/asap7/lenok_dir/$(ECO_VARIANT)
ECO_LOGS         := $(work_home)/logs/asap7/lenok_dir/$(ECO_VARIANT)
ECO_ORFS         := $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_WINDOW_UM    ?= 1.0
ECO_SETUP_MARGIN ?= 5
# Hold is repaired to 2 ps. At 10 ps the repair on top-r11 touched 463
# endpoints and its route among held nets kept 3 violations; at 2 ps on
# top-r14 it took 146 hold buffers (196 cells new, moved or resized) and
# its route ended clean (top-r14e, thirteenth top run record)
ECO_HOLD_MARGIN  ?= 2
# 1 keeps the detailed route's violations and goes on to the timing ECO,
# fill and GDS, for a pass that may stay dirty
ECO_KEEP_VIOLATIONS ?= 0
# 0 leaves the extracted setup and hold misses unrepaired, as top-r11,
# top-r12, top-r14 and top-r15 were built. top-r14e's repair routed clean
# after its route ECO, but on top-r15 the repair (147 cells, 289 nets)
# left 48 router violations in the response hub's crowded corner at
# x 300 to 320 um, y 160 to 180 um, its route ECO ended with 302, and
# the final report gained nothing (setup -27.6 ps against -26.6 ps
# unrepaired, fourteenth top run record). top-r16e's delay cells beside
# the hub's endpoints did not route clean either (fifteenth record). On
# top-r17 the repair with smaller hold cells on the setup path first
# (eco_hold_cells.tcl, ECO_CLOCK_TCL in config.mk) and hold to 2 ps
# changed 32 cells and 64 nets, its route ECO ended with no violation,
# and setup and hold were met at both corners (top-r17e3, sixteenth top
# run record), so 1 is the default again.
ECO_TIMING_REPAIR ?= 1
# The timing ECO leaves the nets of its new, moved or resized cells
# unrouted (ECO_TIMING_ROUTE = 0), and the whole block is routed again
# after it (eco_reroute.tcl): routes of those nets with every other net
# held did not converge in the spine (top-r10 kept 33 shorts after 13
# iterations, top-r10b's second route ECO 178). ECO_TIMING_ROUTE = 1
# routes them in the timing ECO as before, stopped after
# ECO_TIMING_ROUTE_ITERATIONS when the pass may stay dirty; the route
# ECO after it then runs on that database instead.
ECO_TIMING_ROUTE            ?= 1
ECO_TIMING_KEEP_VIOLATIONS  ?= 1
ECO_TIMING_ROUTE_ITERATIONS ?= 3

eco: $(ECO_RESULTS)/5_route.odb

final: route
	$(MAKE) $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_3_eco_drc.odb: $(RESULTS)/5_route.odb $(SCRIPTS)/eco_drc.tcl $(SCRIPTS)/eco_procs.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_drc.tcl RUN_LOG_NAME_STEM=5_4_eco_drc \
	  ECO_SOURCE_DB=$< ECO_ROUTE_LOG=$(LOGS)/5_2_route.log ECO_DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	  ECO_WINDOW_UM=$(ECO_WINDOW_UM) ECO_KEEP_VIOLATIONS=$(ECO_KEEP_VIOLATIONS) ECO_DB=$@
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Extraction rewrites the wires, so the database is named and written
# first and the timing ECO reads it with the SPEF in a session of its own
$(ECO_RESULTS)/5_3_eco_named.odb: $(ECO_RESULTS)/5_3_eco_drc.odb $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/eco_procs.tcl | $(bank_files)
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_extract \
	  ECO_SOURCE_NAME=5_3_eco_drc.odb ECO_SDC_NAME=5_route.sdc \
	  ECO_NAMED_DB=$@ ECO_SPEF=$(ECO_RESULTS)/5_3_eco_timing_before.spef

$(ECO_RESULTS)/5_6_eco_timing.odb: $(ECO_RESULTS)/5_3_eco_named.odb $(SCRIPTS)/eco_timing.tcl $(SCRIPTS)/eco_procs.tcl | $(bank_files)
	$(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(SCRIPTS)/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_6_eco_timing ECO_SOURCE_NAME=5_3_eco_named.odb ECO_SDC_NAME=5_route.sdc \
	  ECO_SPEF=$(ECO_RESULTS)/5_3_eco_timing_before.spef \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_TIMING_REPAIR=$(ECO_TIMING_REPAIR) ECO_KEEP_VIOLATIONS=$(ECO_TIMING_KEEP_VIOLATIONS) \
	  ECO_TIMING_ROUTE=$(ECO_TIMING_ROUTE) DETAILED_ROUTE_END_ITERATION=$(ECO_TIMING_ROUTE_ITERATIONS) ECO_DB=$@

# The whole block routed again on the timing ECO's netlist and placement
$(ECO_RESULTS)/5_8_eco_reroute.odb: $(ECO_RESULTS)/5_6_eco_timing.odb $(SCRIPTS)/eco_reroute.tcl $(SCRIPTS)/eco_procs.tcl $(CURDIR)/route_trunk.tcl | $(bank_files)
	$(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(SCRIPTS)/eco_reroute.tcl \
	  RUN_LOG_NAME_STEM=5_8_eco_reroute ECO_SOURCE_DB=$< ECO_SDC=$(ECO_RESULTS)/5_route.sdc ECO_DB=$@

# The route ECO runs again on the routed database, around the
# violations that its route left (the reroute's, or the timing ECO's own
# with ECO_TIMING_ROUTE = 1); with none, the database is written
# unchanged. ECO_SECOND_KEEP_VIOLATIONS = 1 lets this pass stay dirty
# too.
ECO_SECOND_KEEP_VIOLATIONS ?= 0
# 1 writes the database with whatever violations the rounds leave, which
# then stand in the log (FLW-0932) and in sign-off's routing check
ECO_SECOND_KEEP_REMAINING  ?= 1
# Rounds of the second route ECO, each stopped after ECO_ROUND_ITERATIONS
# where that is set, and its window (eco_drc.tcl). After the reroute the
# window is the first route ECO's, which cleared top-r10's 3 violations
# of the flow's route. After a timing ECO's own route of top-r10b, a
# 1 um window took 3,762 nets around its 94 violations and a 0.3 um one
# 1,545, which read 178 violations after iteration 8; its second round
# stopped with DRT-0218 (see eco_procs.tcl).
ECO_ROUNDS           ?= 1
ifeq ($(ECO_TIMING_ROUTE),0)
ECO_ROUTED_DB        := $(ECO_RESULTS)/5_8_eco_reroute.odb
ECO_ROUTED_LOG       := $(ECO_LOGS)/5_8_eco_reroute.log
ECO_ROUTED_DRC       := $(ECO_REPORTS)/5_8_eco_reroute_drc.rpt
ECO_ROUND_ITERATIONS ?=
ECO_SECOND_WINDOW_UM ?= $(ECO_WINDOW_UM)
else
ECO_ROUTED_DB        := $(ECO_RESULTS)/5_6_eco_timing.odb
ECO_ROUTED_LOG       := $(ECO_LOGS)/5_6_eco_timing.log
ECO_ROUTED_DRC       := $(ECO_REPORTS)/5_3_eco_timing_drc.rpt
ECO_ROUND_ITERATIONS ?= 8
ECO_SECOND_WINDOW_UM ?= 0.3
endif
$(ECO_RESULTS)/5_9_eco_routed.odb: $(ECO_ROUTED_DB) $(RESULTS)/5_route.odb $(SCRIPTS)/eco_drc.tcl $(SCRIPTS)/eco_procs.tcl | $(bank_files)
	$(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) run RUN_SCRIPT=$(SCRIPTS)/eco_drc.tcl \
	  RUN_LOG_NAME_STEM=5_7_eco_drc ECO_DRC_STEM=5_7_eco_drc ECO_SOURCE_DB=$< \
	  ECO_ROUTE_LOG=$(ECO_ROUTED_LOG) ECO_DRC_REPORT=$(ECO_ROUTED_DRC) \
	  ECO_GUIDE_DB=$(RESULTS)/5_route.odb ECO_ROUNDS=$(ECO_ROUNDS) ECO_ROUND_ITERATIONS=$(ECO_ROUND_ITERATIONS) \
	  ECO_WINDOW_UM=$(ECO_SECOND_WINDOW_UM) ECO_KEEP_VIOLATIONS=$(ECO_SECOND_KEEP_VIOLATIONS) \
	  ECO_KEEP_REMAINING=$(ECO_SECOND_KEEP_REMAINING) ECO_DB=$@

# Timing ECO passes on the routed database's own wires (eco_passes.sh):
# top-r10c's timing ECO was computed on the flow's wires, which its
# reroute replaced, and the final report lost 34 ps of setup to it.
# ECO_PASSES = 0 takes the route ECO's database as it is.
# None of three routes of top-r10c's first pass converged (held nets
# with 8,164 freed: 41,569 violations after iteration 0; nothing held:
# DRT-1231 on a pin beside a changed cell; nothing held with 5,249
# freed: 22,116 at 60% of iteration 0), so no pass runs by default.
ECO_PASSES            ?= 0
ECO_PASS_HOLD         ?= 0
ECO_PASS_NEIGHBOUR_UM ?= 0
ECO_PASS_GAIN_PS      ?= 1.0
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_9_eco_routed.odb $(CURDIR)/eco_passes.sh $(SCRIPTS)/eco_timing.tcl \
                            $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/eco_drc.tcl $(SCRIPTS)/eco_procs.tcl | $(bank_files)
	FLOW_SCRIPTS=$(SCRIPTS) ECO_PASS_HOLD=$(ECO_PASS_HOLD) ECO_PASS_NEIGHBOUR_UM=$(ECO_PASS_NEIGHBOUR_UM) ECO_PASS_GAIN_PS=$(ECO_PASS_GAIN_PS) \
	  $(CURDIR)/eco_passes.sh $< $@ $(ECO_PASSES) -- $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb | $(bank_files)
	$(ECO_ORFS) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb | $(bank_gds)
	$(ECO_ORFS) do-gds

# Any other stage target of the flow, e.g. orfs-clean_place
orfs-%: | $(bank_files)
	$(ORFS) $*

# The bank views and GDS come from the bank flow (make bank-views at the
# project root). BANK_VIEWS can name a folder of stand-ins of the same
# names.
$(bank_files) $(bank_gds):
	@echo "Bank file $@ is missing. Build the bank to its views, or set BANK_VIEWS."
	@exit 1

# =================================================================
# Layout picture
# =================================================================

picture: $(work_home)/lenok_dir.png

$(work_home)/lenok_dir.png: $(ECO_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(PROJECT_ROOT)/flow/scripts/layout_picture.py \
	  -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@ -rd width=1200 \
	  -rd layers="M2 M3 M4 M5 M6 M7 Die"

# =================================================================
# Clock report
# =================================================================
# Core clock insertion and skew across both levels, at the slow and the
# fast corner, on a database after the tree (CLOCK_DB, with CLOCK_SPEF
# if extracted).

CLOCK_DB   ?= $(ECO_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(ECO_RESULTS)/6_final.spef
clock_macros_WC := $(PROJECT_ROOT)/views/core_pll_ss.lib $(bank_views)/dir_bank_ss.lib
clock_macros_BC := $(PROJECT_ROOT)/views/core_pll_ff.lib $(bank_views)/dir_bank_ff.lib

CLOCK_REPORTS ?= $(work_home)/reports/asap7/lenok_dir/$(ECO_VARIANT)

# Both corners run, and a miss at either fails the target
clock-report: | $(bank_files)
	mkdir -p $(CLOCK_REPORTS)
	status=0; $(foreach corner,WC BC,$(ORFS) run RUN_SCRIPT=$(CURDIR)/clock_report.tcl \
	  RUN_LOG_NAME_STEM=clock_report_$(corner) SESSION_CORNER=$(corner) \
	  CORNER_DB=$(CLOCK_DB) CORNER_SDC=$(FUNC_SDC) CORNER_SPEF=$(CLOCK_SPEF) \
	  CORNER_MACRO_LIBS="$(clock_macros_$(corner))" CLOCK_REPORT=$(CLOCK_REPORTS)/clock_$(corner).rpt \
	  CLOCK_INSERTION_LIMIT_PS=595 CLOCK_SKEW_LIMIT_PS=100 CLOCK_MAX_FANOUT=40 || status=1;) exit $$status

clean:
	$(ORFS) clean_all
	rm -f $(work_home)/lenok_dir.png
