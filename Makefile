# ==============================================================================
# Makefile
# Build flow of the electra_wce macro
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# The block comes from the command line (make BLOCK=electra_wce_1ch ...).
# What differs by block stands in its settings under flow/blocks: the make
# settings here, the layout's in the Tcl file of the same name.
BLOCK      ?= electra_wce
BLOCKS     := electra_wce electra_wce_1ch
BUILD_ROOT ?= build
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK must be one of $(BLOCKS), not '$(BLOCK)')
endif
include flow/blocks/$(BLOCK).mk
BLOCK_SETTINGS := flow/blocks/$(BLOCK).tcl

TOP        := $(BLOCK)
KIT_DIR    ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PNR_DIR       := $(BUILD)/pnr
CHECK_DB      ?= $(PNR_DIR)/2_place.odb
FLOORPLAN_DB  ?= $(PNR_DIR)/1_floorplan.odb
STAMP_DIR     := $(BUILD)/stamps

SIGNOFF_CONFIG  := signoff/$(TOP).toml

FUNC_SDC  := constraints/electra_wce_func.sdc
SHIFT_SDC := constraints/electra_wce_shift.sdc

# The functional constraints take the clk period of a speed grade from
# CLK_PERIOD_PS. Synthesis, the layout and the checks of this Makefile use
# the block's layout period; each sign-off configuration sets its own
# grade's period.
export CLK_PERIOD_PS := $(LAYOUT_CLK_PERIOD_PS)

FLOORPLAN_SCRIPTS := $(BLOCK_SETTINGS) flow/libraries.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                     flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := $(BLOCK_SETTINGS) flow/libraries.tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable.tcl \
                     flow/check_spares.tcl flow/vt_cells.tcl
CTS_SCRIPTS       := $(BLOCK_SETTINGS) flow/scenes.tcl flow/targets.tcl flow/cts.tcl flow/sram_clocks.tcl flow/sram_taps.tcl flow/gate_taps.tcl flow/port_gate_feed.tcl flow/leaf_slew.tcl flow/hold_branches.tcl flow/scan_reorder.tcl \
                     flow/check_spares.tcl flow/vt_cells.tcl
GLOBAL_SCRIPTS    := $(BLOCK_SETTINGS) flow/scenes.tcl flow/targets.tcl flow/global_route.tcl flow/check_spares.tcl flow/vt_cells.tcl
ROUTE_SCRIPTS     := $(BLOCK_SETTINGS) flow/scenes.tcl flow/targets.tcl flow/route.tcl flow/check_spares.tcl
HOLD_SCRIPTS      := $(BLOCK_SETTINGS) flow/scenes.tcl flow/targets.tcl flow/hold_repair.tcl flow/check_spares.tcl flow/vt_cells.tcl
FINAL_SCRIPTS     := $(BLOCK_SETTINGS) flow/scenes.tcl flow/targets.tcl flow/finish.tcl flow/check_spares.tcl flow/vt_cells.tcl

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The design description names the RTL. The SRAM models stand in for macros
# that synthesis takes from their Liberty views.
ifneq ($(wildcard $(DESIGN_FILE)),)
RTL_SOURCES  ?= $(filter-out macros/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'))
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("inc") or []))')
else
RTL_SOURCES  ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
RTL_INCLUDES ?=
endif

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when its file's contents change, so a stage
# starts again only after a real change in one of its inputs. The stamp is
# written while make expands the recipe, which it also does under make -n,
# so that make -n lists only the stages that would really run.
stamps = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	+@$(shell mkdir -p $(@D); md5sum $< | cmp -s - $@ || md5sum $< > $@)

FORCE:

# The layout's clk period as a file, rewritten only when it changes, so that
# a new period starts synthesis and layout again as a changed file would.
PERIOD_FILE := $(BUILD)/layout_clk_period_ps.txt

# The layout stages time the SRAMs' setup side as the SRAM derate study does,
# with the kit's corner ratios in place of the constraints' added derate.
export SRAM_DERATES := $(BUILD)/sram_derates.tcl

FUNC_INPUTS := $(FUNC_SDC) $(PERIOD_FILE) $(SRAM_DERATES)

$(PERIOD_FILE): FORCE
	+@$(shell mkdir -p $(@D); echo "$(CLK_PERIOD_PS)" | cmp -s - $@ || echo "$(CLK_PERIOD_PS)" > $@)

$(SRAM_DERATES): $(call stamps,study/liberty_ratios.py)
	@mkdir -p $(@D)
	python3 study/liberty_ratios.py --kit $(KIT_DIR) --out $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------
# Folders and inputs of a metal-only ECO on the release's routed database,
# which the tool rules also name. A change in hand gives its patch of the
# sources, its change list and its sign-off configurations on the command
# line; eco/README.rst says how. With none given, the ECO's rules refuse to
# run. The patched copy of the sources holds the change's RTL, benches and
# vectors, and its synthesis is the netlist that the ECO's equivalence
# compares with.
ECO_DIR          := $(BUILD)/eco
ECO_PNR_DIR      := $(ECO_DIR)/pnr
ECO_ROUNDS       := $(ECO_DIR)/rounds
ECO_SRC          := $(ECO_DIR)/src
ECO_PATCH        ?=
ECO_COPIED       := rtl tb tests model design.json
ECO_SOURCE_FILES  = $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' \
                      2>/dev/null | sort)
