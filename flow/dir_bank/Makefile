# =================================================================
# Makefile  bank partition flow, views and checks
# =================================================================

PROJECT_ROOT := $(abspath $(CURDIR)/../..)
WORK_HOME    ?= $(PROJECT_ROOT)/build/dir_bank
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/config.mk \
                WORK_HOME=$(WORK_HOME) \
                DONT_USE_CELLS="$(DONT_USE)"

SCRIPTS      := $(PROJECT_ROOT)/flow/scripts
CHECKS       := $(PROJECT_ROOT)/scripts
RESULTS      := $(WORK_HOME)/results/asap7/dir_bank/base
VIEWS        := $(WORK_HOME)/views
FUNC_SDC     := $(PROJECT_ROOT)/constraints/dir_bank_func.sdc
VIEW_SDC     := $(VIEWS)/dir_bank_views.sdc

# Sign-off corners in the platform's naming
corner_ss    := WC
corner_tt    := TC
corner_ff    := BC

.PHONY: synth floorplan place cts route final eco views cts-views picture \
        check check-scan check-clock check-abstract clean

# =================================================================
# Flow stages
# =================================================================

synth floorplan place cts route:
	$(ORFS) $@

# Fill, final report and GDS
final:
	$(ORFS) finish

# Any other stage target of the flow, e.g. orfs-clean_floorplan
orfs-%:
	$(ORFS) $*

# =================================================================
# Views for the top level
# =================================================================

views: $(VIEWS)/dir_bank.lef $(VIEWS)/dir_bank_ss.lib $(VIEWS)/dir_bank_tt.lib $(VIEWS)/dir_bank_ff.lib

# write_timing_model counts the ports' driving cell into every arc, so
# the views come from the functional SDC without it.
$(VIEW_SDC): $(FUNC_SDC)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

# One corner in each session
$(VIEWS)/dir_bank_%.lib: $(RESULTS)/6_final.odb $(VIEW_SDC)
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  SESSION_CORNER=$(corner_$*) CORNER_DB=$(RESULTS)/6_final.odb CORNER_SDC=$(VIEW_SDC) \
	  CORNER_SPEF=$(RESULTS)/6_final.spef VIEW_LIBRARY=dir_bank_$* VIEW_FILE=$@

$(VIEWS)/dir_bank.lef: $(RESULTS)/6_final.odb
	mkdir -p $(VIEWS)
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  ABSTRACT_DB=$< ABSTRACT_FILE=$@

# Stand-in views from the database after the clock tree, with placement
# estimates, for trial runs of the top while the bank is still routing
# (make -C flow/lenok_dir ... BANK_VIEWS=<work>/views_cts). The abstract
# obstructs M1 to M6 over the whole outline, as the routed one does.
CTS_VIEWS := $(WORK_HOME)/views_cts

cts-views: $(CTS_VIEWS)/dir_bank.lef $(CTS_VIEWS)/dir_bank_ss.lib $(CTS_VIEWS)/dir_bank_ff.lib

