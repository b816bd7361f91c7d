# ==============================================================================
# pdn.mk   Static drop run on the floorplan's power grid
# ==============================================================================

SIGNOFF_LIMITS := signoff/capelin_uoc.limits.toml
PDN_PLACED     := $(FLOW_DIR)/pdn_drop_placed.odb
PDN_REPORT     := $(REPORT_DIR)/pdn_drop.rpt
PDN_OPENROAD   := openroad -threads 4 -no_init -exit

# The limit and the macro adders are read from the specification's limits.
# An unreadable file leaves them empty, which both scripts refuse.
IR_LIMIT_PCT ?= $(shell $(PYTHON) -c "import tomllib; \
  print(tomllib.load(open('$(SIGNOFF_LIMITS)', 'rb'))['limits']['ir_drop_pct'])")
# rcx (M8 and M9 from rcx_patterns.rules) or m7 (M7's sheet resistance on
# both, as the sign-off ir check sets them); see pdn_drop.tcl.
PDN_M89_SOURCE ?= rcx
MACRO_ADD_MW ?= $(shell $(PYTHON) -c "import tomllib; \
  table = tomllib.load(open('$(SIGNOFF_LIMITS)', 'rb'))['power']['macro_mw']; \
  print(' '.join(f'{name} {mw}' for name, mw in table.items()))")

.PHONY: pdn-drop

# ------------------------------------------------------------------------------
# Stand-in placement and instance power
# ------------------------------------------------------------------------------

# The floorplan database is hashed but is not a prerequisite, so this run
# never rebuilds it and can be pointed at a copy through FLOW_DIR.
PDN_POWER_INPUTS := $(SCRIPTS)/pdn_drop_power.tcl $(FUNC_SDC)

$(STAMP_DIR)/pdn_drop_power.sha256: FORCE $(PDN_POWER_INPUTS)
	@test -f $(FLOORPLAN_ODB) || { echo "pdn-drop: no $(FLOORPLAN_ODB), run make floorplan first"; exit 1; }
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(FLOORPLAN_ODB) $(PDN_POWER_INPUTS); echo '$(MACRO_ADD_MW)'; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(PDN_PLACED): $(STAMP_DIR)/pdn_drop_power.sha256
	@mkdir -p $(LOG_DIR)
	IN_ODB=$(FLOORPLAN_ODB) OUT_ODB=$@ FUNC_SDC=$(FUNC_SDC) MACRO_ADD_MW="$(MACRO_ADD_MW)" \
	$(PDN_OPENROAD) $(SCRIPTS)/pdn_drop_power.tcl > $(LOG_DIR)/pdn_drop_power.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/pdn_drop_power.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Drop analysis
# ------------------------------------------------------------------------------

$(eval $(call stamp,pdn_drop,$(PDN_PLACED) $(SCRIPTS)/pdn_drop.tcl,$(IR_LIMIT_PCT) $(PDN_M89_SOURCE)))

# A rail over the limit writes the report and then fails, so the target
# below reads the verdict back and fails again until the inputs change.
$(PDN_REPORT): $(STAMP_DIR)/pdn_drop.sha256
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_ODB=$(PDN_PLACED) REPORT=$@ IR_LIMIT_PCT="$(IR_LIMIT_PCT)" PDN_M89_SOURCE=$(PDN_M89_SOURCE) \
	$(PDN_OPENROAD) $(SCRIPTS)/pdn_drop.tcl > $(LOG_DIR)/pdn_drop.log 2>&1 \
	  || { grep -v "PSM-0039" $(LOG_DIR)/pdn_drop.log | tail -20; exit 1; }

pdn-drop: $(PDN_REPORT)
	@cat $<
	@grep -q '^Verdict *PASS$$' $<
