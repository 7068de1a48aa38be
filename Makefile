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

SIGNOFF_CONFIG  := signoff/$(TOP).toml
SIGNOFF_CONFIGS := $(SIGNOFF_CONFIG) signoff/$(TOP)_1g1.toml

FUNC_SDC  := constraints/electra_wce_func.sdc
SHIFT_SDC := constraints/electra_wce_shift.sdc

# The functional constraints take the clk period of a speed grade from
# CLK_PERIOD_PS. Synthesis, the layout and the checks of this Makefile use
# the 1.1 GHz grade's 909 ps, so that one layout serves both grades; each
# sign-off configuration sets its own grade's period.
LAYOUT_CLK_PERIOD_PS ?= 909
export CLK_PERIOD_PS := $(LAYOUT_CLK_PERIOD_PS)

FLOORPLAN_SCRIPTS := flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/libraries.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/check_spares.tcl
CTS_SCRIPTS       := flow/scenes.tcl flow/targets.tcl flow/cts.tcl flow/sram_clocks.tcl flow/gate_taps.tcl flow/hold_branches.tcl flow/scan_reorder.tcl \
                     flow/check_spares.tcl
GLOBAL_SCRIPTS    := flow/scenes.tcl flow/targets.tcl flow/global_route.tcl flow/check_spares.tcl
ROUTE_SCRIPTS     := flow/scenes.tcl flow/targets.tcl flow/route.tcl flow/check_spares.tcl
HOLD_SCRIPTS      := flow/scenes.tcl flow/targets.tcl flow/hold_repair.tcl flow/check_spares.tcl
FINAL_SCRIPTS     := flow/scenes.tcl flow/targets.tcl flow/finish.tcl flow/check_spares.tcl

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

# The layout's clk period as a file, rewritten only when it changes, so that
# a new period starts synthesis and layout again as a changed file would.
PERIOD_FILE := $(BUILD)/layout_clk_period_ps.txt

# The layout stages time the SRAMs' setup side as the SRAM derate study does,
# with the kit's corner ratios in place of the constraints' added derate.
export SRAM_DERATES := $(BUILD)/sram_derates.tcl

# Stand-alone constraints of each speed grade, as name:period. The 1.0 GHz
# grade keeps the names of earlier releases.
GRADES := $(TOP):1000 $(TOP)_1g1:909
FUNC_INPUTS := $(FUNC_SDC) $(PERIOD_FILE) $(SRAM_DERATES)

$(PERIOD_FILE): FORCE
	@mkdir -p $(@D)
	@echo "$(CLK_PERIOD_PS)" | cmp -s - $@ || echo "$(CLK_PERIOD_PS)" > $@

$(SRAM_DERATES): $(call stamps,study/liberty_ratios.py)
	@mkdir -p $(@D)
	python3 study/liberty_ratios.py --kit $(KIT_DIR) --out $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Folders of an ECO on the final database, which the tool rules also name
ECO_DIR     := $(BUILD)/eco
ECO_PNR_DIR := $(ECO_DIR)/pnr

# Patched copy of the sources of revision 0x02, which the bench rules also
# name
ECO_SRC          := $(ECO_DIR)/src
ECO_PATCH        := eco/layer_done.patch
ECO_COPIED       := rtl tb tests model design.json
ECO_SOURCE_FILES := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' \
                      2>/dev/null | sort)
ECO_BENCH_DIR    := $(ECO_DIR)/bench

# Folders and inputs of the metal-only rehearsal, which the tool rules also
# name
REHEARSAL_DIR    := $(BUILD)/rehearsal
REHEARSAL_PNR    := $(REHEARSAL_DIR)/pnr
REHEARSAL_SYNTH  := $(REHEARSAL_DIR)/synth/$(TOP).v
REHEARSAL_CHANGE := eco/layer_done_change.tcl
REHEARSAL_CONFIG := signoff/$(TOP)_rehearsal.toml
REHEARSAL_RTL     = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))'))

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
# Every stage to the GDS and the hand-off views, then a whole sign-off run of
# each speed grade and the project's own checks. Every part runs even when an
# earlier one fails, so that every result is reported.
.PHONY: signoff signoff-run

signoff-run: gds picture handoff
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "signoff run $$config -j 8 --out $(BUILD)/signoff/$$(basename $$config .toml)"; \
	    signoff run $$config -j 8 --out $(BUILD)/signoff/$$(basename $$config .toml) || status=1; \
	done; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Manifest of the hand-off views, for a release record
MANIFEST_RUN ?= the last run
MANIFEST_OUT ?= $(BUILD)/handoff_manifest.rst

.PHONY: handoff-manifest

handoff-manifest:
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) --run "$(MANIFEST_RUN)" --out $(MANIFEST_OUT)

# The abstract must equal release 1.3's byte for byte, so that the integrator
# takes the release as a drop-in.
.PHONY: check-abstract check-min-period