$(CTS_VIEWS)/dir_bank_views.sdc: $(FUNC_SDC)
	mkdir -p $(CTS_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(CTS_VIEWS)/dir_bank_%.lib: $(RESULTS)/4_cts.odb $(CTS_VIEWS)/dir_bank_views.sdc
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_cts_$* \
	  SESSION_CORNER=$(corner_$*) CORNER_DB=$(RESULTS)/4_cts.odb CORNER_SDC=$(CTS_VIEWS)/dir_bank_views.sdc \
	  CORNER_SPEF= VIEW_LIBRARY=dir_bank_$* VIEW_FILE=$@

$(CTS_VIEWS)/dir_bank.lef: $(RESULTS)/4_cts.odb
	mkdir -p $(CTS_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_cts \
	  ABSTRACT_DB=$< ABSTRACT_FILE=$@ ABSTRACT_LAYERS="M1 M2 M3 M4 M5 M6"

picture: $(WORK_HOME)/dir_bank.png

$(WORK_HOME)/dir_bank.png: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(SCRIPTS)/layout_picture.py -rd gds=$< \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$@ -rd width=800 \
	  -rd layers="M2 M3 M4 M5 M6 Die"

# =================================================================
# Checks
# =================================================================

check: place
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_place.odb \
	  --config $(CURDIR)/config.mk

# Chains of a placed or later database (SCAN_DB)
SCAN_DB ?= $(RESULTS)/3_place.odb
check-scan:
	openroad -python -exit $(CHECKS)/check_scan.py --odb $(SCAN_DB) \
	  --report $(WORK_HOME)/reports/asap7/dir_bank/base/scan_check.rpt

# Insertion at the slow corner and clock pin slew at the typical one,
# on a database after the tree (CLOCK_DB, with CLOCK_SPEF if extracted)
CLOCK_DB   ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
check-clock:
	$(ORFS) run RUN_SCRIPT=$(CHECKS)/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_ss \
	  SESSION_CORNER=WC CORNER_DB=$(CLOCK_DB) CORNER_SDC=$(FUNC_SDC) CORNER_SPEF=$(CLOCK_SPEF) \
	  CLOCK_INSERTION_LIMIT_PS=270 CLOCK_SLEW_LIMIT_PS=1000 CLOCK_MAX_FANOUT=40
	$(ORFS) run RUN_SCRIPT=$(CHECKS)/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tt \
	  SESSION_CORNER=TC CORNER_DB=$(CLOCK_DB) CORNER_SDC=$(FUNC_SDC) CORNER_SPEF=$(CLOCK_SPEF) \
	  CLOCK_INSERTION_LIMIT_PS=1000 CLOCK_SLEW_LIMIT_PS=60 CLOCK_MAX_FANOUT=40

check-abstract: $(VIEWS)/dir_bank.lef
	python3 $(CHECKS)/check_abstract.py --lef $< --pin-layer M5 --pin-edge south --supply-layer M6

clean:
	$(ORFS) clean_all
	rm -rf $(VIEWS) $(WORK_HOME)/dir_bank.png

# =================================================================
# Slew ECO on the routed bank
# =================================================================
# The ECO variant is built from the base results, which it never writes.
# Its script leaves 6_1_fill.odb, and the flow's own final report and
# GDS steps write the 6_final files from it.

ECO_VARIANT  := eco
ECO_SOURCE   := $(WORK_HOME)/results/asap7/dir_bank/base
ECO_RESULTS  := $(WORK_HOME)/results/asap7/dir_bank/$(ECO_VARIANT)
ECO_VIEWS    := $(WORK_HOME)/views_$(ECO_VARIANT)
ECO_ORFS     := $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
# The merge buffer's beat-select net that drives pins over the kit's
# 320 ps limit in the routed base: net2690 (BUFx10, 128 loads, up to
# 323 ps at FF only). Its name follows from the committed inputs; a rebuild
# that names it otherwise stops here with FLW-0791, or with FLW-0967 when
# the name now belongs to a net too small to split.
ECO_NETS     ?= net2690
# Groups of 32 loads left 11 SE pins at 328 ps at FF (so-bank-8)
ECO_FANOUT   ?= 16
ECO_BUFFER   ?= BUFx6f_ASAP7_75t_L
ECO_REROUTE  ?=

.PHONY: eco-views eco-check

eco: $(ECO_RESULTS)/6_final.gds eco-views

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SOURCE)/6_final.odb $(SCRIPTS)/eco_slew.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew \
	  ECO_SOURCE_DB=$(ECO_SOURCE)/6_final.odb ECO_NETS="$(ECO_NETS)" ECO_FANOUT=$(ECO_FANOUT) \
	  ECO_BUFFER=$(ECO_BUFFER) ECO_REROUTE="$(ECO_REROUTE)" ECO_DB=$@
	cp $(ECO_SOURCE)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# Views of the variant, one corner in each session
eco-views: $(ECO_VIEWS)/dir_bank.lef $(ECO_VIEWS)/dir_bank_ss.lib $(ECO_VIEWS)/dir_bank_tt.lib $(ECO_VIEWS)/dir_bank_ff.lib

$(ECO_VIEWS)/dir_bank_views.sdc: $(FUNC_SDC)
	mkdir -p $(ECO_VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(ECO_VIEWS)/dir_bank_%.lib: $(ECO_RESULTS)/6_final.odb $(ECO_VIEWS)/dir_bank_views.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_$* \
	  SESSION_CORNER=$(corner_$*) CORNER_DB=$(ECO_RESULTS)/6_final.odb \
	  CORNER_SDC=$(ECO_VIEWS)/dir_bank_views.sdc CORNER_SPEF=$(ECO_RESULTS)/6_final.spef \
	  VIEW_LIBRARY=dir_bank_$* VIEW_FILE=$@

$(ECO_VIEWS)/dir_bank.lef: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_VIEWS)
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract \
	  ABSTRACT_DB=$< ABSTRACT_FILE=$@

# Worst hold slack of each port group of the design specification's bank
# port budget table, at one corner a session, e.g. port-hold-ff
PORT_HOLD_DB   ?= $(ECO_RESULTS)/6_final.odb
PORT_HOLD_SPEF ?= $(ECO_RESULTS)/6_final.spef

port-hold-%:
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/port_hold.tcl RUN_LOG_NAME_STEM=port_hold_$* \
	  SESSION_CORNER=$(corner_$*) CORNER_DB=$(PORT_HOLD_DB) CORNER_SDC=$(FUNC_SDC) \
	  CORNER_SPEF=$(PORT_HOLD_SPEF) PORT_HOLD_REPORT=$(ECO_REPORTS)/port_hold_$*.txt

# Slew and slack of CHECK_DB at one corner a session, e.g. eco-check-ss.
# The session fails on any slew violation, on slack below CHECK_FLOOR_PS,
# or on slack more than CHECK_LOSS_PS below that of the base results.
CHECK_DB       ?= $(ECO_RESULTS)/6_final.odb
CHECK_SPEF     ?= $(ECO_RESULTS)/6_final.spef
CHECK_TAG      ?= $(ECO_VARIANT)
CHECK_FLOOR_PS ?= 0
CHECK_LOSS_PS  ?= 5
ECO_REPORTS    := $(WORK_HOME)/reports/asap7/dir_bank/$(ECO_VARIANT)

.PRECIOUS: $(ECO_REPORTS)/eco_check_base_%.txt

eco-check: eco-check-ss eco-check-tt eco-check-ff

eco-check-%: $(ECO_REPORTS)/eco_check_base_%.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_check.tcl RUN_LOG_NAME_STEM=eco_check_$(CHECK_TAG)_$* \
	  SESSION_CORNER=$(corner_$*) CORNER_DB=$(CHECK_DB) CORNER_SDC=$(FUNC_SDC) \
	  CORNER_SPEF=$(CHECK_SPEF) CHECK_SLACK_FLOOR_PS=$(CHECK_FLOOR_PS) \
	  CHECK_FIGURES=$(ECO_REPORTS)/eco_check_$(CHECK_TAG)_$*.txt \
	  CHECK_REFERENCE=$< CHECK_SLACK_LOSS_PS=$(CHECK_LOSS_PS)

# Figures of the base results. Their session fails on the slew misses
# that the ECO repairs, so only the missing figures stop make here.
$(ECO_REPORTS)/eco_check_base_%.txt: $(ECO_SOURCE)/6_final.odb
	mkdir -p $(ECO_REPORTS)
	rm -f $@
	-$(ECO_ORFS) run RUN_SCRIPT=$(SCRIPTS)/eco_check.tcl RUN_LOG_NAME_STEM=eco_check_base_$* \
	  SESSION_CORNER=$(corner_$*) CORNER_DB=$< CORNER_SDC=$(FUNC_SDC) \
	  CORNER_SPEF=$(ECO_SOURCE)/6_final.spef CHECK_SLACK_FLOOR_PS=$(CHECK_FLOOR_PS) \
	  CHECK_FIGURES=$@ CHECK_REFERENCE=
	test -s $@
