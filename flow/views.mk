# ==============================================================================
# views.mk   Hand-off views and the full sign-off run
# ==============================================================================

VIEWS_DIR    ?= build/views
VIEWS_ODB    ?= $(FINAL_ODB)
VIEWS_SDC    := constraints/capelin_uoc.views.sdc
SHIFT_SDC    := constraints/capelin_uoc.shift.sdc
VIEW_CORNERS := SS TT FF
SIGNOFF_DIR  := build/signoff

.PHONY: views signoff power-ss drop-maps drop-maps-check ir-scaled

# RELEASE=1 runs the sign-off command with its release bars (--release):
# nothing may be open. No fault of signoff/capelin_uoc.toml is marked
# release = true, so the release run plants the same faults as any other.
SIGNOFF_FLAGS := $(if $(RELEASE),--release)
POWER_SS      := signoff/capelin_uoc_power_ss.toml
IR_DIR        := $(SIGNOFF_DIR)/full/ir

# ------------------------------------------------------------------------------
# Abstract, netlists and parasitics
# ------------------------------------------------------------------------------

$(eval $(call stamp,views_layout,$(VIEWS_ODB) $(SCRIPTS)/views.tcl $(SCRIPTS)/via_res.tcl $(VIEWS),$(VIEWS_DIR)))

$(VIEWS_DIR)/capelin_uoc.spef: $(STAMP_DIR)/views_layout.sha256
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	IN_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	$(OPENROAD) $(SCRIPTS)/views.tcl > $(LOG_DIR)/views_layout.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_layout.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/capelin_uoc.lef $(VIEWS_DIR)/capelin_uoc.v $(VIEWS_DIR)/capelin_uoc_pg.v: \
  $(VIEWS_DIR)/capelin_uoc.spef ;

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# $(call view_model,CORNER)
define view_model
$(eval $(call stamp,views_$(1),$(VIEWS_DIR)/capelin_uoc.spef $(VIEWS_ODB) $(SCRIPTS)/views.tcl $(VIEWS_SDC),$(VIEWS_DIR)))
$(VIEWS_DIR)/capelin_uoc_$(1).lib: $(STAMP_DIR)/views_$(1).sha256
	CORNER=$(1) IN_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_SDC) \
	$(OPENROAD) $(SCRIPTS)/views.tcl > $(LOG_DIR)/views_$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_$(1).log; rm -f $$@; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

# ------------------------------------------------------------------------------
# Layout, constraints and bump plan
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/capelin_uoc.gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/capelin_uoc.func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/capelin_uoc.shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(eval $(call stamp,views_bumps,$(VIEWS_ODB) scripts/bump_plan.py,$(VIEWS_DIR)))

$(VIEWS_DIR)/bump_plan.csv: $(STAMP_DIR)/views_bumps.sha256
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	$(PYTHON) scripts/bump_plan.py $(VIEWS_ODB) --csv $@ > $(LOG_DIR)/views_bumps.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/views_bumps.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

VIEW_FILES := $(addprefix $(VIEWS_DIR)/capelin_uoc,.gds .lef .v _pg.v .spef .func.sdc .shift.sdc) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/capelin_uoc_$(corner).lib) \
              $(VIEWS_DIR)/bump_plan.csv

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Power at SS and drop maps (integration notes)
# ------------------------------------------------------------------------------

# The workload's power at SS, by the sign-off command's power check with the
# SS corner (--only power ends SIGNOFF PARTIAL, so the check's own line must
# say PASS). Needs the final database.
power-ss:
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(POWER_SS) --only power -j $(THREADS) --out $(SIGNOFF_DIR)/power_ss \
	  > $(SIGNOFF_DIR)/power_ss.log 2>&1 || { tail -20 $(SIGNOFF_DIR)/power_ss.log; exit 1; }
	@$(PYTHON) scripts/power_figures.py $(SIGNOFF_DIR)/power_ss/report.json

# Drop map of each rail from the node voltages of the last full sign-off run's
# ir check (make signoff draws them after the sign-off command). The committed
# maps in views/ are held equal to the drawn ones by make drop-maps-check, which
# fails on a changed or missing map until the new one is committed.
drop-maps:
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/drop_map.py $(IR_DIR)/VDD.voltage.csv --net VDD --volts 0.7 --png $(VIEWS_DIR)/drop_VDD.png
	$(PYTHON) scripts/drop_map.py $(IR_DIR)/VSS.voltage.csv --net VSS --volts 0.7 --png $(VIEWS_DIR)/drop_VSS.png

drop-maps-check: drop-maps
	cmp views/drop_VDD.png $(VIEWS_DIR)/drop_VDD.png
	cmp views/drop_VSS.png $(VIEWS_DIR)/drop_VSS.png

# ------------------------------------------------------------------------------
# Drop at 1.25 times the workload's power
# ------------------------------------------------------------------------------

# The requirements bound the static drop at 3% per rail at 1.25 times the
# peak workload's power; the specification's limit ir_drop_pct is that budget
# at the workload's power (3% / 1.25), which the sign-off ir check judges.
# These two runs solve the grid as built (final database, the bump pads' M9
# pins as the only sources, pdn_drop.tcl's resistances) with each instance's
# power from the sign-off power check: at 1.00, to be set beside the sign-off
# ir figures, and at 1.25, held to 1.25 times the limit. M8 and M9 take
# M7's sheet resistance (IR_M89_SOURCE=m7), the larger figure and the one
# that the sign-off ir check sets, so that the run at 1.00 reads the sign-off
# figures; IR_M89_SOURCE=rcx gives rcx_patterns.rules' (ir-1 and ir-2, about
# 5% lower). They need the sign-off command's full run, so make signoff runs
# them last, as make -j2 ir-scaled (side by side, 4 threads each).
IR_SCALES    := 1.00 1.25
IR_M89_SOURCE ?= m7
IR_POWER_TSV := $(SIGNOFF_DIR)/full/power/instances.tsv
IR_REPORT    := $(SIGNOFF_DIR)/full/report.json

