# ==============================================================================
# Makefile
# Build flow of the electra_wce macro
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP      := electra_wce
BUILD    ?= build
KIT_DIR  ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PNR_DIR       := $(BUILD)/pnr
CHECK_DB      ?= $(PNR_DIR)/2_place.odb
FLOORPLAN_DB  ?= $(PNR_DIR)/1_floorplan.odb
STAMP_DIR     := $(BUILD)/stamps

SIGNOFF_CONFIG := signoff/$(TOP).toml

FUNC_SDC  := constraints/electra_wce_func.sdc
SHIFT_SDC := constraints/electra_wce_shift.sdc

FLOORPLAN_SCRIPTS := flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS       := flow/scenes.tcl flow/cts.tcl flow/scan_reorder.tcl
GLOBAL_SCRIPTS    := flow/scenes.tcl flow/global_route.tcl
ROUTE_SCRIPTS     := flow/scenes.tcl flow/route.tcl
FINAL_SCRIPTS     := flow/scenes.tcl flow/finish.tcl

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The design description names the RTL. The SRAM models stand in for macros
# that synthesis takes from their Liberty views.
ifneq ($(wildcard design.json),)
RTL_SOURCES  ?= $(filter-out macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_SOURCES  ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
RTL_INCLUDES ?=
endif

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when its file's contents change, so a stage
# starts again only after a real change in one of its inputs.
stamps = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Clamp ECO folders and files, which the tool rules also name
ECO_DIR           := $(BUILD)/eco
ECO_SRC           := $(ECO_DIR)/src
ECO_PATCH         := eco/clamp.patch
ECO_COPIED        := rtl tb tests model design.json
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_DELTA_DIR     := $(ECO_DIR)/delta
ECO_DELTA_NETLIST := $(ECO_DELTA_DIR)/wce_clamp_delta.v
ECO_DELTA_SOURCES := eco/clamp_delta.sv
ECO_MODULES        = $(addprefix $(ECO_SRC)/rtl/,wce_pkg.sv wce_clamp_threshold.sv wce_output_clamp.sv)
ECO_CHANGE        := eco/clamp_change.tcl
ECO_PNR_DIR       := $(ECO_DIR)/pnr
ECO_EQUIV_DIR     ?= $(ECO_DIR)/equiv
ECO_NETLIST_DB    ?= $(PNR_DIR)/2_place.odb
ECO_EQUIV_NETLIST ?= $(ECO_EQUIV_DIR)/$(TOP)_eco.v
ECO_NETLIST       := $(ECO_DIR)/netlist/$(TOP).v
ECO_CONFIG        := signoff/$(TOP)_clamp.toml
ECO_SOURCE_FILES  := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

include tools/tools.mk

.PHONY: synth floorplan place cts global route final gds picture ci-flow early

synth: $(SYNTH_NETLIST)

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/2_place.odb

cts: $(PNR_DIR)/3_cts.odb

global: $(PNR_DIR)/4_global.odb

route: $(PNR_DIR)/5_route.odb

final: $(PNR_DIR)/6_final.odb

gds: $(PNR_DIR)/6_final.gds

picture: $(PNR_DIR)/electra_wce.png

# Flow through placement with the checks of the placed design, as run in CI.
ci-flow: synth floorplan place check-placed check-floorplan

early: $(PNR_DIR)/2_place.odb
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/2_place.def -j 4 --out $(BUILD)/signoff_early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every stage to the GDS and the hand-off views, then the whole sign-off run
# and the project's own checks, first of the frozen design and then of the
# clamp ECO. Each part runs even when an earlier one fails, so that every
# result is reported.
.PHONY: signoff signoff-run

signoff-run: gds picture handoff
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(BUILD)/signoff/$(TOP)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff-run || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Manifest of the hand-off views, for a release record
MANIFEST_RUN ?= the last run
MANIFEST_OUT ?= $(BUILD)/handoff_manifest.rst

.PHONY: handoff-manifest

handoff-manifest:
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) --run "$(MANIFEST_RUN)" --out $(MANIFEST_OUT)

# ------------------------------------------------------------------------------
# Clamp ECO
# ------------------------------------------------------------------------------
# Release 1.1 is an ECO on the routed database of release 1.0, which the
# stages above still build from the frozen sources. Its RTL, model, testbench
# and vectors are the patch in eco/, applied to a copy of the frozen ones.
.PHONY: eco-source eco-synth eco-change eco-change-check eco-place eco-repair eco-route eco

