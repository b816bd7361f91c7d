# ==============================================================================
# eco_metal.mk   Metal-only ECO stage on the release database
# ==============================================================================

# ECO_METAL_BASE holds the release's 6_final.odb and 6_final.spef. The stage
# writes its own final database, views and GDS into ECO_METAL_DIR.
ECO_METAL_BASE    ?= $(FLOW_DIR)
ECO_METAL_DIR     ?= build/eco_metal
ECO_METAL_THREADS ?= 4

ECO_METAL_ODB     := $(ECO_METAL_DIR)/6_final.odb
ECO_METAL_GDS     := $(ECO_METAL_DIR)/6_final.gds
ECO_METAL_LOGS    := $(ECO_METAL_DIR)/logs
ECO_METAL_REPORTS := $(ECO_METAL_DIR)/reports
ECO_METAL_STAMP   := $(ECO_METAL_DIR)/stamps/eco_metal.sha256
ECO_METAL_INPUTS  := $(ECO_METAL_BASE)/6_final.odb $(ECO_METAL_BASE)/6_final.spef \
                     $(SCRIPTS)/eco_metal.tcl $(SCRIPTS)/via_res.tcl $(FLOW_SDC)

.PHONY: eco-metal

# The final stage writes its parasitics beside the database.
$(FLOW_DIR)/6_final.spef: $(FINAL_ODB) ;

# ------------------------------------------------------------------------------
# Edit, route and extraction
# ------------------------------------------------------------------------------

$(ECO_METAL_STAMP): FORCE $(ECO_METAL_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(ECO_METAL_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

# A stop of the router fails the stage, and the pin that it names is printed.
$(ECO_METAL_ODB): $(ECO_METAL_STAMP)
	@mkdir -p $(ECO_METAL_LOGS) $(ECO_METAL_REPORTS)
	@rm -f $@
	@start=$$(date +%s); \
	IN_ODB=$(ECO_METAL_BASE)/6_final.odb IN_SPEF=$(ECO_METAL_BASE)/6_final.spef OUT_ODB=$@ \
	FLOW_SDC=$(FLOW_SDC) REPORT_DIR=$(ECO_METAL_REPORTS) ROUTE_THREADS=$(ECO_METAL_THREADS) \
	openroad -threads $(ECO_METAL_THREADS) -no_init -exit $(SCRIPTS)/eco_metal.tcl \
	  > $(ECO_METAL_LOGS)/eco_metal.log 2>&1; status=$$?; \
	echo "edit, route and extraction  $$(( $$(date +%s) - start )) s" > $(ECO_METAL_REPORTS)/time_route.txt; \
	if [ $$status -ne 0 ]; then \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(ECO_METAL_LOGS)/eco_metal.log | head -1); \
	  tail -20 $(ECO_METAL_LOGS)/eco_metal.log; \
	  if [ -n "$$pin" ]; then echo "eco-metal: the router stopped on $$pin (DRT-1231)"; fi; \
	  rm -f $@; exit 1; \
	fi
	@! grep -H "WARNING STA-[0-9]*\] .* not found" $(ECO_METAL_LOGS)/eco_metal.log || { rm -f $@; exit 1; }
	@grep -h "^eco_metal:" $(ECO_METAL_LOGS)/eco_metal.log | grep -v "waiting for the router"

$(ECO_METAL_DIR)/6_final.def $(ECO_METAL_DIR)/6_final.v $(ECO_METAL_DIR)/6_final.spef: $(ECO_METAL_ODB) ;

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

ECO_METAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ECO_METAL_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout for its fakeram macros, so they stay empty cells.
$(ECO_METAL_GDS): $(ECO_METAL_DIR)/6_final.def $(SCRIPTS)/gds.py
	@start=$$(date +%s); \
	$(GDS_PYTHON) $(SCRIPTS)/gds.py \
	  --def $(ECO_METAL_DIR)/6_final.def --top capelin_uoc \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(ECO_METAL_LEFS) --gds $(ECO_METAL_CELL_GDS) \
	  --allow-empty 'fakeram.*' \
	  --out $@ > $(ECO_METAL_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_METAL_LOGS)/gds.log; rm -f $@; exit 1; }; \
	echo "GDS                         $$(( $$(date +%s) - start )) s" > $(ECO_METAL_REPORTS)/time_gds.txt

# ------------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------------

eco-metal: $(ECO_METAL_ODB) $(ECO_METAL_GDS)
	@cat $(ECO_METAL_REPORTS)/eco_metal_timing.rpt $(ECO_METAL_REPORTS)/time_route.txt \
	  $(ECO_METAL_REPORTS)/time_gds.txt