ECO_BENCH_DIR    := $(ECO_DIR)/bench
ECO_SYNTH_DIR    := $(ECO_DIR)/synth
ECO_SYNTH        := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL           = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))'))

# The change list in two parts: the function (logic and revision edits) and
# the physical moves. Hold and slew repair from spares follows in rounds.
ECO_FUNCTION ?=
ECO_PHYSICAL ?=
ECO_CHANGE   := $(strip $(ECO_FUNCTION) $(ECO_PHYSICAL))

# The release whose views the base must match, and the ECO's sign-off
ECO_BASE_MANIFEST ?= runs/release_1.10_manifest.rst
ECO_CONFIGS       ?=
ECO_TIMING_CONFIG ?= $(lastword $(ECO_CONFIGS))
ECO_REPAIR_ROUNDS ?= 3
ECO_BASE_TIMING   := $(ECO_DIR)/base_timing

# An ECO rule run with no change in hand stops here.
ECO_GIVEN = @test -n "$(ECO_PATCH)" -a -n "$(ECO_CHANGE)" -a -n "$(ECO_CONFIGS)" \
            || { echo "ECO FAILED: no change in hand; give ECO_PATCH, ECO_FUNCTION, ECO_PHYSICAL and ECO_CONFIGS (eco/README.rst)"; exit 1; }

# Spares that a metal-only ECO used, listed in its layout folder. The spare
# checks read them when PNR_DIR is such a folder.
SPARE_USED = $(wildcard $(PNR_DIR)/spares_used.txt)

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

picture: $(PNR_DIR)/$(TOP).png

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

# A release run gives SIGNOFF_FLAGS=--release, under which nothing may be
# open.
SIGNOFF_FLAGS ?=

signoff-run: gds picture handoff
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    echo "signoff run $$config $(SIGNOFF_FLAGS) -j 8 --out $(BUILD)/signoff/$$(basename $$config .toml)"; \
	    signoff run $$config $(SIGNOFF_FLAGS) -j 8 --out $(BUILD)/signoff/$$(basename $$config .toml) || status=1; \
	done; \
	exit $$status

SIGNOFF_PARTS := signoff-run own-checks

# Each block in turn, electra_wce first, in its own build folder
.PHONY: signoff-block

signoff:
	@failed=""; \
	for block in $(BLOCKS); do \
	    echo "make BLOCK=$$block signoff-block"; \
	    $(MAKE) --no-print-directory BLOCK=$$block signoff-block || failed="$$failed $$block"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED FOR:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PARTS PASSED FOR: $(BLOCKS)"

signoff-block:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF PARTS FAILED ($(BLOCK)):$$failed"; exit 1; fi; \
	echo "SIGN-OFF PARTS PASSED ($(BLOCK)): $(SIGNOFF_PARTS)"

# Manifest of the hand-off views, for a release record
MANIFEST_RUN ?= the last run
MANIFEST_OUT ?= $(BUILD)/handoff_manifest.rst

.PHONY: handoff-manifest

handoff-manifest:
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) --top $(TOP) $(foreach grade,$(GRADES),--grade $(firstword $(subst :, ,$(grade)))) \
	    --run "$(MANIFEST_RUN)" --out $(MANIFEST_OUT)

# The abstract must equal release 1.3's byte for byte, so that the integrator
# takes the release as a drop-in.
.PHONY: check-abstract check-min-period

ABSTRACT_MANIFEST ?= runs/release_1.3_manifest.rst

check-abstract:
	python3 checks/check_abstract.py $(HANDOFF_DIR)/$(TOP).lef $(ABSTRACT_MANIFEST)

# A parent checks each copy against the slow view's minimum period, held to
# the limits of the block's settings.
check-min-period:
	python3 checks/check_min_period.py $(HANDOFF_DIR)/$(TOP)_slow.lib --cell $(TOP) $(addprefix --limit ,$(MIN_PERIOD_LIMITS))

# The scan_en pin of the slow view, rise and fall, at most 5 fF, so that a
# parent's scan-enable tree sees one small load for each copy. A copy of the
# view with a larger value must fail.
SCAN_EN_LIMIT_FF ?= 5
PIN_LOAD_DIR     := $(CHECKS_DIR)/pin_load

.PHONY: check-scan-en-load

