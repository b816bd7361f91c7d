# ==============================================================================
# route.mk   Clock tree, routing, final views and GDS
# ==============================================================================

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

CTS_ODB      := $(FLOW_DIR)/4_2_cts_repair.odb
DECAP_ODB    := $(FLOW_DIR)/5_1_decap.odb
ROUTED_ODB   := $(FLOW_DIR)/5_2_detail_route.odb
ROUTED_SPEF  := $(FLOW_DIR)/5_2_detail_route.spef
ECO_ODB      := $(FLOW_DIR)/5_3_eco.odb
FINAL_ODB    := $(FLOW_DIR)/6_final.odb
FINAL_GDS    := $(FLOW_DIR)/6_final.gds

.PHONY: cts route eco final gds spare-report scan-enable-report

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# $(call route_stage,NAME,INPUT ODB,SCRIPT,EXTRA INPUTS)
define route_stage
$(eval $(call stamp,$(1),$(2) $(3) $(4)))
$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha256
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_ODB=$(2) OUT_ODB=$$@ FLOW_SDC=$(FLOW_SDC) REPORT_DIR=$(REPORT_DIR) \
	$(OPENROAD) $(3) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@! grep -H "WARNING STA-[0-9]*\] .* not found" $(LOG_DIR)/$(1).log || { rm -f $$@; exit 1; }
endef

$(eval $(call route_stage,4_1_cts,$(PLACED_ODB),$(SCRIPTS)/cts.tcl,$(VIEWS) $(FLOW_SDC)))
$(eval $(call route_stage,4_2_cts_repair,$(FLOW_DIR)/4_1_cts.odb,$(SCRIPTS)/cts_repair.tcl,$(FLOW_SDC) $(SCRIPTS)/clock_fixes.tcl))
$(eval $(call route_stage,5_1_global_route,$(CTS_ODB),$(SCRIPTS)/global_route.tcl,$(FLOW_SDC) $(SCRIPTS)/slew_fix.tcl))
$(eval $(call route_stage,5_2_detail_route,$(DECAP_ODB),$(SCRIPTS)/detail_route.tcl))
$(eval $(call route_stage,6_final,$(ECO_ODB),$(SCRIPTS)/final.tcl,$(FLOW_SDC) $(SCRIPTS)/via_res.tcl))

# Decap cells go into free sites beside the clock-tree leaves, the clock
# gates, the queue's crossbars and the macro pins after global routing and its
# repairs, and ahead of detailed routing, which routes around them.
$(eval $(call stamp,5_1_decap,$(FLOW_DIR)/5_1_global_route.odb $(SCRIPTS)/decap.py))
$(DECAP_ODB): $(STAMP_DIR)/5_1_decap.sha256
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_ODB=$(FLOW_DIR)/5_1_global_route.odb OUT_ODB=$@ DECAP_REPORT=$(REPORT_DIR)/decap.rpt \
	openroad -threads $(THREADS) -python -exit $(SCRIPTS)/decap.py > $(LOG_DIR)/5_1_decap.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/5_1_decap.log; exit 1; }

# The ECO edits the routed database in one session (eco.tcl) and routes the
# changed nets in sessions of their own (eco_route.sh), which start the
# route again where the router stops on a pin without access.
ECO_EDIT_ODB := $(FLOW_DIR)/5_3_eco_edit.odb
ECO_NETS     := $(REPORT_DIR)/eco_nets.txt
$(eval $(call stamp,5_3_eco,$(ROUTED_ODB) $(SCRIPTS)/eco.tcl $(FLOW_SDC) $(ROUTED_SPEF) \
  $(SCRIPTS)/slew_fix.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/eco_route.sh))
$(ECO_ODB): $(STAMP_DIR)/5_3_eco.sha256
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_ODB=$(ROUTED_ODB) OUT_ODB=$(ECO_EDIT_ODB) ECO_NETS=$(ECO_NETS) FLOW_SDC=$(FLOW_SDC) REPORT_DIR=$(REPORT_DIR) \
	$(OPENROAD) $(SCRIPTS)/eco.tcl > $(LOG_DIR)/5_3_eco.log 2>&1 || { tail -20 $(LOG_DIR)/5_3_eco.log; exit 1; }
	@! grep -H "WARNING STA-[0-9]*\] .* not found" $(LOG_DIR)/5_3_eco.log || exit 1
	OPENROAD="$(OPENROAD)" SCRIPTS=$(SCRIPTS) LOG_DIR=$(LOG_DIR) REPORT_DIR=$(REPORT_DIR) \
	bash $(SCRIPTS)/eco_route.sh $(ECO_EDIT_ODB) $(ECO_NETS) $@ > $(LOG_DIR)/5_3_eco_route.log 2>&1 \
	  || { cat $(LOG_DIR)/5_3_eco_route.log; rm -f $@; exit 1; }
	@cat $(LOG_DIR)/5_3_eco_route.log