check-abstract:
	python3 checks/check_abstract.py $(HANDOFF_DIR)/$(TOP).lef runs/release_1.3_manifest.rst

# A parent at 1.1 GHz checks each copy against the slow view's minimum period,
# which must leave 9 ps of the grade's 909 ps.
check-min-period:
	python3 checks/check_min_period.py $(HANDOFF_DIR)/$(TOP)_slow.lib --limit clk=900 --limit ctl_clk=1800

# Every cell within 30 um of a cluster that holds the whole spare mix, on the
# final layout, then on a copy whose clusters but the first have lost their
# XOR, which must fail.
SPARE_MIX  := INVx1 INVx2 BUFx2 BUFx2 BUFx4 HB1xp67 HB3xp67 NAND2x1 NAND3x1 NOR2x1 NOR3x1 \
              AOI22x1 OAI22x1 XOR2x1 XNOR2x1 SDFHx1 TIEHIx1 TIELOx1
SPARE_LEFS := $(addprefix --lef $(KIT_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
SPARE_REACH = python3 checks/check_spare_reach.py $(SPARE_LEFS) --limit 30 \
              --mix $(subst $(EQUIV_SPACE),$(EQUIV_COMMA),$(addsuffix _ASAP7_75t_L,$(SPARE_MIX)))

.PHONY: check-spare-reach

check-spare-reach:
	@mkdir -p $(CHECKS_DIR)/spares
	$(SPARE_REACH) $(PNR_DIR)/6_final.def --report $(CHECKS_DIR)/spares/reach.txt | tee $(CHECKS_DIR)/spares/reach.log
	grep -q '^CHECK PASSED' $(CHECKS_DIR)/spares/reach.log
	@broken=$(CHECKS_DIR)/spares/broken_reach.def; \
	sed -E 's/^( *- )spare_(c(0[1-9]|[1-9][0-9]))_xor2 /\1broken_\2_xor2 /' $(PNR_DIR)/6_final.def > $$broken; \
	echo "$(SPARE_REACH) $$broken, must fail"; \
	$(SPARE_REACH) $$broken > $(CHECKS_DIR)/spares/broken_reach.log 2>&1 || true; \
	grep -E '^(Full|Mean|CHECK)' $(CHECKS_DIR)/spares/broken_reach.log; \
	if ! grep -q '^CHECK FAILED: .* beyond 30 um' $(CHECKS_DIR)/spares/broken_reach.log; then \
	    echo "CHECK FAILED: the copy without XOR spares was not refused"; exit 1; \
	fi; \
	echo "Broken copy refused as it must be: clusters without their XOR"

# ------------------------------------------------------------------------------
# ECO on the final database
# ------------------------------------------------------------------------------
# A later netlist change is taken in on the final database with every cell
# of it locked. ECO_CHANGE names its change list, in the commands of
# flow/eco_netlist.tcl; the stages stand in the tool include and run only
# with ECO_CHANGE set. The ECO's final database takes the usual file names in
# its own folder, so that the GDS, picture, hand-off and check rules serve it
# unchanged.
.PHONY: eco-place eco-repair eco-route eco

eco-place: $(ECO_PNR_DIR)/7_1_place.odb

eco-repair: $(ECO_PNR_DIR)/7_2_repair.odb

eco-route: $(ECO_PNR_DIR)/6_final.odb

ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
           CHECKS_DIR=$(ECO_DIR)/checks -o $(ECO_PNR_DIR)/6_final.odb -o $(ECO_PNR_DIR)/6_final.v

# GDS, picture and hand-off views of the ECO, the picture with its cells
# marked, and the list of the nets that its routing changed
eco: $(ECO_PNR_DIR)/6_final.odb
	$(ECO_MAKE) gds picture handoff
	$(MAKE) --no-print-directory $(ECO_PNR_DIR)/electra_wce_eco.png
	python3 flow/eco_rerouted.py $(PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.def \
	    $(ECO_PNR_DIR)/eco_nets.txt --out $(ECO_PNR_DIR)/eco_rerouted.txt

$(ECO_PNR_DIR)/electra_wce_eco.png: $(call stamps,$(ECO_PNR_DIR)/6_final.gds flow/eco_picture.py)
	KIT_DIR=$(KIT_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) $(KLAYOUT) -zz -r flow/eco_picture.py 2>&1 | tee $(ECO_PNR_DIR)/eco_picture.log

# ------------------------------------------------------------------------------
# Revision 0x02
# ------------------------------------------------------------------------------
# Revision 0x02 removes erratum 13.1 of the Interface Specification by a
# metal-only change and raises REVISION to 0x02. Its RTL, model, testbenches
# and vectors are the patch in eco/, applied to a copy of the sources, while
# the sources here stay those of revision 0x01. eco-bench runs the benches of
# that copy, by rules in the tool include, and stands outside make signoff.
.PHONY: eco-source eco-bench

# The copy is made again unless its stamp holds the checksums of the same
# patch and sources, so another patch named by ECO_PATCH also starts anew.
eco-source:
	@if md5sum $(ECO_PATCH) $(ECO_SOURCE_FILES) | cmp -s - $(ECO_SRC)/.patched 2>/dev/null; then \
	    echo "$(ECO_SRC) holds $(ECO_PATCH) on the current sources"; \
	else \
	    echo "copy of $(ECO_COPIED) to $(ECO_SRC), patched by $(ECO_PATCH)"; \
	    rm -rf $(ECO_SRC); \
	    mkdir -p $(ECO_SRC); \
	    cp -r $(ECO_COPIED) $(ECO_SRC)/; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH); \
	    md5sum $(ECO_PATCH) $(ECO_SOURCE_FILES) > $(ECO_SRC)/.patched; \
	fi

# ------------------------------------------------------------------------------
# Metal-only rehearsal of revision 0x02
# ------------------------------------------------------------------------------
# Revision 0x02 is made on a copy of the final database from spare cells and
# the revision tie cells alone, routed, extracted and judged by its own
# sign-off configuration, whose frozen check keeps the base layers. The
# 1.1 GHz grade's timing is read by that grade's slack check on the same
# layout. Nothing of the rehearsal is released, and make signoff leaves it
# out.
REHEARSAL_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(REHEARSAL_PNR) -o $(REHEARSAL_PNR)/6_final.odb

.PHONY: eco-rehearsal rehearsal-synth rehearsal-equiv rehearsal-signoff

rehearsal-synth: eco-source
	$(MAKE) --no-print-directory $(REHEARSAL_SYNTH) SYNTH_DIR=$(REHEARSAL_DIR)/synth \
	    SYNTH_NETLIST=$(REHEARSAL_SYNTH) RTL_SOURCES="$(REHEARSAL_RTL)"

# The routed netlist of the rehearsal against the patched RTL, proved in full
# The sub-make takes the rehearsal's database as it stands, since its rule
# would otherwise rebuild the release layout from the patched netlist.
rehearsal-equiv: rehearsal-synth $(REHEARSAL_PNR)/6_final.odb
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(REHEARSAL_DIR)/equiv NETLIST_DB=$(REHEARSAL_PNR)/6_final.odb \
	    SYNTH_DIR=$(REHEARSAL_DIR)/synth SYNTH_NETLIST=$(REHEARSAL_SYNTH) RTL_SOURCES="$(REHEARSAL_RTL)" \
	    -o $(REHEARSAL_PNR)/6_final.odb

rehearsal-signoff: rehearsal-synth $(REHEARSAL_PNR)/6_final.odb
	$(REHEARSAL_MAKE) gds
	signoff run $(REHEARSAL_CONFIG) -j 8 --out $(BUILD)/signoff/$(TOP)_rehearsal
	signoff run signoff/$(TOP)_1g1.toml -D layout=$(REHEARSAL_PNR) --only slack,electrical -j 8 \
	    --out $(BUILD)/signoff/$(TOP)_rehearsal_1g1

eco-rehearsal: rehearsal-synth $(REHEARSAL_PNR)/6_final.odb
	python3 flow/eco_rerouted.py $(PNR_DIR)/6_final.def $(REHEARSAL_PNR)/6_final.def \
	    $(REHEARSAL_PNR)/eco_nets.txt --out $(REHEARSAL_PNR)/eco_rerouted.txt
	$(MAKE) --no-print-directory rehearsal-equiv
	$(MAKE) --no-print-directory rehearsal-signoff

# Layout picture with the spare cells marked
.PHONY: spare-picture

spare-picture: $(PNR_DIR)/electra_wce_spares.png

$(PNR_DIR)/electra_wce_spares.png: $(call stamps,$(PNR_DIR)/6_final.gds flow/eco_picture.py)
	KIT_DIR=$(KIT_DIR) ECO_PNR_DIR=$(PNR_DIR) MARK_LIST=$(PNR_DIR)/6_final_spares.txt MARK_IMAGE=$@ \
	    $(KLAYOUT) -zz -r flow/eco_picture.py 2>&1 | tee $(PNR_DIR)/spare_picture.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The sources first: no tracked file may point into an ECO's build folder,
# where an old copy of the sources would otherwise be synthesized and
# simulated. Then the model tests, the function checks of the sign-off
# command, the flow through placement with its checks, equivalence of the
# placed netlist, the early sign-off run on the placed database, and the
# patched benches of revision 0x02.
.PHONY: ci check-sources model-test signoff-function

check-sources:
	python3 checks/check_sources.py

model-test:
	python3 -m unittest model.test_model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff_function

CI_STEPS := check-sources model-test signoff-function ci-flow equiv early eco-bench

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