# $(call ir_scaled,SCALE)
define ir_scaled
$(eval $(call stamp,ir_x$(1),$(FINAL_ODB) $(IR_POWER_TSV) $(IR_REPORT) $(SCRIPTS)/ir_scaled_power.tcl $(SCRIPTS)/pdn_drop.tcl signoff/capelin_uoc.limits.toml,$(1) $$(IR_M89_SOURCE)))

$(REPORT_DIR)/ir_x$(1).rpt: $(STAMP_DIR)/ir_x$(1).sha256
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	power_mw=$$$$($(PYTHON) -c "import json; print(json.load(open('$(IR_REPORT)'))['checks']['power']['figures']['power_mw']['value'])") && \
	IN_ODB=$(FINAL_ODB) INSTANCES_TSV=$(IR_POWER_TSV) POWER_SCALE=$(1) OUT_ODB=$(FLOW_DIR)/ir_x$(1).odb \
	POWER_MW=$$$$power_mw MACRO_ADD_MW="$$(MACRO_ADD_MW)" \
	$$(PDN_OPENROAD) $(SCRIPTS)/ir_scaled_power.tcl > $(LOG_DIR)/ir_x$(1)_power.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/ir_x$(1)_power.log; rm -f $$@; exit 1; }
	limit=$$$$($(PYTHON) -c "print(round($$(IR_LIMIT_PCT) * $(1), 4))") && \
	IN_ODB=$(FLOW_DIR)/ir_x$(1).odb REPORT=$$@ IR_LIMIT_PCT=$$$$limit PDN_M89_SOURCE=$$(IR_M89_SOURCE) \
	POWER_NOTE="$(1) x the sign-off power check's per-instance power ($(IR_POWER_TSV)); limit $$(IR_LIMIT_PCT) % x $(1)" \
	$$(PDN_OPENROAD) $(SCRIPTS)/pdn_drop.tcl > $(LOG_DIR)/ir_x$(1).log 2>&1 \
	  || { grep -v "PSM-0039" $(LOG_DIR)/ir_x$(1).log | tail -20; exit 1; }
endef
$(foreach scale,$(IR_SCALES),$(eval $(call ir_scaled,$(scale))))

# A rail over its limit writes the report and fails; the verdicts are read
# back so that a second call fails too.
ir-scaled: $(foreach scale,$(IR_SCALES),$(REPORT_DIR)/ir_x$(scale).rpt)
	@for report in $^; do echo "== $$report"; sed -n '/^Power /,$$p' $$report; done
	@for report in $^; do grep -q '^Verdict *PASS$$' $$report || { echo "ir-scaled: $$report does not pass"; exit 1; }; done

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

SIGNOFF_LOGS := $(SIGNOFF_DIR)/scripts

# Every step runs even after one has failed, so that one pass reports every
# miss. Each step is a recipe line of its own, so that make -n runs only the
# recursive views build, and that one with -n as well.
# $(call signoff_step,NAME,COMMAND)
signoff_step = mkdir -p $(SIGNOFF_LOGS); { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1 \
  && echo "signoff: $(1) PASS" \
  || { tail -5 $(SIGNOFF_LOGS)/$(1).log; echo "signoff: $(1) FAIL"; echo $(1) >> $(SIGNOFF_LOGS)/failed; }

signoff: final gds
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && touch $(SIGNOFF_LOGS)/failed
	@$(call signoff_step,scan_shift,$(PYTHON) scripts/scan_shift_sim.py --netlist $(FLOW_DIR)/6_final.v \
	  --chains $(REPORT_DIR)/scan_chains.txt --out $(SIGNOFF_LOGS)/scan)
	@$(call signoff_step,xcheck_reset,$(PYTHON) scripts/xcheck_reset.py --out $(SIGNOFF_LOGS)/xcheck)
	@$(call signoff_step,slvt_share,$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/6_final.v)
	@$(call signoff_step,bump_plan,$(PYTHON) scripts/bump_plan.py $(FINAL_ODB))
	@$(call signoff_step,floorplan,$(CHECK_FLOORPLAN) --placed $(FLOW_DIR)/3_3_scan_stitch.odb)
	@$(call signoff_step,spares,$(MAKE) --no-print-directory spare-report)
	@$(call signoff_step,scan_enable,$(MAKE) --no-print-directory scan-enable-report)
	@$(call signoff_step,views,$(MAKE) --no-print-directory views)
	@$(call signoff_step,command,signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_DIR)/full)
	@$(call signoff_step,drop_maps,$(MAKE) --no-print-directory drop-maps)
	@$(call signoff_step,power_ss,$(MAKE) --no-print-directory power-ss)
	@$(call signoff_step,ir_scaled,$(MAKE) --no-print-directory -j2 ir-scaled)

# SIGNOFF OPEN exits 0 as well, so only a last line of SIGNOFF PASS counts.
	@verdict="$$(tail -1 $(SIGNOFF_LOGS)/command.log)"; echo "signoff: $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) echo verdict >> $(SIGNOFF_LOGS)/failed ;; esac
	@if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: FAIL in" $$(cat $(SIGNOFF_LOGS)/failed); exit 1; fi
	@echo "signoff: every step passed"