check-scan-en-load:
	@mkdir -p $(PIN_LOAD_DIR)
	python3 checks/check_pin_load.py $(HANDOFF_DIR)/$(TOP)_slow.lib --cell $(TOP) --limit scan_en=$(SCAN_EN_LIMIT_FF)
	@broken=$(PIN_LOAD_DIR)/broken_slow.lib; \
	sed -E '/pin\("?scan_en"?\)/,/\}/ s/(fall_capacitance : )[0-9.]+/\16.000000/' $(HANDOFF_DIR)/$(TOP)_slow.lib > $$broken; \
	echo "checks/check_pin_load.py on $$broken, with scan_en's fall capacitance at 6 fF, must fail"; \
	status=0; python3 checks/check_pin_load.py $$broken --cell $(TOP) --limit scan_en=$(SCAN_EN_LIMIT_FF) \
	    > $(PIN_LOAD_DIR)/broken.log 2>&1 || status=$$?; \
	cat $(PIN_LOAD_DIR)/broken.log; \
	if [ $$status -eq 1 ] && grep -q '^CHECK FAILED: capacitance above its limit on scan_en' $(PIN_LOAD_DIR)/broken.log; then \
	    echo "Broken copy refused as it must be: scan_en at 6 fF"; \
	else echo "CHECK FAILED: the copy with scan_en at 6 fF was not refused (status $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Side by side with the released block
# ------------------------------------------------------------------------------
# A derivative's hand-off views beside electra_wce's of release 1.10, built in
# the same tree, then copies of its abstract and GDS with the macro named as
# the release's, which must fail.
SIDE_RELEASE_TOP      ?= electra_wce
SIDE_RELEASE_VIEWS    ?= $(BUILD_ROOT)/handoff
SIDE_RELEASE_MANIFEST ?= runs/release_1.10_manifest.rst
SIDE_PYTHON           ?= $(or $(PYTHON_EXE),python3)
SIDE_DIR              := $(CHECKS_DIR)/side_by_side
SIDE_RUN               = $(SIDE_PYTHON) checks/check_side_by_side.py --top $(TOP) --release-top $(SIDE_RELEASE_TOP) \
                         --release-views $(SIDE_RELEASE_VIEWS) --release-manifest $(SIDE_RELEASE_MANIFEST) --kit $(KIT_DIR)

.PHONY: check-side-by-side

check-side-by-side:
	@mkdir -p $(SIDE_DIR)
	$(SIDE_RUN) $(HANDOFF_DIR) 2>&1 | tee $(SIDE_DIR)/run.log
	grep -q '^CHECK PASSED' $(SIDE_DIR)/run.log
	@status=0; \
	for view in lef gds; do \
	    broken=$(SIDE_DIR)/broken_$$view; \
	    log=$$broken.log; \
	    rm -rf $$broken; \
	    mkdir -p $$broken; \
	    for file in $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP).gds $(TOP).v; do \
	        ln -s $(abspath $(HANDOFF_DIR))/$$file $$broken/$$file; \
	    done; \
	    rm $$broken/$(TOP).$$view; \
	    case $$view in \
	        lef) sed -e 's/^MACRO $(TOP)$$/MACRO $(SIDE_RELEASE_TOP)/' -e 's/^  FOREIGN $(TOP) /  FOREIGN $(SIDE_RELEASE_TOP) /' \
	                 -e 's/^END $(TOP)$$/END $(SIDE_RELEASE_TOP)/' $(HANDOFF_DIR)/$(TOP).lef > $$broken/$(TOP).lef; \
	             expected="LEF: MACRO $(SIDE_RELEASE_TOP) is defined by both blocks" ;; \
	        gds) $(KLAYOUT) -zz -r checks/gds_rename_top.py -rd source=$(HANDOFF_DIR)/$(TOP).gds \
	                 -rd target=$$broken/$(TOP).gds -rd name=$(SIDE_RELEASE_TOP); \
	             expected="GDS: top structure $(SIDE_RELEASE_TOP) stands in both files" ;; \
	    esac; \
	    echo "checks/check_side_by_side.py on $$broken, with the macro of $(TOP).$$view named $(SIDE_RELEASE_TOP) > $$log, must fail"; \
	    $(SIDE_RUN) $$broken > $$log 2>&1 || true; \
	    grep -E '^(CHECK|  )' $$log || tail -n 3 $$log; \
	    if grep -q '^CHECK PASSED' $$log || ! grep -qF "  $$expected" $$log; then \
	        echo "CHECK FAILED: the copy of $(TOP).$$view with the macro renamed was not refused"; status=1; \
	    else \
	        echo "Broken copy refused as it must be: $$expected"; \
	    fi; \
	done; \
	exit $$status

# Every cell within 30 um of a free spare of each type of the mix on the
# final layout, with the spares that an ECO used counted as gone, then with
# one HB1xp67 and one HB3xp67 taken from every cluster of the spare list, as
# the first hold repair in each cluster would take them. Both cases are
# printed in full and either fails the check. A copy whose
# clusters but the first have lost their XOR must fail. The count of each
# type in a cluster is held by check-spares.
SPARE_MIX  := INVx1 INVx2 BUFx2 BUFx4 HB1xp67 HB3xp67 NAND2x1 NAND3x1 NOR2x1 NOR3x1 \
              AOI22x1 OAI22x1 XOR2x1 XNOR2x1 SDFHx1 TIEHIx1 TIELOx1
