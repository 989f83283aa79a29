# =================================================================
# Makefile  build, check and sign off the slice
# =================================================================

SHELL    := /bin/bash
ROOT     := $(CURDIR)
BUILD    := $(ROOT)/build
SIGNOFF  ?= signoff
JOBS     ?= 4
RELEASE  ?= 0

BANK_WORK := $(BUILD)/dir_bank
TOP_WORK  := $(BUILD)/lenok_dir
BANK_BASE := $(BANK_WORK)/results/asap7/dir_bank/base
BANK_FINAL := $(BANK_WORK)/results/asap7/dir_bank/eco
TOP_FINAL := $(TOP_WORK)/results/asap7/lenok_dir/eco

export TMPDIR := /tmp

.PHONY: help bench mutants coverage model cases xcheck formal formal-fault \
        bank-place bank-check bank bank-views early-bank scan-sim-bank scan-sim-top flat flat-bank layout-check ir-check \
        top-synth top-synth-ci top-place early-top views handoff-check \
        ci signoff clean

help:
	@echo "bench       signoff lock, design and bench checks of both levels"
	@echo "mutants     mutant check of the slice's bench"
	@echo "model       protocol models (rumur)"
	@echo "xcheck      four-state reset check in Icarus"
	@echo "formal      k-induction of the response credit loop"
	@echo "bank-place  bank partition through placement and repair"
	@echo "bank        bank partition to GDS and views"
	@echo "top-place   top level through placement"
	@echo "views       hand-off views of both levels in build/handoff"
	@echo "handoff-check  the top's hand-off set timed as an integrator reads it"
	@echo "ci          the landing checks"
	@echo "signoff     every level from a clean checkout to GDS, then sign-off (RELEASE=1: release runs)"

# =================================================================
# Function
# =================================================================

bench:
	$(SIGNOFF) run signoff/lenok_dir.toml --only lock,design,bench --out $(BUILD)/so_lenok_dir_bench
	$(SIGNOFF) run signoff/dir_bank.toml --only lock,design,bench --out $(BUILD)/so_dir_bank_bench

mutants:
	$(SIGNOFF) run signoff/lenok_dir.toml --only mutants -j $(JOBS) --out $(BUILD)/so_lenok_dir_mutants

coverage:
	$(SIGNOFF) run signoff/dir_bank.toml --only coverage -j $(JOBS) --out $(BUILD)/so_dir_bank_coverage
	$(SIGNOFF) run signoff/lenok_dir.toml --only coverage -j $(JOBS) --out $(BUILD)/so_lenok_dir_coverage

cases:
	python3 tests/cases/make_cases.py

xcheck:
	scripts/xcheck.sh

model:
	$(MAKE) -C murphi

# Credit loop of the banks' and the hub's response queues, by k-induction,
# and the same proof with a bank reset of its own, which must fail
formal:
	formal/response_queue/run.sh prove

formal-fault:
	formal/response_queue/run.sh --bank-reset-alone

# =================================================================
# Bank partition
# =================================================================

bank-place:
	$(MAKE) -C flow/dir_bank place WORK_HOME=$(BANK_WORK)

bank-check: bank-place
	openroad -no_splash -python -exit scripts/check_floorplan.py --odb $(BANK_BASE)/3_place.odb --config flow/dir_bank/config.mk

early-bank: bank-place
	$(SIGNOFF) run signoff/dir_bank.toml --early $(BANK_BASE)/3_place.odb --out $(BUILD)/so_dir_bank_early

bank:
	$(MAKE) -C flow/dir_bank final WORK_HOME=$(BANK_WORK)

bank-views: bank
	$(MAKE) -C flow/dir_bank views picture eco WORK_HOME=$(BANK_WORK)

# Scan shift through every chain of the routed bank
scan-sim-bank:
	scripts/scan_sim/run.sh --out $(BUILD)/scan_sim/bank bank $(BANK_FINAL)/6_final.v

# The bank's own timing in sta, as the flat run reads it
flat-bank:
	python3 scripts/flat_timing.py --design dir_bank --jobs 2 --out $(BUILD)/flat/bank

# =================================================================
# Top level
# =================================================================

top-synth:
	$(MAKE) -C flow/lenok_dir synth WORK_HOME=$(TOP_WORK)

top-place: bank-views
	$(MAKE) -C flow/lenok_dir place WORK_HOME=$(TOP_WORK)

