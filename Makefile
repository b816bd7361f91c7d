# ==============================================================================
# Makefile   Build, flow and check targets for capelin_uoc
# ==============================================================================

SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
THREADS   := 8

SYNTH_DIR   := build/synth
FLOW_DIR    ?= build/flow
STAMP_DIR   := $(FLOW_DIR)/stamps
LOG_DIR     := $(FLOW_DIR)/logs
REPORT_DIR  := $(FLOW_DIR)/reports
SYNTH_OUT   := $(SYNTH_DIR)/results/asap7/capelin_uoc/base

CONFIG      := flow/config.mk
FLOW_SDC    := constraints/capelin_uoc.flow.sdc
FUNC_SDC    := constraints/capelin_uoc.func.sdc
SIGNOFF     := signoff/capelin_uoc.toml
RTL         ?= $(sort $(wildcard rtl/*.sv))
SCRIPTS     := flow/scripts

FLOORPLAN_ODB ?= $(FLOW_DIR)/2_floorplan.odb
PLACED_ODB    := $(FLOW_DIR)/3_4_detail_place.odb
PLACE_DENSITY ?= 0.60

OPENROAD := openroad -threads $(THREADS) -no_init -exit
CHECK_FLOORPLAN := $(OPENROAD) -python scripts/check_floorplan.py \
  --floorplan $(FLOW_DIR)/3_1_scan_replace.odb --config $(CONFIG)

export FLOW_HOME

.PHONY: all synth floorplan place bench early model test lint formal routed-picture ci-flow checks clean-flow FORCE
all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
# $(call stamp,NAME,INPUT FILES,SETTINGS)
define stamp
$(STAMP_DIR)/$(1).sha256: FORCE $(filter-out FORCE,$(2))
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(SYNTH_DIR)) \
  VERILOG_FILES="$(abspath $(RTL))" NUM_CORES=$(THREADS)

$(eval $(call stamp,synth,$(RTL) $(CONFIG) $(FLOW_SDC),$(RTL)))

$(SYNTH_OUT)/1_synth.odb: $(STAMP_DIR)/synth.sha256
	@mkdir -p $(LOG_DIR)
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	cp $(SYNTH_OUT)/1_2_yosys.v $(SYNTH_DIR)/1_2_yosys.v
	@touch $@

$(SYNTH_OUT)/1_2_yosys.v: $(SYNTH_OUT)/1_synth.odb ;

synth: $(SYNTH_OUT)/1_synth.odb

# ------------------------------------------------------------------------------
# Floorplan, pins, macros and power grid
# ------------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(SYNTH_OUT)/1_2_yosys.v $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pdn.tcl
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	@mkdir -p $(LOG_DIR)
	NETLIST=$(SYNTH_OUT)/1_2_yosys.v FLOORPLAN_ODB=$@ \
	$(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/2_floorplan.log; exit 1; }

floorplan: $(FLOW_DIR)/2_floorplan.odb

# ------------------------------------------------------------------------------
# Placement stages
# ------------------------------------------------------------------------------

VIEWS := $(SCRIPTS)/read_views.tcl

# $(call stage,NAME,INPUT ODB,SCRIPT,EXTRA INPUTS)
define stage
$(eval $(call stamp,$(1),$(2) $(3) $(VIEWS) $(4),$(PLACE_DENSITY)))
$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha256
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_ODB=$(2) OUT_ODB=$$@ FLOW_SDC=$(FLOW_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	CHAIN_REPORT=$(REPORT_DIR)/scan_chains.txt \
	$(OPENROAD) $(3) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@! grep -H "WARNING STA-[0-9]*\] .* not found" $(LOG_DIR)/$(1).log || { rm -f $$@; exit 1; }
endef

$(eval $(call stage,3_1_scan_replace,$(FLOORPLAN_ODB),$(SCRIPTS)/scan_replace.tcl))
$(eval $(call stage,3_1_spares,$(FLOW_DIR)/3_1_scan_replace.odb,$(SCRIPTS)/spares.tcl))
$(eval $(call stage,3_2_global_place,$(FLOW_DIR)/3_1_spares.odb,$(SCRIPTS)/global_place.tcl,$(FLOW_SDC)))
$(eval $(call stage,3_3_scan_stitch,$(FLOW_DIR)/3_2_global_place.odb,$(SCRIPTS)/scan_stitch.tcl))
$(eval $(call stage,3_4_detail_place,$(FLOW_DIR)/3_3_scan_stitch.odb,$(SCRIPTS)/detail_place.tcl,$(FLOW_SDC) $(SCRIPTS)/gate_clones.tcl $(SCRIPTS)/compare_fence.tcl $(SCRIPTS)/scan_enable_tree.tcl))

$(eval $(call stamp,place_report,$(PLACED_ODB) $(SCRIPTS)/place_report.tcl $(VIEWS) $(FUNC_SDC)))

$(REPORT_DIR)/place_summary.rpt: $(STAMP_DIR)/place_report.sha256
	IN_ODB=$(PLACED_ODB) FUNC_SDC=$(FUNC_SDC) REPORT_DIR=$(REPORT_DIR) \
	$(OPENROAD) $(SCRIPTS)/place_report.tcl > $(LOG_DIR)/3_5_place_report.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/3_5_place_report.log; exit 1; }

place: $(REPORT_DIR)/place_summary.rpt
	@cat $(REPORT_DIR)/place_summary.rpt $(REPORT_DIR)/place_groups.rpt
	$(CHECK_FLOORPLAN) --placed $(PLACED_ODB) --legal
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/3_4_detail_place.v

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

checks: $(FLOW_DIR)/3_3_scan_stitch.odb
	$(CHECK_FLOORPLAN) --placed $(FLOW_DIR)/3_3_scan_stitch.odb
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/3_3_scan_stitch.v

ci-flow: checks
	signoff run $(SIGNOFF) -j $(THREADS) --early $(FLOW_DIR)/3_3_scan_stitch.odb

# ------------------------------------------------------------------------------
# Sign-off, models and tests
# ------------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF) --only design,bench

early: $(PLACED_ODB)
	signoff run $(SIGNOFF) --early $(PLACED_ODB)

model:
	bash model/murphi/run.sh

# Placement picture for runs/, coloured by unit
picture: $(PLACED_ODB)
	openroad -python -exit scripts/picture/dump_cells.py $(PLACED_ODB) $(REPORT_DIR)/cells.csv
	$(PYTHON_EXE) scripts/picture/draw_cells.py $(REPORT_DIR)/cells.csv runs/placement.png

# Routed picture for runs/ and the README: the final stage's picture
# (flow/scripts/final.tcl, 900 pixels, supply mesh and fill hidden) reduced
# to 700 pixels and 64 colours by ImageMagick, without its time stamps;
# run after make final (or make signoff).
routed-picture:
	test -s $(FLOW_DIR)/6_final.png
	convert $(FLOW_DIR)/6_final.png -resize 700x -colors 64 -strip PNG8:runs/routed.png

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall --top-module capelin_uoc scripts/lint.vlt \
	  scripts/xcheck/icg_model.v tb/macros/*.sv $(RTL_FILES)

test:
	$(PYTHON) -m pytest -q tests

# The negative task must fail, which sby reports as success, so both verdicts
# are read back from the task folders.
FORMAL_DIR := build/formal

formal:
	rm -rf $(FORMAL_DIR)/issue_accept_*
	@mkdir -p $(FORMAL_DIR)
	timeout 600 sby -f -j 2 --sequential --prefix $(FORMAL_DIR)/issue_accept formal/issue_accept.sby
	grep -q '^PASS' $(FORMAL_DIR)/issue_accept_proof/status
	grep -q '^FAIL' $(FORMAL_DIR)/issue_accept_negative/status
	grep -q 'failed assertion issue_accept.raise_during_accept at .* step' $(FORMAL_DIR)/issue_accept_negative/logfile.txt

clean-flow:
	rm -rf $(FLOW_DIR)/3_* $(STAMP_DIR)/3_* $(REPORT_DIR) $(LOG_DIR)/3_*

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

-include flow/route.mk
-include flow/views.mk
-include flow/pdn.mk
-include flow/eco_metal.mk