SPARE_LIST ?= $(PNR_DIR)/6_final_spares.txt
SPARE_LEFS := $(addprefix --lef $(KIT_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
SPARE_RUN   = python3 checks/check_spare_reach.py $(SPARE_LEFS) --limit 30 \
              --mix $(subst $(EQUIV_SPACE),$(EQUIV_COMMA),$(addsuffix _ASAP7_75t_L,$(SPARE_MIX)))
SPARE_REACH = $(SPARE_RUN) $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: check-spare-reach

check-spare-reach:
	@mkdir -p $(CHECKS_DIR)/spares
	@if [ -f $(PNR_DIR)/eco_edits.txt ] && [ -z "$(SPARE_USED)" ]; then \
	    echo "CHECK FAILED: $(PNR_DIR) holds an edit log but no list of used spares (make eco-lists)"; exit 1; \
	fi
	@status=0; \
	echo "== Every spare free"; \
	echo "$(SPARE_REACH) $(PNR_DIR)/6_final.def"; \
	$(SPARE_REACH) $(PNR_DIR)/6_final.def --report $(CHECKS_DIR)/spares/reach.txt \
	    > $(CHECKS_DIR)/spares/reach.log 2>&1 || true; \
	cat $(CHECKS_DIR)/spares/reach.log; \
	grep -q '^CHECK PASSED' $(CHECKS_DIR)/spares/reach.log || status=1; \
	echo; \
	echo "== One cell of each delay size taken from every cluster"; \
	taken=$(CHECKS_DIR)/spares/delay_taken.txt; \
	rm -f $(CHECKS_DIR)/spares/reach_delay_taken.log; \
	awk '!/^#/ && NF && $$2 ~ /^HB[13]xp67_/ && !seen[$$6 " " $$2]++ { print $$1 }' $(SPARE_LIST) > $$taken; \
	clusters=$$(awk '!/^#/ && NF { print $$6 }' $(SPARE_LIST) | sort -u | wc -l); \
	if [ $$(wc -l < $$taken) -ne $$((2 * clusters)) ] || [ $$clusters -eq 0 ]; then \
	    echo "CHECK FAILED: $$taken holds $$(wc -l < $$taken) delay cells, not one of each size from each of $$clusters clusters"; \
	    status=1; \
	else \
	    echo "$(SPARE_RUN) $(PNR_DIR)/6_final.def --used $$taken"; \
	    $(SPARE_RUN) $(PNR_DIR)/6_final.def --used $$taken --report $(CHECKS_DIR)/spares/reach_delay_taken.txt \
	        > $(CHECKS_DIR)/spares/reach_delay_taken.log 2>&1 || true; \
	    cat $(CHECKS_DIR)/spares/reach_delay_taken.log; \
	    grep -q '^CHECK PASSED' $(CHECKS_DIR)/spares/reach_delay_taken.log || status=1; \
	fi; \
	echo; \
	if [ $$status -ne 0 ]; then echo "CHECK FAILED: spare reach beyond 30 um in one case or both (above)"; exit 1; fi; \
	echo "CHECK PASSED: spare reach within 30 um with every spare free and with the delay cells taken"
	@broken=$(CHECKS_DIR)/spares/broken_reach.def; \
	sed -E 's/^( *- )spare_(c(0[1-9]|[1-9][0-9]))_xor2 /\1broken_\2_xor2 /' $(PNR_DIR)/6_final.def > $$broken; \
	echo "$(SPARE_REACH) $$broken, must fail"; \
	$(SPARE_REACH) $$broken > $(CHECKS_DIR)/spares/broken_reach.log 2>&1 || true; \
	grep -E '^(Used|Full|Mean|CHECK)' $(CHECKS_DIR)/spares/broken_reach.log; \
	if ! grep -q '^CHECK FAILED: .* beyond 30 um' $(CHECKS_DIR)/spares/broken_reach.log; then \
	    echo "CHECK FAILED: the copy without XOR spares was not refused"; exit 1; \
	fi; \
	echo "Broken copy refused as it must be: clusters without their XOR"

# ------------------------------------------------------------------------------
# Sources of a metal-only ECO
# ------------------------------------------------------------------------------
# The change's RTL, model, benches and vectors are its patch, applied to a
# copy of the sources, while the sources here stay those of the release
# that is the ECO's base.
.PHONY: eco-source

# The copy is made again unless its stamp holds the checksums of the same
# patch and sources, so another patch named by ECO_PATCH also starts anew.
eco-source:
	$(ECO_GIVEN)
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
# Metal-only ECO
# ------------------------------------------------------------------------------
# A change is made on a copy of the release's final database from spare
# cells and the revision tie cells alone, routed, and repaired in rounds that
# the sign-off's timing judges; the rules stand in the tool include. The ECO
# starts only from a base whose GDS, netlist and abstract have the SHA-256
# of ECO_BASE_MANIFEST, and it never rebuilds the base: its sub-makes take the ECO's
# databases as they stand, and at the end make -n of the base's final
# database must have nothing to do.
.PHONY: eco eco-synth eco-base-check eco-base-kept eco-equiv eco-signoff eco-own-checks eco-study

ECO_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
           CHECKS_DIR=$(ECO_DIR)/checks -o $(ECO_PNR_DIR)/6_final.odb -o $(ECO_PNR_DIR)/6_final.v

eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_SYNTH) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_SYNTH) \
	    RTL_SOURCES="$(ECO_RTL)"

