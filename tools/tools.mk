# ==============================================================================
# tools.mk
# Synthesis and layout tool commands for the Makefile
# ==============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(SYNTH_NETLIST): $(call stamps,$(RTL_SOURCES) tools/synth.tcl $(FUNC_SDC))
	@mkdir -p $(SYNTH_DIR)
	KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) \
	SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_INCLUDE_DIRS="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Each stage is one session of OpenROAD's commands. The stamps of the earlier
# stage's database start a stage again only if its contents changed.
PNR_ENV = KIT_DIR=$(KIT_DIR) DESIGN_TOP=$(TOP) PNR_DIR=$(PNR_DIR) \
          SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) PNR_THREADS=$(PNR_THREADS)

$(PNR_DIR)/1_floorplan.odb: $(call stamps,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC))
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(LAYPNR) -exit flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_place.odb: $(call stamps,$(PNR_DIR)/1_floorplan.odb $(PLACE_SCRIPTS) $(FUNC_SDC))
	$(PNR_ENV) $(LAYPNR) -exit flow/place.tcl 2>&1 | tee $(PNR_DIR)/2_place.log

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------
check-placed: $(PNR_DIR)/2_place.odb
	$(PNR_ENV) CHECK_DB=$(CHECK_DB) $(LAYPNR) -exit flow/check_placed.tcl 2>&1 | tee $(PNR_DIR)/check_placed.log

check-floorplan: $(PNR_DIR)/2_place.odb
	$(PNR_ENV) CHECK_DB=$(FLOORPLAN_DB) $(LAYPNR) -exit flow/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/check_floorplan.log
	$(PNR_ENV) CHECK_DB=$(CHECK_DB) $(LAYPNR) -exit flow/check_floorplan.tcl 2>&1 | tee -a $(PNR_DIR)/check_floorplan.log

.PHONY: check-placed check-floorplan