# The copy is made again whenever the patch or a frozen source changes. Its
# stamp holds their checksums, so later stages start again only then.
eco-source: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(call stamps,$(ECO_PATCH) $(ECO_SOURCE_FILES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	@md5sum $(ECO_PATCH) $(ECO_SOURCE_FILES) > $@.new
	@cmp -s $@.new $@ 2>/dev/null && rm $@.new || mv $@.new $@

eco-synth: $(ECO_SYNTH_NETLIST)

# The change list is generated and committed. eco-change-check writes it
# again into the build folder and fails if it differs from the committed one.
eco-change: $(ECO_DELTA_NETLIST) $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	python3 eco/derive_change.py --delta $(ECO_DELTA_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --frozen $(SYNTH_NETLIST) --out $(ECO_CHANGE)

eco-change-check: $(ECO_DELTA_NETLIST) $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST)
	python3 eco/derive_change.py --delta $(ECO_DELTA_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
	    --frozen $(SYNTH_NETLIST) --out $(ECO_DIR)/clamp_change.tcl
	diff -u $(ECO_CHANGE) $(ECO_DIR)/clamp_change.tcl

# Layout stages on the frozen design's final database, whose rules stand in
# the tool include. The ECO's final database takes the frozen file names in
# its own folder, so the GDS, picture, hand-off and check rules serve it
# unchanged.
eco-place: $(ECO_PNR_DIR)/7_1_place.odb

eco-repair: $(ECO_PNR_DIR)/7_2_repair.odb

eco-route: $(ECO_PNR_DIR)/6_final.odb

# GDS, picture and hand-off views of the ECO, by the frozen design's rules
ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
           CHECKS_DIR=$(ECO_DIR)/checks -o $(ECO_PNR_DIR)/6_final.odb -o $(ECO_PNR_DIR)/6_final.v

eco: $(ECO_PNR_DIR)/6_final.odb
	$(ECO_MAKE) gds picture handoff
	$(MAKE) --no-print-directory $(ECO_PNR_DIR)/electra_wce_eco.png
	python3 flow/eco_rerouted.py $(PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.def \
	    $(ECO_PNR_DIR)/eco_nets.txt --out $(ECO_PNR_DIR)/eco_rerouted.txt

# The ECO's cells marked on the layout, drawn from its GDS
$(ECO_PNR_DIR)/electra_wce_eco.png: $(call stamps,$(ECO_PNR_DIR)/6_final.gds flow/eco_picture.py)
	KIT_DIR=$(KIT_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) $(KLAYOUT) -zz -r flow/eco_picture.py 2>&1 | tee $(ECO_PNR_DIR)/eco_picture.log

# Sign-off of the ECO, and the project's own checks on its layout. The
# floorplan check reads the frozen floorplan, which the ECO keeps, and the
# four-state reset check reads the patched RTL. The final netlist of the ECO
# is also proved equal to the patched RTL in full, where the sign-off's rtl
# check rests part of its points on random cycles.
.PHONY: eco-signoff-run eco-own-checks check-lef-unchanged

eco-signoff-run: eco eco-change-check $(ECO_NETLIST)
	signoff run $(ECO_CONFIG) -j 8 --out $(BUILD)/signoff/$(TOP)-clamp

eco-own-checks: $(ECO_SRC)/.patched
	@status=0; \
	$(ECO_MAKE) FLOORPLAN_DB=$(PNR_DIR)/1_floorplan.odb UTIL_DB=$(ECO_PNR_DIR)/6_final.odb \
	    RESET_SOURCES="$$($(ECO_RTL_LIST))" own-checks || status=1; \
	$(MAKE) --no-print-directory check-lef-unchanged || status=1; \
	$(MAKE) --no-print-directory eco-equiv ECO_EQUIV_DIR=$(ECO_DIR)/equiv_final \
	    ECO_EQUIV_NETLIST=$(ECO_PNR_DIR)/6_final.v || status=1; \
	exit $$status

# The ECO's abstract must equal the frozen design's, byte for byte. A copy
# with one pin shape moved must then be refused.
LEF_CHECK_DIR := $(ECO_DIR)/checks/lef
FROZEN_LEF    := $(HANDOFF_DIR)/$(TOP).lef
ECO_LEF       := $(ECO_DIR)/handoff/$(TOP).lef

check-lef-unchanged:
	@mkdir -p $(LEF_CHECK_DIR)
	@test -f $(FROZEN_LEF) -a -f $(ECO_LEF) || { echo "CHECK FAILED: $(FROZEN_LEF) or $(ECO_LEF) is missing"; exit 1; }
	@status=0; \
	if cmp $(FROZEN_LEF) $(ECO_LEF); then \
	    echo "Abstract unchanged: $(ECO_LEF) equals $(FROZEN_LEF) ($$(wc -l < $(ECO_LEF)) lines)"; \
	else \
	    diff $(FROZEN_LEF) $(ECO_LEF) | head -n 20; status=1; \
	fi; \
	awk '/^ *RECT/ && !done {$$2 = $$2 + 0.048; done = 1} {print}' $(ECO_LEF) > $(LEF_CHECK_DIR)/moved_pin.lef; \
	if cmp -s $(ECO_LEF) $(LEF_CHECK_DIR)/moved_pin.lef || cmp -s $(FROZEN_LEF) $(LEF_CHECK_DIR)/moved_pin.lef; then \
	    echo "CHECK FAILED: the copy with a moved pin shape was not refused"; status=1; \
	else \
	    echo "Copy with a moved pin shape refused as it must be"; \
	fi; \
	if [ $$status -eq 0 ]; then echo "CHECK PASSED: abstract unchanged"; else echo "CHECK FAILED: abstract changed"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The function checks of the sign-off command, the flow through placement with
# its checks, equivalence of the placed netlist and the early sign-off run on
# the placed database, then the same function and equivalence checks of the
# clamp ECO.
.PHONY: ci model-test signoff-function

model-test:
	python3 -m unittest model.test_model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff_function

# The clamp ECO: the model tests and the function checks on the patched
# sources, and the committed netlist change on the placed database that the
# flow above built, proved equal to the patched RTL. The routed ECO is left to
# make signoff.
.PHONY: eco-function

eco-function: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && python3 -m unittest model.test_model
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff_function_clamp

CI_STEPS := model-test signoff-function ci-flow equiv early eco-function eco-equiv

# Each step runs in turn, and the last line counts the steps that passed and
# failed. A failed step stops the rest, because they build on one another.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "ci: step $$step failed"; break; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
