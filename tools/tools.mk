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

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------
# The proof takes about half a minute. The wall budget bounds a search that
# stalls, so that CI keeps to its 20 minutes, and a search that runs out of
# budget ends with no answer, which fails like a difference.
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_INPUTS  := $(EQUIV_DIR)/inputs
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 300

NETLIST_DB     ?= $(PNR_DIR)/2_place.odb
PLACED_NETLIST ?= $(EQUIV_DIR)/$(TOP)_place.v

EQUIV_LIBRARY_DIR := $(KIT_DIR)/lib/NLDM
EQUIV_MACROS      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
EQUIV_LIBERTY     := $(foreach flavour,LVT SLVT,$(addprefix $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_, \
                         AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
                         OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
                         SEQ_$(flavour)_SS_nldm_220123.lib)) \
                     $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                     $(foreach memory,$(EQUIV_MACROS),$(EQUIV_LIBRARY_DIR)/$(memory).lib)

.PHONY: equiv

equiv: $(EQUIV_DIR)/$(TOP).yaml $(EQUIV_INPUTS)/$(TOP)_ref.v $(EQUIV_INPUTS)/$(TOP)_place.v \
       $(EQUIV_INPUTS)/stages/hints.lec
	cd "$$(realpath $(EQUIV_DIR))" && $(EQCHECK) --config $(TOP).yaml 2>&1 | tee run.log

# Reference
# The SRAMs have no function in their Liberty views and are compared at their
# pins. The clock gates are library cells on both sides.
$(EQUIV_INPUTS)/$(TOP)_ref.v: $(call stamps,$(RTL_SOURCES) design.json)
	@mkdir -p $(@D)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --findings $@.findings -o $@ $(RTL_SOURCES) 2>&1 | tee $(EQUIV_DIR)/ref.log

# Placed netlist
$(EQUIV_DIR)/$(TOP)_place.v: $(NETLIST_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/write_netlist.tcl 2>&1 | tee $(EQUIV_DIR)/netlist.log

# The RTL ties scan_out to 0, and stitching drives it from the chains. The
# copy turns the port into a wire, so that the chains end there unread.
$(EQUIV_INPUTS)/$(TOP)_place.v: $(PLACED_NETLIST)
	@mkdir -p $(@D)
	sed -e '/^ *scan_out,$$/d' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' $< > $@
	grep -q '^ wire \[[0-9]*:0\] scan_out;' $@
	! grep -Eq '^ *(scan_out[,)]|output .*scan_out;)' $@

# Stages of the synthesis run that made the netlist
$(EQUIV_INPUTS)/stages/hints.lec: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_INPUTS)
	rm -rf $(EQUIV_INPUTS)/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages

# Job
# The job is written on every run, so that a new thread count or budget holds.
EQUIV_COMMA := ,
EQUIV_SPACE := $(subst x, ,x)

$(EQUIV_DIR)/$(TOP).yaml: tools/equiv.yaml FORCE
	@mkdir -p $(@D)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	    -e "s|@LIBERTY@|$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))|" \
	    $< > $@