# The base's GDS, netlist and abstract against the release's manifest, then a
# copy of the netlist with one cell renamed, which must be refused
ECO_BASE_VIEWS = $(FINAL_GDS)=$(TOP).gds $(FINAL_NETLIST)=$(TOP).v $(HANDOFF_DIR)/$(TOP).lef=$(TOP).lef

eco-base-check:
	$(ECO_GIVEN)
	@mkdir -p $(ECO_DIR)/checks/base
	python3 flow/eco_base_check.py --manifest $(ECO_BASE_MANIFEST) $(ECO_BASE_VIEWS)
	@broken=$(ECO_DIR)/checks/base/broken.v; \
	sed '0,/ spare_c00_nand2 (/s// spare_c00_nand2_moved (/' $(FINAL_NETLIST) > $$broken; \
	echo "python3 flow/eco_base_check.py with $$broken for the netlist, must fail"; \
	if python3 flow/eco_base_check.py --manifest $(ECO_BASE_MANIFEST) \
	       $(FINAL_GDS)=$(TOP).gds $$broken=$(TOP).v $(HANDOFF_DIR)/$(TOP).lef=$(TOP).lef \
	       > $(ECO_DIR)/checks/base/broken.log 2>&1 \
	   || ! grep -q "^CHECK FAILED: $$broken" $(ECO_DIR)/checks/base/broken.log; then \
	    cat $(ECO_DIR)/checks/base/broken.log; echo "CHECK FAILED: the wrong base was not refused"; exit 1; \
	fi; \
	grep '^CHECK FAILED' $(ECO_DIR)/checks/base/broken.log; \
	echo "Wrong base refused as it must be"

# The base's sign-off timing at 1.1 GHz, whose parasitics the ECO's first
# session reads
$(ECO_BASE_TIMING)/hold_ends.tsv: $(call stamps,$(PNR_DIR)/6_final.odb signoff/$(TOP)_1g1.toml $(FUNC_INPUTS) \
                                    $(SHIFT_SDC) flow/eco_timing.py)
	signoff run signoff/$(TOP)_1g1.toml --only slack -j $(PNR_THREADS) --out $(ECO_BASE_TIMING) \
	    > $(ECO_DIR)/base_timing.log 2>&1 || { tail -n 5 $(ECO_DIR)/base_timing.log; exit 1; }
	tail -n 1 $(ECO_DIR)/base_timing.log
	python3 flow/eco_timing.py $(ECO_BASE_TIMING)/report.json --label "of the base" --hold-ends $@

# The base's final database must be up to date after the ECO.
eco-base-kept:
	@plan=$$($(MAKE) --no-print-directory -n $(PNR_DIR)/6_final.odb | grep -v "is up to date" || true); \
	if [ -n "$$plan" ]; then \
	    echo "$$plan" | head -n 20; echo "CHECK FAILED: make would rebuild the base's final database"; exit 1; \
	fi; \
	echo "CHECK PASSED: the base's final database is up to date"

# The ECO writes its edit log but no list. Its spare, revision and scan
# lists, the list of the spares it used and the hand-off spare list are
# written from the base's lists and that log, so that the hand-off and the
# spare checks take the ECO's folder as their layout folder.
.PHONY: eco-lists

eco-lists:
	python3 flow/eco_lists.py --base $(PNR_DIR) --edits $(ECO_PNR_DIR)/eco_edits.txt --out $(ECO_PNR_DIR) \
	    | tee $(ECO_PNR_DIR)/eco_lists.log

# GDS, picture and hand-off views of the ECO, the picture with its cells
# marked, and the list of the nets that its routing changed, which must hold
# no net beyond the touched ones
eco: eco-synth $(ECO_PNR_DIR)/6_final.odb
	$(MAKE) --no-print-directory eco-lists
	$(ECO_MAKE) gds picture handoff
	$(MAKE) --no-print-directory $(ECO_PNR_DIR)/electra_wce_eco.png
	python3 flow/eco_rerouted.py $(PNR_DIR)/6_final.def $(ECO_PNR_DIR)/6_final.def \
	    $(ECO_PNR_DIR)/eco_nets.txt --out $(ECO_PNR_DIR)/eco_rerouted.txt
	@grep -qx 'rerouted beyond the touched nets 0' $(ECO_PNR_DIR)/eco_rerouted.txt \
	    || { echo "CHECK FAILED: the ECO's routing moved nets beyond the touched ones"; exit 1; }
	$(MAKE) --no-print-directory eco-base-kept