# The landing checks synthesize the top with the bank as a black box, so
# that they need no bank views; the bank's paths are then not judged.
TOP_CI_WORK  := $(BUILD)/lenok_dir_ci
KIT_MACROS   := fakeram_256x64 fakeregfile_64x64
TOP_CI_FILES := $(ROOT)/rtl/lenok_pkg.sv $(wildcard $(ROOT)/rtl/lib/*.sv) \
                $(wildcard $(ROOT)/rtl/top/*.sv) $(wildcard $(ROOT)/rtl/bank/*.sv)

TOP_CI_NETLIST := $(TOP_CI_WORK)/results/asap7/lenok_dir/base/1_2_yosys.v

# Only the Yosys netlist is made. The bank's black box keeps its default
# IFT_DEPTH as an instance parameter, which OpenSTA cannot read, so the
# parameter is dropped from the copy that the early run reads.
top-synth-ci:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_CI_NETLIST) \
	  DESIGN_CONFIG=$(ROOT)/flow/lenok_dir/config.mk WORK_HOME=$(TOP_CI_WORK) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
	  SYNTH_BLACKBOXES=dir_bank BANK_LEF= BANK_SLOW_LIB= BANK_FAST_LIB= \
	  VERILOG_FILES="$(TOP_CI_FILES)" \
	  ADDITIONAL_LEFS="$(ROOT)/views/core_pll.lef $(KIT_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)" \
	  ADDITIONAL_LIBS="$(ROOT)/views/core_pll_ss.lib $(KIT_MACROS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib)"
	python3 -c "import re,sys; text=open(sys.argv[1]).read(); open(sys.argv[2],'w').write(re.sub(r'dir_bank #\(\s*\.IFT_DEPTH\([^)]*\)\s*\) ', 'dir_bank ', text))" \
	  $(TOP_CI_NETLIST) $(TOP_CI_WORK)/lenok_dir_synth.v

# Scan shift through every chain of the routed top and its banks
scan-sim-top:
	scripts/scan_sim/run.sh --out $(BUILD)/scan_sim/top top $(TOP_FINAL)/6_final.v $(BANK_FINAL)/6_final.v

# Layout targets that sign-off does not measure, on both routed levels
layout-check:
	status=0; \
	openroad -no_splash -python -exit scripts/check_layout.py --level bank --odb $(BANK_FINAL)/6_final.odb || status=1; \
	openroad -no_splash -python -exit scripts/check_layout.py --level top --odb $(TOP_FINAL)/6_final.odb || status=1; \
	exit $$status

# Drop at the PLL supply pins and the sum of both levels' drop per rail,
# with the bank's power and drop from its own sign-off run
PHYS_WORK := $(BUILD)/phys
IR_RUN     = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(PHYS_WORK)/ir_work NUM_CORES=2 run \
             RUN_SCRIPT=$(ROOT)/scripts/ir_pll.tcl SESSION_CORNER=TC IR_DIR=$(PHYS_WORK)/ir \
             IR_BANK_FIGURES=$(PHYS_WORK)/ir/dir_bank_figures.txt

ir-check:
	mkdir -p $(PHYS_WORK)/ir
	python3 scripts/bank_ir_figures.py $(BUILD)/signoff/dir_bank/report.json $(PHYS_WORK)/ir/dir_bank_figures.txt
	$(IR_RUN) DESIGN_CONFIG=$(ROOT)/flow/lenok_dir/config.mk RUN_LOG_NAME_STEM=ir_top IR_LEVEL=top \
	  CORNER_DB=$(TOP_FINAL)/6_final.odb CORNER_SDC=$(ROOT)/constraints/lenok_dir_func.sdc CORNER_SPEF=$(TOP_FINAL)/6_final.spef

# Both levels flat, every mode, SS and FF, with the clock and bank budget checks
flat:
	python3 scripts/flat_timing.py --jobs 2 --out $(BUILD)/flat/slice

early-top: top-synth-ci
	$(SIGNOFF) run signoff/lenok_dir.toml --early $(TOP_CI_WORK)/lenok_dir_synth.v --out $(BUILD)/so_lenok_dir_early

# =================================================================
# Hand-off views
# =================================================================
# Each level's set is written to build/handoff/LEVEL from its final
# routed database. The bank's abstract and Liberty come from its own
# views flow (make bank-views); SPEF is extracted once per corner, and
# each mode's SDC is written by the timer, so that it stands alone.

HANDOFF        := $(BUILD)/handoff
BANK_HANDOFF   := $(HANDOFF)/dir_bank
TOP_HANDOFF    := $(HANDOFF)/lenok_dir
BANK_VIEWS_ECO := $(BANK_WORK)/views_eco
HANDOFF_CORES  ?= 2

# Corners in the platform's naming
handoff_corner_ss := WC
handoff_corner_tt := TC
handoff_corner_ff := BC

# Sessions run in a work folder of their own, with their logs beside it
HANDOFF_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(HANDOFF_CORES) \
              LOG_DIR=$(HANDOFF)/logs run
BANK_RUN    = $(HANDOFF_RUN) DESIGN_CONFIG=$(ROOT)/flow/dir_bank/config.mk WORK_HOME=$(HANDOFF)/work/dir_bank
TOP_RUN     = $(HANDOFF_RUN) DESIGN_CONFIG=$(ROOT)/flow/lenok_dir/config.mk WORK_HOME=$(HANDOFF)/work/lenok_dir \
              BANK_VIEWS=$(BANK_HANDOFF)

BANK_SET := $(addprefix $(BANK_HANDOFF)/dir_bank,.gds .lef .v _ss.lib _tt.lib _ff.lib \
              _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)
TOP_SET  := $(addprefix $(TOP_HANDOFF)/lenok_dir,.gds .lef .v _ss.lib _tt.lib _ff.lib \
              _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc) \
            $(addprefix $(TOP_HANDOFF)/dir_bank,_ss.spef _tt.spef _ff.spef)

views: $(BANK_SET) $(TOP_SET)

# A hand-off SDC must not read a tool's file or a path of this machine.
# create_generated_clock keeps its -source option, so only a source
# command is refused.
SDC_LOCAL := (^|[[:space:];[{])source[[:space:]]|/opt|/work|/var|\$$::env
sdc_alone  = if grep -nE '$(SDC_LOCAL)' $(1); then echo "$(1) does not stand alone"; rm -f $(1); exit 1; fi

# Bank views of the views flow, which must be newer than the database
$(BANK_VIEWS_ECO)/%:
	@echo "Bank view $@ is missing. Build the bank to its views (make bank-views)."
	@exit 1

newer_than_bank = test $(1) -nt $(BANK_FINAL)/6_final.odb || { echo "$(1) is older than $(BANK_FINAL)/6_final.odb"; exit 1; }

$(BANK_HANDOFF)/dir_bank_%.lib: $(BANK_VIEWS_ECO)/dir_bank_%.lib $(BANK_FINAL)/6_final.odb
	$(call newer_than_bank,$<)
	mkdir -p $(@D)
	cp $< $@

$(BANK_HANDOFF)/dir_bank.lef: $(BANK_VIEWS_ECO)/dir_bank.lef $(BANK_FINAL)/6_final.odb
	$(call newer_than_bank,$<)
	python3 scripts/check_abstract.py --lef $< --pin-layer M5 --pin-edge south --supply-layer M6
	mkdir -p $(@D)
	cp $< $@

$(BANK_HANDOFF)/dir_bank.gds: $(BANK_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(BANK_HANDOFF)/dir_bank.v: $(BANK_FINAL)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(BANK_HANDOFF)/dir_bank_%.spef: $(BANK_FINAL)/6_final.odb $(ROOT)/flow/scripts/write_spef.tcl
	mkdir -p $(@D)
	$(BANK_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/write_spef.tcl RUN_LOG_NAME_STEM=spef_dir_bank_$* \
	  SESSION_CORNER=$(handoff_corner_$*) SPEF_DB=$< SPEF_FILE=$@

$(BANK_HANDOFF)/dir_bank_%.sdc: $(ROOT)/constraints/dir_bank_%.sdc $(BANK_FINAL)/6_final.odb \
                                $(BANK_HANDOFF)/dir_bank_ss.spef $(BANK_HANDOFF)/dir_bank_ff.spef \
                                $(ROOT)/flow/scripts/write_mode_sdc.tcl
	mkdir -p $(HANDOFF)/figures
	$(BANK_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_dir_bank_$* \
	  MODE_DB=$(BANK_FINAL)/6_final.odb MODE_SDC=$< MODE_SDC_FILE=$@ \
	  MODE_SPEFS="slow $(BANK_HANDOFF)/dir_bank_ss.spef fast $(BANK_HANDOFF)/dir_bank_ff.spef" \
	  MODE_FIGURES=$(HANDOFF)/figures/dir_bank_$*.txt
	$(call sdc_alone,$@)

# The top GDS holds the banks' layout, merged by the flow
$(TOP_HANDOFF)/lenok_dir.gds: $(TOP_FINAL)/6_final.gds $(BANK_HANDOFF)/dir_bank.gds $(TOP_HANDOFF)/lenok_dir.v
	mkdir -p $(@D)
	python3 scripts/check_slice_gds.py --gds $< --bank-gds $(BANK_HANDOFF)/dir_bank.gds \
	  --netlist $(TOP_HANDOFF)/lenok_dir.v
	cp $< $@

$(TOP_HANDOFF)/lenok_dir.v: $(TOP_FINAL)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/lenok_dir.lef: $(TOP_FINAL)/6_final.odb $(TOP_HANDOFF)/lenok_dir.v $(ROOT)/flow/scripts/write_abstract.tcl
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_lenok_dir \
	  ABSTRACT_DB=$< ABSTRACT_FILE=$@
	python3 scripts/check_slice_abstract.py --lef $@ --netlist $(TOP_HANDOFF)/lenok_dir.v || { rm -f $@; exit 1; }

$(TOP_HANDOFF)/lenok_dir_%.spef: $(TOP_FINAL)/6_final.odb $(ROOT)/flow/scripts/write_spef.tcl
	mkdir -p $(@D)
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/write_spef.tcl RUN_LOG_NAME_STEM=spef_lenok_dir_$* \
	  SESSION_CORNER=$(handoff_corner_$*) SPEF_DB=$< SPEF_FILE=$@

$(TOP_HANDOFF)/dir_bank_%.spef: $(BANK_HANDOFF)/dir_bank_%.spef
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/lenok_dir_%.sdc: $(ROOT)/constraints/lenok_dir_%.sdc $(TOP_FINAL)/6_final.odb \
                                $(TOP_HANDOFF)/lenok_dir_ss.spef $(TOP_HANDOFF)/lenok_dir_ff.spef \
                                $(BANK_HANDOFF)/dir_bank_ss.lib $(BANK_HANDOFF)/dir_bank_ff.lib \
                                $(BANK_HANDOFF)/dir_bank.lef $(ROOT)/flow/scripts/write_mode_sdc.tcl
	mkdir -p $(HANDOFF)/figures
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/write_mode_sdc.tcl RUN_LOG_NAME_STEM=sdc_lenok_dir_$* \
	  MODE_DB=$(TOP_FINAL)/6_final.odb MODE_SDC=$< MODE_SDC_FILE=$@ \
	  MODE_SPEFS="slow $(TOP_HANDOFF)/lenok_dir_ss.spef fast $(TOP_HANDOFF)/lenok_dir_ff.spef" \
	  MODE_FIGURES=$(HANDOFF)/figures/lenok_dir_$*.txt
	$(call sdc_alone,$@)

# The slice's Liberty from the hand-off SDC without the ports' driving
# cell (write_views.tcl), one corner in each session with only that
# corner's PLL and bank views
$(HANDOFF)/work/lenok_dir_views.sdc: $(TOP_HANDOFF)/lenok_dir_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_HANDOFF)/lenok_dir_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_HANDOFF)/lenok_dir_%.spef \
                                $(HANDOFF)/work/lenok_dir_views.sdc $(BANK_HANDOFF)/dir_bank_%.lib
	$(TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_lenok_dir_$* \
	  SESSION_CORNER=$(handoff_corner_$*) CORNER_DB=$< CORNER_SDC=$(HANDOFF)/work/lenok_dir_views.sdc \
	  CORNER_SPEF=$(TOP_HANDOFF)/lenok_dir_$*.spef \
	  ADDITIONAL_LIBS="$(ROOT)/views/core_pll_$*.lib $(BANK_HANDOFF)/dir_bank_$*.lib" \
	  VIEW_LIBRARY=lenok_dir_$* VIEW_FILE=$@

# The top's hand-off set timed at SS and FF, once with the final
# report's own SDC against that report, and once with the hand-off SDC
# of func mode against the figures of its writing session
HANDOFF_CHECK_SET ?= $(TOP_HANDOFF)
HANDOFF_CHECK_RUN  = $(TOP_RUN) RUN_SCRIPT=$(ROOT)/scripts/handoff_timing.tcl \
                     HANDOFF_SET=$(HANDOFF_CHECK_SET) HANDOFF_BANK_SET=$(BANK_HANDOFF)

handoff-check:
	status=0; \
	for pair in ss:WC ff:BC; do \
	  corner=$${pair%:*}; session=$${pair#*:}; \
	  $(HANDOFF_CHECK_RUN) RUN_LOG_NAME_STEM=handoff_final_$$corner SESSION_CORNER=$$session HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(TOP_FINAL)/6_final.sdc HANDOFF_STAGE=final \
	    HANDOFF_REFERENCE=$(TOP_WORK)/reports/asap7/lenok_dir/eco/corner_slack.rpt || status=1; \
	  $(HANDOFF_CHECK_RUN) RUN_LOG_NAME_STEM=handoff_func_$$corner SESSION_CORNER=$$session HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(HANDOFF_CHECK_SET)/lenok_dir_func.sdc HANDOFF_STAGE=lenok_dir_func \
	    HANDOFF_REFERENCE=$(HANDOFF)/figures/lenok_dir_func.txt || status=1; \
	done; \
	exit $$status

# =================================================================
# Landing checks and sign-off
# =================================================================

ci: bench xcheck formal mutants coverage bank-check early-bank early-top

signoff:
	RELEASE=$(RELEASE) scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/*