# The ECO reads the routed database's own extraction, made in a session of
# its own because extraction drops the router's patches.
$(eval $(call stamp,5_2_extract,$(ROUTED_ODB) $(SCRIPTS)/extract.tcl $(SCRIPTS)/via_res.tcl))
$(ROUTED_SPEF): $(STAMP_DIR)/5_2_extract.sha256
	IN_ODB=$(ROUTED_ODB) OUT_SPEF=$@ $(OPENROAD) $(SCRIPTS)/extract.tcl > $(LOG_DIR)/5_2_extract.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/5_2_extract.log; exit 1; }

# ------------------------------------------------------------------------------
# Clock reports
# ------------------------------------------------------------------------------

# $(call clock_report,NAME,ODB,CORNER,EXTRA SETTINGS)
define clock_report
$(REPORT_DIR)/clock_$(1)_$(3).rpt: $(2) scripts/clock_report.tcl
	IN_ODB=$(2) CORNER=$(3) SDC=$(FUNC_SDC) REPORT=$$@ $(4) \
	$(OPENROAD) scripts/clock_report.tcl > $(LOG_DIR)/clock_$(1)_$(3).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/clock_$(1)_$(3).log; exit 1; }
endef

CLOCK_CORNERS := SS TT FF

$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report,cts,$(CTS_ODB),$(corner))))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report,final,$(FINAL_ODB),$(corner),SPEF=$(FLOW_DIR)/6_final.spef)))

# ------------------------------------------------------------------------------
# Spare cells and scan enable
# ------------------------------------------------------------------------------

# Spare groups, their share of the cell area and their reach from the control
# units, on the placed and on the final database.
SPARE_ODBS := $(PLACED_ODB) $(FINAL_ODB)

spare-report: $(SPARE_ODBS)
	@mkdir -p $(REPORT_DIR)
	$(foreach odb,$(SPARE_ODBS),openroad -python -exit scripts/spare_report.py $(odb) \
	  --report $(REPORT_DIR)/spares_$(basename $(notdir $(odb))).rpt &&) true

# Depth, insertion and slew of the scan-enable tree at the shift clock
# $(call scan_enable_report,CORNER)
define scan_enable_report
$(REPORT_DIR)/scan_enable_$(1).rpt: $(FINAL_ODB) scripts/scan_enable_report.tcl constraints/capelin_uoc.shift.sdc
	IN_ODB=$(FINAL_ODB) SPEF=$(FLOW_DIR)/6_final.spef CORNER=$(1) REPORT=$$@ \
	$(OPENROAD) scripts/scan_enable_report.tcl > $(LOG_DIR)/scan_enable_$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/scan_enable_$(1).log; exit 1; }
endef

$(foreach corner,SS FF,$(eval $(call scan_enable_report,$(corner))))

scan-enable-report: $(REPORT_DIR)/scan_enable_SS.rpt $(REPORT_DIR)/scan_enable_FF.rpt
	@cat $^

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

GDS_INPUTS := $(FINAL_ODB) $(SCRIPTS)/gds.py
$(eval $(call stamp,6_gds,$(GDS_INPUTS)))

# The kit ships no layout for its fakeram macros, so they stay empty cells.
$(FINAL_GDS): $(STAMP_DIR)/6_gds.sha256
	$(GDS_PYTHON) $(SCRIPTS)/gds.py \
	  --def $(FLOW_DIR)/6_final.def --top capelin_uoc \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	        $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram.*' \
	  --out $@ > $(LOG_DIR)/6_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

CTS_CLOCKS   := $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_cts_$(corner).rpt)
FINAL_CLOCKS := $(foreach corner,$(CLOCK_CORNERS),$(REPORT_DIR)/clock_final_$(corner).rpt)

cts: $(CTS_ODB) $(CTS_CLOCKS)
	@cat $(CTS_CLOCKS)

route: $(ROUTED_ODB)

eco: $(ECO_ODB)

final: $(FINAL_ODB) $(FINAL_CLOCKS)
	@cat $(REPORT_DIR)/final_summary.rpt $(FINAL_CLOCKS)

gds: $(FINAL_GDS)