$(ECO_PNR_DIR)/electra_wce_eco.png: $(call stamps,$(ECO_PNR_DIR)/6_final.gds $(ECO_PNR_DIR)/spares_used.txt flow/eco_picture.py)
	KIT_DIR=$(KIT_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) MARK_LIST=$(ECO_PNR_DIR)/spares_used.txt \
	    $(KLAYOUT) -zz -r flow/eco_picture.py 2>&1 | tee $(ECO_PNR_DIR)/eco_picture.log

# The routed netlist of the ECO against the patched RTL, proved in full. The
# sub-make takes the ECO's database as it stands.
eco-equiv: eco-synth $(ECO_PNR_DIR)/6_final.odb
	$(MAKE) --no-print-directory equiv EQUIV_DIR=$(ECO_DIR)/equiv NETLIST_DB=$(ECO_PNR_DIR)/6_final.odb \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_SYNTH) RTL_SOURCES="$(ECO_RTL)" \
	    -o $(ECO_PNR_DIR)/6_final.odb -o $(PNR_DIR)/6_final.odb

# A whole sign-off run of each grade on the ECO
eco-signoff: eco
	$(ECO_GIVEN)
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	    echo "signoff run $$config -j 8 --out $(BUILD)/signoff/$$(basename $$config .toml)"; \
	    signoff run $$config -j 8 --out $(BUILD)/signoff/$$(basename $$config .toml) || status=1; \
	done; \
	exit $$status

# The own checks on the ECO. The cells are those of the base, so the
# utilization is read on the base's floorplan and placement, and the
# abstract is held to the base release's.
ECO_CHECKS_ENV = FLOORPLAN_DB=$(PNR_DIR)/1_floorplan.odb UTIL_DB=$(PNR_DIR)/2_place.odb \
                 RESET_SOURCES="$(ECO_RTL)" ABSTRACT_MANIFEST=$(ECO_BASE_MANIFEST) \
                 PARENT_DIR=$(ECO_DIR)/parent HOLD_DIR=$(ECO_DIR)/hold \
                 PARENT_SPEF=$(BUILD)/signoff/$(TOP)_eco/parasitics/FF.spef

eco-own-checks:
	$(ECO_MAKE) $(ECO_CHECKS_ENV) own-checks

eco-study:
	$(ECO_MAKE) sram-study STUDY_DIR=$(ECO_DIR)/study STUDY_DB=$(ECO_PNR_DIR)/6_final.odb \
	    STUDY_SPEF_DIR=$(BUILD)/signoff/$(TOP)_eco_1g1/parasitics

# ------------------------------------------------------------------------------
# Mask change list and DRC windows of the ECO
# ------------------------------------------------------------------------------
# Mask layers that the ECO's GDS changes against the base release, which must
# leave every layer below M1 alone, and the router's patches of the ECO's DEF
# found in its GDS. A copy of the ECO's GDS with one cell moved by a site must
# then fail for its layers below M1.
BASE_GDS    ?= $(BUILD)/pnr/6_final.gds
ECO_GDS     ?= $(ECO_PNR_DIR)/6_final.gds
ECO_DEF     ?= $(ECO_PNR_DIR)/6_final.def
MASK_MOVED  ?= spare_c00_nand2
MASK_BROKEN := $(ECO_DIR)/mask_changes_broken
MASK_RUN     = $(CHECK_RUN) $(KLAYOUT) -zz -r flow/mask_changes.py -rd base_gds=$(BASE_GDS) -rd eco_def=$(ECO_DEF) \
               -rd kit=$(KIT_DIR) -rd threads=4
MASK_LINES   = grep -E '^(Changed|Layers|Lowest|Router|CHECK)' $$log || tail -n 5 $$log

.PHONY: mask-changes eco-drc-windows

mask-changes:
	@mkdir -p $(ECO_DIR)
	$(MASK_RUN) -rd eco_gds=$(ECO_GDS) -rd report=$(ECO_DIR)/mask_changes.rst 2>&1 | tee $(ECO_DIR)/mask_changes.log
	grep -q '^CHECK PASSED' $(ECO_DIR)/mask_changes.log
	@log=$(MASK_BROKEN).log; \
	$(KLAYOUT) -zz -r flow/gds_move_cell.py -rd source=$(ECO_GDS) -rd target=$(MASK_BROKEN).gds \
	    -rd instance=$(MASK_MOVED) || { echo "CHECK FAILED: no copy with $(MASK_MOVED) moved"; exit 1; }; \
	echo "flow/mask_changes.py on $(MASK_BROKEN).gds > $$log, must fail"; \
	$(MASK_RUN) -rd eco_gds=$(MASK_BROKEN).gds -rd report=$(MASK_BROKEN).rst > $$log 2>&1 || true; \
	$(MASK_LINES); \
	if grep -q '^CHECK PASSED' $$log || ! grep -q '^CHECK FAILED: layers below M1 differ' $$log; then \
	    echo "CHECK FAILED: the copy with $(MASK_MOVED) moved was not refused"; exit 1; \
	fi; \
	echo "Broken copy refused as it must be: $(MASK_MOVED) moved by one site"

# Sign-off DRC windows that hold the ECO's spare cells and rerouted nets, and
# the router's own DRC reports. ECO_SIGNOFF_DIR names the sign-off run of the
# ECO. A copy of that run's report without the count of its windows must then
# fail.
ECO_SIGNOFF_DIR    ?= $(BUILD)/signoff/$(TOP)_eco
ECO_NETS           ?= $(ECO_PNR_DIR)/eco_nets.txt
ECO_SPARES         ?= $(ECO_PNR_DIR)/eco_spares_used.txt
ECO_ROUTER_REPORTS ?= $(sort $(wildcard $(ECO_ROUNDS)/*/route_drc.rpt))
BASE_ROUTER_REPORT ?= $(BUILD)/pnr/5_route_drc.rpt
WINDOWS_BROKEN     := $(ECO_DIR)/drc_windows_broken
WINDOWS_RUN         = python3 flow/eco_drc_windows.py --def $(ECO_DEF) --nets $(ECO_NETS) --spares $(ECO_SPARES) \
                      $(SPARE_LEFS) --router release=$(BASE_ROUTER_REPORT) \
                      $(foreach report,$(ECO_ROUTER_REPORTS),--router round$(patsubst $(ECO_ROUNDS)/%/route_drc.rpt,%,$(report))=$(report))

eco-drc-windows:
	@mkdir -p $(ECO_DIR)
	@test -n "$(ECO_ROUTER_REPORTS)" || { echo "ECO DRC WINDOWS FAILED: no route_drc.rpt in $(ECO_ROUNDS)"; exit 1; }
	$(WINDOWS_RUN) --signoff $(ECO_SIGNOFF_DIR) --out $(ECO_DIR)/eco_drc_windows.rst 2>&1 | tee $(ECO_DIR)/eco_drc_windows.log
	@log=$(WINDOWS_BROKEN).log; \
	mkdir -p $(WINDOWS_BROKEN); \
	sed -E 's/the deck ran on [0-9]+ of the die/the deck ran on the die/' $(ECO_SIGNOFF_DIR)/report.json \
	    > $(WINDOWS_BROKEN)/report.json; \
	ln -sfn $(abspath $(ECO_SIGNOFF_DIR))/drc $(WINDOWS_BROKEN)/drc; \
	echo "flow/eco_drc_windows.py on $(WINDOWS_BROKEN), a report without its window count > $$log, must fail"; \
	$(WINDOWS_RUN) --signoff $(WINDOWS_BROKEN) --out $(WINDOWS_BROKEN).rst > $$log 2>&1 || true; \
	cat $$log; \
	if ! grep -q '^ECO DRC WINDOWS FAILED: .* names no count of DRC windows' $$log; then \
	    echo "ECO DRC WINDOWS FAILED: the report without its window count was not refused"; exit 1; \
	fi; \
	echo "Broken copy refused as it must be: no window count"


# Layout picture with the spare cells marked
.PHONY: spare-picture

spare-picture: $(PNR_DIR)/electra_wce_spares.png

$(PNR_DIR)/electra_wce_spares.png: $(call stamps,$(PNR_DIR)/6_final.gds flow/eco_picture.py)
	KIT_DIR=$(KIT_DIR) ECO_PNR_DIR=$(PNR_DIR) MARK_LIST=$(PNR_DIR)/6_final_spares.txt MARK_IMAGE=$@ \
	    $(KLAYOUT) -zz -r flow/eco_picture.py 2>&1 | tee $(PNR_DIR)/spare_picture.log

# ------------------------------------------------------------------------------
# SLVT cells by stage
# ------------------------------------------------------------------------------
# Which stage made each SLVT cell of the final layout, the class of its worst
# setup path at SS, and its leakage at SS and TT against its LVT twin. Stage
# DEFs are read beside their databases. VT_BASELINE_PNR and
# VT_BASELINE_SYNTH name an earlier release's layout folder and netlist to
# compare. Nothing is rebuilt here.
VT_DIR            ?= $(BUILD)/vt
VT_PNR_DIR        ?= $(PNR_DIR)
VT_SYNTH          ?= $(SYNTH_NETLIST)
VT_DB             ?= $(VT_PNR_DIR)/6_final.odb
VT_SPEF           ?= $(VT_PNR_DIR)/6_final.spef
VT_SRAM_SDC       ?= $(VT_PNR_DIR)/sram_setup_derates.sdc
VT_THREADS        ?= 4
VT_BASELINE_PNR   ?=
VT_BASELINE_SYNTH ?=
VT_BASELINE_NAME  ?= baseline

.PHONY: vt-stages vt-trace

# SLVT count after each step of the layout, from the lines that each stage
# writes; a stage whose lines are missing fails the trace.
VT_TRACE_STAGES := 2_place 3_cts 4_global 5_1_hold 6_final

vt-trace:
	@for stage in $(VT_TRACE_STAGES); do \
	    test -s $(PNR_DIR)/vt_$$stage.txt || { echo "VT TRACE FAILED: no $(PNR_DIR)/vt_$$stage.txt"; exit 1; }; \
	done
	@{ printf "%-34s %8s %8s %8s\n" step LVT SLVT share; \
	   cat $(addprefix $(PNR_DIR)/vt_,$(addsuffix .txt,$(VT_TRACE_STAGES))); } | tee $(PNR_DIR)/vt_trace.rpt


vt-stages: vt-cells
	python3 flow/report_vt_stages.py --synth $(VT_SYNTH) --pnr $(VT_PNR_DIR) \
	    --cells $(VT_DIR)/vt_cells_slow --typical-cells $(VT_DIR)/vt_cells_typical \
	    $(if $(VT_BASELINE_PNR),--baseline-pnr $(VT_BASELINE_PNR) --baseline-synth $(VT_BASELINE_SYNTH) \
	    --baseline-name "$(VT_BASELINE_NAME)") --out $(VT_DIR)/vt_stages.rpt

# ------------------------------------------------------------------------------
# Mutant survivors
# ------------------------------------------------------------------------------
# Formal runs on mutants 2 and 5 and the side-by-side simulation of mutants
# 96, 98 and 2, for the survivors that tb/README.rst lists in section 7. The
# simulation rule stands in the tool include. Each part runs even when the
# other fails. Outside CI, about two minutes on four threads.
MUTANT_DIR     ?= $(BUILD)/mutants
MUTANT_PAIRS   ?= 96_eo_prefetch_last_band 98_kernel_valid_stuck 02_scatter_eo_entry2
MUTANT_VISIBLE ?= 06_first_word_bit35
MUTANT_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10
MUTANT_CYCLES  ?= 500000
MUTANT_TIMEOUT ?= 600

.PHONY: mutant-proofs mutant-formal

mutant-formal:
	@mkdir -p $(MUTANT_DIR)
	python3 tests/mutants/formal/prove.py --root . --out $(MUTANT_DIR)/formal --jobs 4 \
	    --timeout $(MUTANT_TIMEOUT) 2>&1 | tee $(MUTANT_DIR)/formal.log

mutant-proofs:
	@failed=""; \
	for part in mutant-formal mutant-pairs; do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT PROOFS FAILED:$$failed"; exit 1; fi; \
	echo "MUTANT PROOFS PASSED: mutant-formal mutant-pairs"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The sources first: no tracked file may point into an ECO's build folder,
# where an old copy of the sources would otherwise be synthesized and
# simulated. Then the model tests, the function checks of the sign-off
# command for both blocks side by side, and for each block in turn the flow
# through placement with its checks, equivalence of the placed netlist and
# the early sign-off run on the placed database.
.PHONY: ci check-sources model-test signoff-function signoff-function-block ci-block ci-blocks

check-sources:
	python3 checks/check_sources.py

model-test:
	python3 -m unittest model.test_model

FUNCTION_DIR := $(BUILD_ROOT)/signoff_function

signoff-function-block:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out $(FUNCTION_DIR)/$(TOP)

# Each block's log is printed once both runs have ended.
signoff-function:
	@mkdir -p $(FUNCTION_DIR)
	@pids=""; \
	for block in $(BLOCKS); do \
	    $(MAKE) --no-print-directory BLOCK=$$block signoff-function-block > $(FUNCTION_DIR)/$$block.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for block in $(BLOCKS); do echo "== $$block"; cat $(FUNCTION_DIR)/$$block.log; done; \
	exit $$status

# Both vector sets as their generators write them, with the ID of each
# block. Run on a clean checkout, since the generators write into it.
.PHONY: check-vectors

check-vectors:
	python3 tests/gen_cases.py > /dev/null
	python3 tests/gen_one_channel.py > /dev/null
	python3 tests/gen_cadence.py > /dev/null
	python3 tests/gen_cadence.py --one-channel > /dev/null
	@changed=$$(git status --porcelain -- tests/cases); \
	if [ -n "$$changed" ]; then echo "$$changed" | head -n 20; \
	    echo "CHECK FAILED: regenerated vectors differ from the committed ones"; exit 1; fi
	@grep -q '^@7 57430302 ' tests/cases/regmap.hex \
	    || { echo "CHECK FAILED: tests/cases/regmap.hex does not hold ID 0x57430302"; exit 1; }
	@grep -q '^@7 57430301 ' tests/cases/one_channel/regmap.hex \
	    || { echo "CHECK FAILED: tests/cases/one_channel/regmap.hex does not hold ID 0x57430301"; exit 1; }
	@echo "CHECK PASSED: both vector sets as their generators write them, IDs 0x57430302 and 0x57430301"

ci-block: ci-flow equiv early

ci-blocks:
	@for block in $(BLOCKS); do \
	    echo "make BLOCK=$$block ci-block"; \
	    $(MAKE) --no-print-directory BLOCK=$$block ci-block || exit 1; \
	done

CI_STEPS := check-sources model-test check-vectors signoff-function ci-blocks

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
