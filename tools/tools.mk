# ==============================================================================
# tools.mk
# Synthesis and layout tool commands for the Makefile
# ==============================================================================

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
KLAYOUT  ?= klayout
OPENROAD ?= openroad

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(SYNTH_NETLIST): $(call stamps,$(RTL_SOURCES) tools/synth.tcl $(FUNC_INPUTS))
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
          SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) PNR_THREADS=$(PNR_THREADS) \
          BLOCK_SETTINGS=$(BLOCK_SETTINGS) INST_PREFIX=$(INST_PREFIX)

$(PNR_DIR)/1_floorplan.odb: $(call stamps,$(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(FUNC_INPUTS))
	@mkdir -p $(PNR_DIR)
	$(PNR_ENV) $(LAYPNR) -exit flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_place.odb: $(call stamps,$(PNR_DIR)/1_floorplan.odb $(PLACE_SCRIPTS) $(FUNC_INPUTS))
	$(PNR_ENV) $(LAYPNR) -exit flow/place.tcl 2>&1 | tee $(PNR_DIR)/2_place.log

# From the clock tree on, each stage times both modes at both corners.
LAYOUT_ENV = $(PNR_ENV) SHIFT_SDC=$(SHIFT_SDC)

$(PNR_DIR)/3_cts.odb: $(call stamps,$(PNR_DIR)/2_place.odb $(CTS_SCRIPTS) $(FUNC_INPUTS) $(SHIFT_SDC))
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/cts.tcl 2>&1 | tee $(PNR_DIR)/3_cts.log

$(PNR_DIR)/4_global.odb: $(call stamps,$(PNR_DIR)/3_cts.odb $(GLOBAL_SCRIPTS) $(FUNC_INPUTS) $(SHIFT_SDC))
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/global_route.tcl 2>&1 | tee $(PNR_DIR)/4_global.log

$(PNR_DIR)/5_route.odb: $(call stamps,$(PNR_DIR)/4_global.odb $(ROUTE_SCRIPTS))
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/route.tcl 2>&1 | tee $(PNR_DIR)/5_route.log

$(PNR_DIR)/5_1_hold.odb: $(call stamps,$(PNR_DIR)/5_route.odb $(HOLD_SCRIPTS) tools/hold_repair.tcl $(FUNC_INPUTS) $(SHIFT_SDC))
	$(LAYOUT_ENV) HOLD_REPAIR_HOOK=tools/hold_repair.tcl $(LAYPNR) -exit flow/hold_repair.tcl 2>&1 | tee $(PNR_DIR)/5_1_hold.log

$(PNR_DIR)/6_final.odb: $(call stamps,$(PNR_DIR)/5_1_hold.odb $(FINAL_SCRIPTS) $(FUNC_INPUTS) $(SHIFT_SDC))
	$(LAYOUT_ENV) $(LAYPNR) -exit flow/finish.tcl 2>&1 | tee $(PNR_DIR)/6_final.log

# The cells' layouts are merged in from the kit. The picture is drawn from the
# DEF, since the layout tool writes no picture of its own.
$(PNR_DIR)/6_final.gds: $(call stamps,$(PNR_DIR)/6_final.odb flow/stream.py)
	KIT_DIR=$(KIT_DIR) PNR_DIR=$(PNR_DIR) $(KLAYOUT) -zz -r flow/stream.py 2>&1 | tee $(PNR_DIR)/6_stream.log

$(PNR_DIR)/$(TOP).png: $(call stamps,$(PNR_DIR)/6_final.odb flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT_DIR) PNR_DIR=$(PNR_DIR) DESIGN_TOP=$(TOP) \
	$(OPENROAD) -exit flow/picture.tcl 2>&1 | tee $(PNR_DIR)/picture.log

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
EQUIV_MACROS      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["macros"]))')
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
$(EQUIV_INPUTS)/$(TOP)_ref.v: $(call stamps,$(RTL_SOURCES) $(DESIGN_FILE))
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

# A broken netlist counts as refused only for a difference found at the
# named output. No answer, or a difference elsewhere, is no refusal.
EQUIV_LINES   = grep -E 'Found difference for|Verdict:'
EQUIV_REFUSED = { grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(1) && grep -qF 'Found difference for PO: $(2) (' $(1); }


# Job
# The job is written on every run, so that a new thread count or budget holds.
EQUIV_COMMA := ,
EQUIV_SPACE := $(subst x, ,x)

$(EQUIV_DIR)/$(TOP).yaml: tools/equiv.yaml FORCE
	@mkdir -p $(@D)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	    -e "s|@LIBERTY@|$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))|" \
	    $< > $@

# ==============================================================================
# Own checks and hand-off views
# ==============================================================================
# The scan, SLVT and skew checks read the newest netlist or database that
# exists. Every check fails when an input is missing, and own-checks runs
# them all and fails if any failed.
CHECKS_DIR    ?= $(BUILD)/checks
HANDOFF_DIR   ?= $(BUILD)/handoff
FINAL_DB      ?= $(PNR_DIR)/6_final.odb
FINAL_GDS     ?= $(PNR_DIR)/6_final.gds
FINAL_NETLIST ?= $(PNR_DIR)/6_final.v

CHECK_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PNR_DIR)/2_place.v)
SCAN_REPORT   ?= $(PNR_DIR)/scan_chains.txt
SKEW_DB       ?= $(firstword $(wildcard $(FINAL_DB) $(PNR_DIR)/5_route.odb $(PNR_DIR)/3_cts.odb) $(PNR_DIR)/2_place.odb)
UTIL_DB       ?= $(PNR_DIR)/2_place.odb
COPIES_LEF    ?= $(HANDOFF_DIR)/$(TOP).lef
COPIES_LIBS   ?= $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
RESET_SOURCES ?= $(RTL_SOURCES)
SLVT_SHARE    ?= 6.0
CELL_MODELS   ?= $(KIT_DIR)/verilog/stdcell
CHECK_TIMEOUT ?= 1800

MACRO_MODELS  := $(wildcard macros/*.v)
CHECK_DUT     := -D WCE_DUT=$(TOP)
HANDOFF_SDC   := $(CHECKS_DIR)/handoff/$(TOP)_func_without_drivers.sdc
CHECK_ENV      = $(PNR_ENV) FLOW_DIR=flow CHECK_DIR=$(CHECKS_DIR)
CHECK_RUN      = timeout $(CHECK_TIMEOUT)

# The checks and reports that name the engine's units find them under
# INST_PREFIX, the engine's instance in the top, empty in electra_wce.
export INST_PREFIX
OWN_CHECKS    := check-scan check-reset check-vt check-util check-port-skew check-port-taps check-copies check-handoff-sdc \
                 $(BLOCK_CHECKS) check-min-period check-scan-en-load hold-buffers parent-hold check-spares check-spare-reach \
                 sram-study

.PHONY: own-checks handoff $(OWN_CHECKS)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED: $(OWN_CHECKS)"

# Scan shift through every chain, on the netlist with the kit's cell models
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	python3 checks/scan_prepare.py --kit $(CELL_MODELS) --report $(SCAN_REPORT) \
	    --skip $(basename $(notdir $(MACRO_MODELS))) --out $(CHECKS_DIR)/scan
	$(CHECK_RUN) $(POPPY) sim --threads 4 -nospecify $(CHECK_DUT) --top scan_check_tb -f $(CHECKS_DIR)/scan/lengths.f \
	    $(CHECKS_DIR)/scan/cells.v $(MACRO_MODELS) $(CHECK_NETLIST) checks/scan_check_tb.sv \
	    2>&1 | tee $(CHECKS_DIR)/scan/run.log
	grep -q '^CHECK PASSED' $(CHECKS_DIR)/scan/run.log

# Spare and revision cells on the final database against the lists of the
# placement, then a copy with one spare moved by a site, which must fail. In
# the folder of a metal-only ECO the lists are the ECO's, and a second copy
# moves the first spare that the ECO used. A last copy drops both HB1xp67 of
# the first cluster from the database and the lists alike, which only the
# check of the cluster mix can refuse.
SPARE_BREAK ?= spare_c00_nand2 $(if $(SPARE_USED),$(shell awk '!/^#/ && NF { print $$1; exit }' $(SPARE_USED)))
SPARE_DROP  ?= spare_c00 HB1xp67_ASAP7_75t_L

check-spares:
	@mkdir -p $(CHECKS_DIR)/spares
	$(CHECK_ENV) CHECK_DB=$(FINAL_DB) CHECK_LISTS=$(PNR_DIR) $(CHECK_RUN) $(LAYPNR) -exit checks/check_spares_db.tcl \
	    2>&1 | tee $(CHECKS_DIR)/spares/run.log
	grep -q '^CHECK PASSED' $(CHECKS_DIR)/spares/run.log
	@status=0; \
	for spare in $(SPARE_BREAK); do \
	    log=$(CHECKS_DIR)/spares/broken_$$spare.log; \
	    echo "$(LAYPNR) checks/check_spares_db.tcl with $$spare moved > $$log, must fail"; \
	    $(CHECK_ENV) CHECK_DB=$(FINAL_DB) CHECK_LISTS=$(PNR_DIR) CHECK_BREAK=$$spare $(CHECK_RUN) $(LAYPNR) -exit \
	        checks/check_spares_db.tcl > $$log 2>&1 || true; \
	    grep -E '^(Spare check|CHECK|Moved)' $$log || true; \
	    if grep -q '^CHECK PASSED' $$log || ! grep -q "^Spare check: $$spare moved" $$log; then \
	        echo "CHECK FAILED: the moved spare $$spare was not refused"; status=1; \
	    else \
	        echo "Broken copy refused as it must be: $$spare moved"; \
	    fi; \
	done; \
	log=$(CHECKS_DIR)/spares/broken_mix.log; \
	echo "$(LAYPNR) checks/check_spares_db.tcl with $(SPARE_DROP) dropped > $$log, must fail"; \
	$(CHECK_ENV) CHECK_DB=$(FINAL_DB) CHECK_LISTS=$(PNR_DIR) CHECK_DROP="$(SPARE_DROP)" $(CHECK_RUN) $(LAYPNR) -exit \
	    checks/check_spares_db.tcl > $$log 2>&1 || true; \
	grep -E '^(Spare check|CHECK|Dropped)' $$log || true; \
	if grep -q '^CHECK PASSED' $$log \
	    || ! grep -Eq "^Spare check: $(word 1,$(SPARE_DROP)) holds 0 of the [0-9]+ $(word 2,$(SPARE_DROP)) of its mix" $$log; then \
	    echo "CHECK FAILED: the cluster without $(word 2,$(SPARE_DROP)) was not refused"; status=1; \
	else \
	    echo "Broken copy refused as it must be: $(word 1,$(SPARE_DROP)) without $(word 2,$(SPARE_DROP))"; \
	fi; \
	exit $$status

# Four-state reset check of the RTL, one run for each order of release
check-reset:
	@mkdir -p $(CHECKS_DIR)/reset
	@status=0; \
	for order in both core control; do \
	    log=$(CHECKS_DIR)/reset/$$order.log; \
	    echo "$(POPPY) sim reset_check_tb +order=$$order > $$log"; \
	    $(CHECK_RUN) $(POPPY) sim --threads 4 $(CHECK_DUT) --top reset_check_tb +order=$$order \
	        $(RESET_SOURCES) $(MACRO_MODELS) checks/reset_check_tb.sv > $$log 2>&1 || status=1; \
	    grep -v 'while waiting' $$log | tail -n 12 || true; \
	    grep -q '^CHECK PASSED' $$log || status=1; \
	done; \
	exit $$status

# Extra bench's last_beat run on the RTL. Its failure line is the one that
# the revision 0x01 fault of the sign-off configurations waits for, so it is
# printed only for a verdict of the bench itself, and a run that gives none
# fails with a line of its own.
LAST_BEAT_DIR   ?= $(CHECKS_DIR)/last_beat
BENCH_TIMESCALE := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["bench"]["timescale"])')

.PHONY: check-last-beat

check-last-beat:
	@mkdir -p $(LAST_BEAT_DIR)
	@log=$(LAST_BEAT_DIR)/run.log; \
	echo "$(POPPY) sim wce_extra_tb +test=last_beat > $$log"; \
	status=0; \
	$(CHECK_RUN) $(POPPY) sim --threads 4 --timescale $(BENCH_TIMESCALE) --top wce_extra_tb +test=last_beat \
	    $(if $(EXTRA_BENCH_DUT),-DWCE_DUT=$(EXTRA_BENCH_DUT) '-DWCE_CASES="$(EXTRA_BENCH_CASES)"') \
	    $(RTL_SOURCES) $(MACRO_MODELS) tests/wce_extra_tb.sv > $$log 2>&1 || status=$$?; \
	grep -E '^(test=|  |\[cycle|BEATS|BENCH)' $$log | head -n 40 || true; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log; then \
	    echo "LAST BEAT PASSED"; \
	elif grep -q '^BENCH FAIL' $$log; then \
	    echo "LAST BEAT FAILED: errors in the last_beat run of the extra bench"; exit 1; \
	else \
	    echo "LAST BEAT NOT RUN: no verdict of the bench, status $$status, see $$log"; exit 1; \
	fi

# Extra bench's act_cadence run on the RTL, in the form of check-last-beat.
# Its failure line is the one that the revision 0x02 act_ready fault waits for.
ACT_CADENCE_DIR ?= $(CHECKS_DIR)/act_cadence

.PHONY: check-act-cadence

check-act-cadence:
	@mkdir -p $(ACT_CADENCE_DIR)
	@log=$(ACT_CADENCE_DIR)/run.log; \
	echo "$(POPPY) sim wce_extra_tb +test=act_cadence > $$log"; \
	status=0; \
	$(CHECK_RUN) $(POPPY) sim --threads 4 --timescale $(BENCH_TIMESCALE) --top wce_extra_tb +test=act_cadence \
	    $(if $(EXTRA_BENCH_DUT),-DWCE_DUT=$(EXTRA_BENCH_DUT) '-DWCE_CASES="$(EXTRA_BENCH_CASES)"') \
	    $(RTL_SOURCES) $(MACRO_MODELS) tests/wce_extra_tb.sv > $$log 2>&1 || status=$$?; \
	grep -E '^(test=|  |\[cycle|BEATS|BENCH)' $$log | head -n 80 || true; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log; then \
	    echo "ACT CADENCE PASSED"; \
	elif grep -q '^BENCH FAIL' $$log; then \
	    echo "ACT CADENCE FAILED: errors in the act_cadence run of the extra bench"; exit 1; \
	else \
	    echo "ACT CADENCE NOT RUN: no verdict of the bench, status $$status, see $$log"; exit 1; \
	fi

# Extra bench's core_pulse run on the RTL, in the same form. Its failure line
# is the one that the revision 0x02 fault of the configurations waits for.
CORE_PULSE_DIR ?= $(CHECKS_DIR)/core_pulse

.PHONY: check-core-pulse

check-core-pulse:
	@mkdir -p $(CORE_PULSE_DIR)
	@log=$(CORE_PULSE_DIR)/run.log; \
	echo "$(POPPY) sim wce_extra_tb +test=core_pulse > $$log"; \
	status=0; \
	$(CHECK_RUN) $(POPPY) sim --threads 4 --timescale $(BENCH_TIMESCALE) --top wce_extra_tb +test=core_pulse \
	    $(if $(EXTRA_BENCH_DUT),-DWCE_DUT=$(EXTRA_BENCH_DUT) '-DWCE_CASES="$(EXTRA_BENCH_CASES)"') \
	    $(RTL_SOURCES) $(MACRO_MODELS) tests/wce_extra_tb.sv > $$log 2>&1 || status=$$?; \
	grep -E '^(test=|\[cycle|BEATS|BENCH)' $$log | head -n 40 || true; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log; then \
	    echo "CORE PULSE PASSED"; \
	elif grep -q '^BENCH FAIL' $$log; then \
	    echo "CORE PULSE FAILED: errors in the core_pulse run of the extra bench"; exit 1; \
	else \
	    echo "CORE PULSE NOT RUN: no verdict of the bench, status $$status, see $$log"; exit 1; \
	fi

# SLVT share of the standard cells
check-vt:
	@mkdir -p $(CHECKS_DIR)
	python3 checks/check_vt.py $(CHECK_NETLIST) --top $(TOP) --max-share $(SLVT_SHARE) 2>&1 | tee $(CHECKS_DIR)/vt.log

# Standard-cell leakage of the final layout at SS, for a block that sets
# LEAKAGE_LIMIT_UW, then the same layout with every LVT cell made SLVT in
# memory, which must fail
LEAKAGE_DB   ?= $(FINAL_DB)
LEAKAGE_SPEF ?= $(PNR_DIR)/6_final.spef
LEAKAGE_DIR  := $(CHECKS_DIR)/leakage
LEAKAGE_RUN   = $(CHECK_ENV) CHECK_DB=$(LEAKAGE_DB) CHECK_SPEF=$(LEAKAGE_SPEF) LEAKAGE_LIMIT_UW=$(LEAKAGE_LIMIT_UW) \
                $(CHECK_RUN) $(LAYPNR) -exit checks/check_leakage.tcl

.PHONY: check-leakage

check-leakage:
	@mkdir -p $(LEAKAGE_DIR)
	@test -n "$(LEAKAGE_LIMIT_UW)" || { echo "CHECK FAILED: LEAKAGE_LIMIT_UW is not set for $(TOP)"; exit 1; }
	$(LEAKAGE_RUN) 2>&1 | tee $(LEAKAGE_DIR)/run.log
	grep -q '^CHECK PASSED' $(LEAKAGE_DIR)/run.log
	@log=$(LEAKAGE_DIR)/broken.log; \
	echo "$(LAYPNR) checks/check_leakage.tcl with every LVT cell made SLVT > $$log, must fail"; \
	CHECK_BREAK=1 $(LEAKAGE_RUN) > $$log 2>&1 || true; \
	grep -E '^(Broken copy|Leakage|CHECK)' $$log || tail -n 3 $$log; \
	if grep -q '^CHECK PASSED' $$log || ! grep -q '^CHECK FAILED: standard-cell leakage .* above' $$log; then \
	    echo "CHECK FAILED: the copy with SLVT cells in place of LVT was not refused"; exit 1; \
	fi; \
	echo "Broken copy refused as it must be: every LVT cell made SLVT"

# Utilization, outline and aspect ratio at the floorplan and after placement
check-util:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECK_DB=$(FLOORPLAN_DB) CHECK_STAGE=floorplan $(CHECK_RUN) $(LAYPNR) -exit checks/check_util.tcl \
	    2>&1 | tee $(CHECKS_DIR)/util.log
	$(CHECK_ENV) CHECK_DB=$(UTIL_DB) CHECK_STAGE=placed $(CHECK_RUN) $(LAYPNR) -exit checks/check_util.tcl \
	    2>&1 | tee -a $(CHECKS_DIR)/util.log
	test "$$(grep -c '^CHECK PASSED' $(CHECKS_DIR)/util.log)" -eq 2

# Clock arrival at the port registers, one session for each corner
check-port-skew:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in slow fast; do \
	    log=$(CHECKS_DIR)/port_skew_$$corner.log; \
	    $(CHECK_ENV) CHECK_DB=$(SKEW_DB) CHECK_CORNER=$$corner $(CHECK_RUN) $(LAYPNR) -exit \
	        checks/check_port_skew.tcl > $$log 2>&1 || status=1; \
	    grep -v '^read \|^\[INFO' $$log || true; \
	    grep -q '^CHECK PASSED' $$log || status=1; \
	done; \
	exit $$status

# Taps on the clock nets of the port registers after the tree stage, then the
# same database with one clock gate moved onto a port-register leaf, which
# must fail
TAPS_DB ?= $(PNR_DIR)/3_cts.odb

check-port-taps:
	@mkdir -p $(CHECKS_DIR)/port_taps
	$(CHECK_ENV) CHECK_DB=$(TAPS_DB) $(CHECK_RUN) $(LAYPNR) -exit checks/check_port_taps.tcl \
	    2>&1 | tee $(CHECKS_DIR)/port_taps/run.log
	grep -q '^CHECK PASSED' $(CHECKS_DIR)/port_taps/run.log
	@log=$(CHECKS_DIR)/port_taps/broken.log; \
	echo "$(LAYPNR) checks/check_port_taps.tcl with one clock gate moved > $$log, must fail"; \
	$(CHECK_ENV) CHECK_DB=$(TAPS_DB) CHECK_BREAK=1 $(CHECK_RUN) $(LAYPNR) -exit checks/check_port_taps.tcl \
	    > $$log 2>&1 || true; \
	grep -E '^(Moved|Taps on|CHECK)' $$log || true; \
	if grep -q '^CHECK PASSED' $$log || ! grep -q '^Moved .*/CLK from ' $$log \
	   || ! grep -Eq ' 1  clock-gate clock pin ' $$log || ! grep -q '^CHECK FAILED: [0-9]* taps' $$log; then \
	    echo "CHECK FAILED: the clock gate moved onto a port-register leaf was not refused"; exit 1; \
	fi; \
	echo "Broken copy refused as it must be: one clock gate on a port-register leaf"

# Sixteen copies of the hand-off abstract, with its timing views
check-copies:
	@mkdir -p $(CHECKS_DIR)/copies
	@test -f $(COPIES_LEF) || { echo "CHECK FAILED: no $(COPIES_LEF), make handoff first"; exit 1; }
	$(PNR_ENV) CHECK_DIR=$(CHECKS_DIR)/copies COPIES_LEF=$(COPIES_LEF) COPIES_LIBS="$(COPIES_LIBS)" \
	    $(CHECK_RUN) $(LAYPNR) -exit checks/check_copies.tcl 2>&1 | tee $(CHECKS_DIR)/copies/run.log
	grep -q '^CHECK PASSED' $(CHECKS_DIR)/copies/run.log

# Hand-off constraints read back on the netlist and SPEF of each corner. Two
# broken copies of one file must then fail for their own fault: one names a
# port that does not exist, the other lacks the input delays of a port.
SDC_CHECK_DIR  := $(CHECKS_DIR)/handoff_sdc
SDC_CHECK_RUN   = $(CHECK_ENV) CHECK_DIR=$(SDC_CHECK_DIR) CHECK_VIEWS=$(HANDOFF_DIR) \
                  $(CHECK_RUN) $(LAYPNR) -exit checks/check_handoff_sdc.tcl
SDC_CHECK_LINES = grep -E '^(Constraints|Views|Clock|Objects|Ports|Worst|CHECK|Error|\[ERROR|  )' $$log || tail -n 5 $$log
BROKEN_SDC     := $(HANDOFF_DIR)/$(TOP)_func_slow.sdc

check-handoff-sdc:
	@mkdir -p $(SDC_CHECK_DIR)
	@status=0; \
	for grade in $(GRADES); do \
	    name=$${grade%%:*}; \
	    for mode in func shift; do \
	        for corner in slow fast; do \
	            sdc=$(HANDOFF_DIR)/$${name}_$${mode}_$$corner.sdc; \
	            log=$(SDC_CHECK_DIR)/$${name}_$${mode}_$$corner.log; \
	            echo "$(LAYPNR) checks/check_handoff_sdc.tcl $$sdc > $$log"; \
	            CHECK_CORNER=$$corner CHECK_SDC=$$sdc $(SDC_CHECK_RUN) > $$log 2>&1 || status=1; \
	            $(SDC_CHECK_LINES); \
	            grep -q '^CHECK PASSED' $$log || status=1; \
	        done; \
	    done; \
	done; \
	for fault in port delay; do \
	    sdc=$(SDC_CHECK_DIR)/broken_$$fault.sdc; \
	    log=$(SDC_CHECK_DIR)/broken_$$fault.log; \
	    case $$fault in \
	        port)  sed '/^set_case_analysis/s/{scan_en}/{scan_enable}/' $(BROKEN_SDC) > $$sdc; \
	               expected="get_ports scan_enable matches nothing" ;; \
	        delay) grep -v '^set_input_delay .*{wgt_valid}\]$$' $(BROKEN_SDC) > $$sdc; \
	               expected="wgt_valid has no set_input_delay" ;; \
	    esac; \
	    echo "$(LAYPNR) checks/check_handoff_sdc.tcl $$sdc > $$log, must fail"; \
	    if cmp -s $(BROKEN_SDC) $$sdc; then \
	        echo "CHECK FAILED: $$sdc is no broken copy of $(BROKEN_SDC)"; status=1; continue; \
	    fi; \
	    CHECK_CORNER=slow CHECK_SDC=$$sdc $(SDC_CHECK_RUN) > $$log 2>&1 || true; \
	    $(SDC_CHECK_LINES); \
	    if grep -q '^CHECK PASSED' $$log || ! grep -q '^CHECK FAILED' $$log || ! grep -qF "$$expected" $$log; then \
	        echo "CHECK FAILED: the broken copy $$sdc was not refused for its fault ($$expected)"; status=1; \
	    else \
	        echo "Broken copy refused as it must be: $$expected"; \
	    fi; \
	done; \
	exit $$status

# Hand-off views from the final database, one session for each corner. The
# final netlist is written in the same session as that database. The
# stand-alone constraints take one session for each mode and corner, because
# their port delays hold the clock latency of that corner.
$(FINAL_NETLIST): $(FINAL_DB) ;

handoff: $(FINAL_DB) $(FINAL_GDS) $(FINAL_NETLIST)
	@mkdir -p $(HANDOFF_DIR) $(dir $(HANDOFF_SDC))
	grep -v '^[[:space:]]*set_driving_cell' $(FUNC_SDC) > $(HANDOFF_SDC)
	for corner in slow fast; do \
	    $(PNR_ENV) HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(HANDOFF_SDC) \
	        HANDOFF_CORNER=$$corner $(LAYPNR) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_DIR)/$$corner.log; \
	done
	rm -f $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
	for grade in $(GRADES); do \
	    name=$${grade%%:*}; period=$${grade##*:}; \
	    for corner in slow fast; do \
	        for mode_sdc in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
	            mode=$${mode_sdc%%:*}; \
	            $(PNR_ENV) CLK_PERIOD_PS=$$period HANDOFF_NAME=$$name BUILD_ROOT=$(BUILD_ROOT) \
	                HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(dir $(HANDOFF_SDC))$$name \
	                HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_MODE_SDC=$${mode_sdc#*:} \
	                $(LAYPNR) -exit flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/sdc_$${name}_$${mode}_$$corner.log; \
	        done; \
	    done; \
	done
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	cp $(FINAL_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(PNR_DIR)/6_final_spares.txt $(HANDOFF_DIR)/$(TOP)_spares.txt
	cp $(PNR_DIR)/6_final_revision_cells.txt $(HANDOFF_DIR)/$(TOP)_revision_cells.txt
	ls -l $(HANDOFF_DIR)

# ==============================================================================
# SRAM derate study
# ==============================================================================
# A study, not part of the sign-off. The SRAMs' typical view is timed with
# corner ratios of the kit's cells in place of its extra derate, one session
# for each mode and corner. The database is only read, never rebuilt here.
# Every session runs, and the study fails if any class of any session is
# below 0 ps.
STUDY_DIR      ?= $(BUILD)/study
STUDY_DB       ?= $(PNR_DIR)/6_final.odb
STUDY_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
STUDY_THREADS  ?= 4
STUDY_ENV       = $(PNR_ENV) PNR_THREADS=$(STUDY_THREADS) STUDY_THREADS=$(STUDY_THREADS) SHIFT_SDC=$(SHIFT_SDC) \
                  STUDY_DIR=$(STUDY_DIR) STUDY_DB=$(STUDY_DB) STUDY_SPEF_DIR=$(STUDY_SPEF_DIR)

.PHONY: sram-study

sram-study:
	@mkdir -p $(STUDY_DIR)
	rm -f $(STUDY_DIR)/sram_derates.tcl $(STUDY_DIR)/sram_derate.txt
	python3 study/liberty_ratios.py --kit $(KIT_DIR) --out $(STUDY_DIR)/sram_derates.tcl \
	    2>&1 | tee $(STUDY_DIR)/liberty_ratios.txt
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        echo "$(LAYPNR) study/sram_derate.tcl, mode $$mode, corner $$corner"; \
	        $(STUDY_ENV) STUDY_MODE=$$mode STUDY_CORNER=$$corner $(LAYPNR) -exit study/sram_derate.tcl \
	            2>&1 | tee $(STUDY_DIR)/sram_derate_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	cat $(foreach run,func_slow func_fast shift_slow shift_fast,$(STUDY_DIR)/sram_derate_$(run).txt) \
	    > $(STUDY_DIR)/sram_derate.txt || status=1; \
	grep -h '^CHECK' $(STUDY_DIR)/sram_derate.txt || true; \
	if [ $$(grep -c '^CHECK PASSED' $(STUDY_DIR)/sram_derate.txt) -ne 4 ]; then status=1; fi; \
	exit $$status

# ==============================================================================
# SLVT cells by stage
# ==============================================================================
# Worst setup path and leakage of every SLVT cell of the final database, one
# session at SS and one at TT. The database is only read.
.PHONY: vt-cells

vt-cells:
	@mkdir -p $(VT_DIR)
	rm -f $(VT_DIR)/vt_cells_slow.* $(VT_DIR)/vt_cells_typical.*
	for corner in slow typical; do \
	    $(PNR_ENV) PNR_THREADS=$(VT_THREADS) VT_CORNER=$$corner VT_DB=$(VT_DB) VT_SPEF=$(VT_SPEF) \
	    VT_SRAM_SDC=$(VT_SRAM_SDC) VT_OUT=$(VT_DIR)/vt_cells_$$corner \
	        $(CHECK_RUN) $(LAYPNR) -exit flow/report_vt_cells.tcl 2>&1 | tee $(VT_DIR)/vt_cells_$$corner.log; \
	    grep -q '^wrote ' $(VT_DIR)/vt_cells_$$corner.log; \
	done

# ==============================================================================
# Hold buffers by endpoint class
# ==============================================================================
# The report fails when the layout holds more than HOLD_LIMIT hold buffers,
# more in a class than HOLD_CLASS_LIMITS allows (CLASS=COUNT, or classes
# joined by + for their sum, entries separated by semicolons), or a buffer
# or delay cell whose output drives nothing. A second run cuts
# the output of HOLD_BREAK, by default the head of the first chain of the
# report, in memory, and must fail.
# The database is only read, so a stale one is judged as it stands and never
# rebuilt from here.
HOLD_DIR          ?= $(BUILD)/hold
HOLD_DB           ?= $(FINAL_DB)
HOLD_LIMIT        ?= 1400
HOLD_SHARE        ?=
HOLD_CLASS_LIMITS ?=
HOLD_BREAK        ?=
HOLD_ENV           = HOLD_DB=$(HOLD_DB) HOLD_LIMIT=$(HOLD_LIMIT) HOLD_SHARE=$(HOLD_SHARE) \
                     HOLD_CLASS_LIMITS="$(HOLD_CLASS_LIMITS)"

.PHONY: hold-buffers

hold-buffers:
	@mkdir -p $(HOLD_DIR)
	@test -f $(HOLD_DB) || { echo "CHECK FAILED: no $(HOLD_DB) to report"; exit 1; }
	rm -f $(HOLD_DIR)/hold_buffers.rpt
	$(HOLD_ENV) HOLD_REPORT=$(HOLD_DIR)/hold_buffers.rpt HOLD_CHAINS=$(HOLD_DIR)/hold_chains.txt \
	    $(LAYPNR) -exit flow/report_hold_buffers.tcl 2>&1 | tee $(HOLD_DIR)/hold_buffers.log
	grep -q '^CHECK PASSED' $(HOLD_DIR)/hold_buffers.log
	@log=$(HOLD_DIR)/broken.log; \
	broken="$(HOLD_BREAK)"; \
	[ -n "$$broken" ] || broken=$$(awk 'NR == 1 { print $$1 }' $(HOLD_DIR)/hold_chains.txt); \
	[ -n "$$broken" ] || { echo "CHECK FAILED: no hold buffer in $(HOLD_DIR)/hold_chains.txt to cut"; exit 1; }; \
	echo "$(LAYPNR) flow/report_hold_buffers.tcl with the output of $$broken cut > $$log, must fail"; \
	$(HOLD_ENV) HOLD_REPORT=$(HOLD_DIR)/broken.rpt HOLD_BREAK=$$broken \
	HOLD_CHAINS=$(HOLD_DIR)/broken_chains.txt $(LAYPNR) -exit flow/report_hold_buffers.tcl > $$log 2>&1 || true; \
	grep -E '^(Broken copy|Open outputs|CHECK)' $$log || tail -n 3 $$log; \
	if grep -q '^CHECK PASSED' $$log || ! grep -q '^CHECK FAILED: 1 buffer or delay cell outputs drive nothing' $$log; then \
	    echo "CHECK FAILED: the copy with $$broken open was not refused"; exit 1; \
	fi; \
	echo "Broken copy refused as it must be: $$broken drives nothing"

# ==============================================================================
# Hold at FF, macro alone and in a parent
# ==============================================================================
# The macro is timed alone on its netlist and sign-off FF parasitics, with its
# functional constraints at 1.0 GHz, and then as each count of copies in
# PARENT_COPIES inside a generated parent, whose tree takes the offset that a
# first parent of one copy measured. Each parent comes with the port nets of
# its copies as parent nets, and PARENT_HOOK holds the timer settings that
# make every copy time alike. The netlist and parasitics default to the views
# of the current build. Last, a parent with one capture flop taken out must be
# refused for it.
PARENT_DIR           ?= $(BUILD)/parent
PARENT_MACRO_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v
PARENT_SPEF          ?= $(BUILD)/signoff/$(TOP)/parasitics/FF.spef
PARENT_COPIES        ?= 1 2 16
PARENT_THREADS       ?= 4
PARENT_CLK_PERIOD_PS ?= 1000
PARENT_HOOK          ?= tools/parent_timer.tcl

PARENT_ENV   = KIT_DIR=$(KIT_DIR) MACRO_TOP=$(TOP) MACRO_NETLIST=$(PARENT_MACRO_NETLIST) \
               MACRO_SPEF=$(PARENT_SPEF) FUNC_SDC=$(FUNC_SDC) CLK_PERIOD_PS=$(PARENT_CLK_PERIOD_PS) \
               PARENT_THREADS=$(PARENT_THREADS) PARENT_ALONE=$(PARENT_DIR)/alone PARENT_HOOK=$(PARENT_HOOK)
PARENT_TIMER = $(CHECK_RUN) $(LAYPNR) -exit flow/parent_hold.tcl
PARENT_LINES = grep -E '^(CHECK|Error|\[ERROR|Parasitics( of|:)|Parent registers|Clock pins|time after)' $$log || tail -n 5 $$log

.PHONY: parent-hold

parent-hold:
	@mkdir -p $(PARENT_DIR)/alone
	@log=$(PARENT_DIR)/alone/run.log; \
	echo "$(LAYPNR) flow/parent_hold.tcl, macro alone > $$log"; \
	$(PARENT_ENV) PARENT_RUN=alone PARENT_OUT=$(PARENT_DIR)/alone $(PARENT_TIMER) > $$log 2>&1; \
	$(PARENT_LINES); \
	grep -q '^CHECK PASSED' $$log || { echo "CHECK FAILED: the macro alone gave no verdict, see $$log"; exit 1; }
	@dir=$(PARENT_DIR)/calibration; \
	log=$$dir/run.log; \
	mkdir -p $$dir; \
	rm -f $$dir/offsets.tsv; \
	python3 flow/parent_netlist.py --netlist $(PARENT_MACRO_NETLIST) --top $(TOP) \
	    --ports $(PARENT_DIR)/alone/ports.tsv --insertion $(PARENT_DIR)/alone/insertion.tsv \
	    --kit $(KIT_DIR) --copies 1 --out $$dir/$(TOP)_parent.v --balance $$dir/balance.tsv \
	    --spef $(PARENT_SPEF) --parasitics $$dir/$(TOP)_parent.spef \
	    || { echo "CHECK FAILED: no parent netlist for the calibration"; exit 1; }; \
	echo "$(LAYPNR) flow/parent_hold.tcl, calibration of the parent tree > $$log"; \
	$(PARENT_ENV) PARENT_RUN=parent PARENT_NETLIST=$$dir/$(TOP)_parent.v PARENT_OUT=$$dir \
	    PARENT_PARASITICS=$$dir/$(TOP)_parent.spef $(PARENT_TIMER) > $$log 2>&1 || true; \
	test -s $$dir/offsets.tsv || { echo "CHECK FAILED: the calibration measured no offsets, see $$log"; exit 1; }; \
	cat $$dir/offsets.tsv
	@status=0; \
	for copies in $(PARENT_COPIES); do \
	    dir=$(PARENT_DIR)/copies$$copies; \
	    log=$$dir/run.log; \
	    mkdir -p $$dir; \
	    python3 flow/parent_netlist.py --netlist $(PARENT_MACRO_NETLIST) --top $(TOP) \
	        --ports $(PARENT_DIR)/alone/ports.tsv --insertion $(PARENT_DIR)/alone/insertion.tsv \
	        --kit $(KIT_DIR) --copies $$copies --out $$dir/$(TOP)_parent.v --balance $$dir/balance.tsv \
	        --correction $(PARENT_DIR)/calibration/offsets.tsv \
	        --spef $(PARENT_SPEF) --parasitics $$dir/$(TOP)_parent.spef \
	        || { echo "CHECK FAILED: no parent netlist, copies $$copies"; status=1; continue; }; \
	    echo "$(LAYPNR) flow/parent_hold.tcl, copies $$copies > $$log"; \
	    $(PARENT_ENV) PARENT_RUN=parent PARENT_NETLIST=$$dir/$(TOP)_parent.v PARENT_OUT=$$dir \
	        PARENT_PARASITICS=$$dir/$(TOP)_parent.spef $(PARENT_TIMER) > $$log 2>&1 || status=1; \
	    $(PARENT_LINES); \
	    test -f $$dir/hold_table.txt && cat $$dir/hold_table.txt; \
	    grep -q '^CHECK PASSED' $$log || { echo "CHECK FAILED: copies $$copies, see $$log"; status=1; }; \
	done; \
	dir=$(PARENT_DIR)/broken; \
	log=$$dir/run.log; \
	good=$(PARENT_DIR)/copies$(firstword $(PARENT_COPIES))/$(TOP)_parent.v; \
	expected="parent registers, not one"; \
	mkdir -p $$dir; \
	sed '0,/_capture (/{/_capture (/d}' $$good > $$dir/$(TOP)_parent.v; \
	if cmp -s $$good $$dir/$(TOP)_parent.v; then \
	    echo "CHECK FAILED: $$dir/$(TOP)_parent.v is no broken copy of $$good"; exit 1; \
	fi; \
	echo "$(LAYPNR) flow/parent_hold.tcl, one capture flop taken out > $$log, must fail"; \
	$(PARENT_ENV) PARENT_RUN=parent PARENT_NETLIST=$$dir/$(TOP)_parent.v PARENT_OUT=$$dir \
	    PARENT_PARASITICS=$$(dirname $$good)/$(TOP)_parent.spef $(PARENT_TIMER) > $$log 2>&1 || true; \
	$(PARENT_LINES); \
	if grep -q '^CHECK PASSED' $$log || ! grep -q "^CHECK FAILED: .*$$expected" $$log; then \
	    echo "CHECK FAILED: the broken parent was not refused for its missing flop"; status=1; \
	else \
	    echo "Broken parent refused as it must be: $$expected"; \
	fi; \
	exit $$status

# ==============================================================================
# SRAM clock arrivals
# ==============================================================================
# Clock arrival at every SRAM clock pin against the mean of the clk flops,
# one session for each corner. The database is only read, never rebuilt.
CLOCKS_DIR ?= $(BUILD)/clocks
CLOCKS_DB  ?= $(PNR_DIR)/6_final.odb

.PHONY: sram-clocks

sram-clocks:
	@mkdir -p $(CLOCKS_DIR)
	@test -f $(CLOCKS_DB) || { echo "no $(CLOCKS_DB) to report"; exit 1; }
	rm -f $(CLOCKS_DIR)/sram_clocks.txt $(CLOCKS_DIR)/sram_clocks_{slow,typical,fast}.txt
	for corner in slow typical fast; do \
	    $(PNR_ENV) CLOCKS_DB=$(CLOCKS_DB) CLOCKS_DIR=$(CLOCKS_DIR) CLOCKS_CORNER=$$corner \
	        $(LAYPNR) -exit flow/report_sram_clocks.tcl 2>&1 | tee $(CLOCKS_DIR)/sram_clocks_$$corner.log; \
	done
	cat $(foreach corner,slow typical fast,$(CLOCKS_DIR)/sram_clocks_$(corner).txt) > $(CLOCKS_DIR)/sram_clocks.txt

# ==============================================================================
# Metal-only ECO
# ==============================================================================
# The change on a copy of the base's final database first, then repair
# rounds, each judged by the sign-off's timing of the
# 1.1 GHz grade on its own output folder. A round that finds nothing to
# repair ends the loop; after the last round the final session writes the
# ECO's database. Each session's edit log, touched nets and spares are
# joined in the ECO's folder.
# The sessions write their run-time constraint copy to the rounds' folder,
# never to the base's.
ECO_SESSION = $(LAYOUT_ENV) PNR_DIR=$(ECO_ROUNDS) ECO_TIMER_HOOK=tools/eco_timer.tcl $(LAYPNR) -exit flow/eco_metal.tcl
ECO_SIGNOFF = signoff run $(ECO_TIMING_CONFIG) --only slack -j $(PNR_THREADS)

$(ECO_PNR_DIR)/6_final.odb: $(call stamps,$(PNR_DIR)/6_final.odb $(ECO_CHANGE) flow/eco_metal.tcl flow/eco_spares.tcl \
                              flow/eco_timing.py tools/eco_timer.tcl $(FUNC_INPUTS) $(SHIFT_SDC) $(ECO_TIMING_CONFIG) \
                                $(ECO_PATCH)) \
                            $(ECO_BASE_TIMING)/hold_ends.tsv
	$(ECO_GIVEN)
	$(MAKE) --no-print-directory gds
	test -f $(HANDOFF_DIR)/$(TOP).lef || $(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco-base-check eco-source
	rm -rf $(ECO_ROUNDS) $(ECO_PNR_DIR)
	mkdir -p $(ECO_ROUNDS)/0 $(ECO_PNR_DIR)
	ECO_STEP=change ECO_START_DB=$(PNR_DIR)/6_final.odb ECO_OUT=$(ECO_ROUNDS)/0 ECO_CHANGE="$(ECO_CHANGE)" \
	    ECO_BASE_TIMING=$(ECO_BASE_TIMING) $(ECO_SESSION) 2>&1 | tee $(ECO_ROUNDS)/0/eco.log
	@round=0; \
	while true; do \
	    dir=$(ECO_ROUNDS)/$$round; \
	    echo "$(ECO_SIGNOFF) -D layout=$$dir --out $$dir/timing"; \
	    $(ECO_SIGNOFF) -D layout=$$dir --out $$dir/timing > $$dir/timing.log 2>&1 || true; \
	    tail -n 1 $$dir/timing.log; \
	    python3 flow/eco_timing.py $$dir/timing/report.json --label "after round $$round" \
	        --hold-ends $$dir/timing/hold_ends.tsv; \
	    [ $$round -lt $(ECO_REPAIR_ROUNDS) ] || { echo "ECO: repair stops after round $$round"; break; }; \
	    next=$$((round + 1)); \
	    mkdir -p $(ECO_ROUNDS)/$$next; \
	    ECO_STEP=repair ECO_START_DB=$$dir/eco.odb ECO_OUT=$(ECO_ROUNDS)/$$next ECO_TIMING=$$dir/timing \
	        ECO_BASE_ENDS=$(ECO_ROUNDS)/0/ends_base.tsv $(ECO_SESSION) > $(ECO_ROUNDS)/$$next/eco.log 2>&1 \
	        || { tail -n 20 $(ECO_ROUNDS)/$$next/eco.log; exit 1; }; \
	    grep -E '^(Offset|Repair|ECO: (hold|slew|take))' $(ECO_ROUNDS)/$$next/eco.log || true; \
	    if [ "$$(cat $(ECO_ROUNDS)/$$next/repairs.txt)" = 0 ]; then \
	        echo "ECO: round $$next finds nothing to repair"; break; \
	    fi; \
	    round=$$next; \
	done; \
	echo $$round > $(ECO_ROUNDS)/last.txt; \
	for step in $$(seq 0 $$round); do cat $(ECO_ROUNDS)/$$step/eco_nets.txt; done | sort -u > $(ECO_PNR_DIR)/eco_nets.txt; \
	{ for step in $$(seq 0 $$round); do sed '/^touched nets /,$$d' $(ECO_ROUNDS)/$$step/eco_edits.txt; done; \
	  echo "touched nets $$(wc -l < $(ECO_PNR_DIR)/eco_nets.txt)"; \
	  sed 's/^/  /' $(ECO_PNR_DIR)/eco_nets.txt; } > $(ECO_PNR_DIR)/eco_edits.txt; \
	for step in $$(seq 0 $$round); do cat $(ECO_ROUNDS)/$$step/eco_spares_used.txt; done > $(ECO_PNR_DIR)/eco_spares_used.txt
	ECO_STEP=final ECO_START_DB=$(ECO_ROUNDS)/$$(cat $(ECO_ROUNDS)/last.txt)/eco.odb ECO_OUT=$(ECO_PNR_DIR) \
	    $(ECO_SESSION) 2>&1 | tee $(ECO_PNR_DIR)/6_final.log

# Setup and hold of every end that the ECO's edits reach, in both modes at
# both corners, on the sign-off's parasitics of the ECO at 909 ps
ECO_PATHS_DIR    ?= $(ECO_DIR)/paths
ECO_PATHS_TIMING ?= $(BUILD)/signoff/$(TOP)_eco_1g1

.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	$(LAYOUT_ENV) PNR_DIR=$(ECO_PATHS_DIR) ECO_TIMER_HOOK=tools/eco_timer.tcl PATHS_DB=$(ECO_PNR_DIR)/6_final.odb \
	    PATHS_DIR=$(ECO_PATHS_DIR) PATHS_TIMING=$(ECO_PATHS_TIMING) PATHS_NETS=$(ECO_PNR_DIR)/eco_nets.txt \
	    PATHS_EDITS=$(ECO_PNR_DIR)/eco_edits.txt $(CHECK_RUN) $(LAYPNR) -exit flow/eco_paths.tcl \
	    2>&1 | tee $(ECO_PATHS_DIR)/run.log
	grep -q '^ECO paths: ' $(ECO_PATHS_DIR)/run.log

# ==============================================================================
# Mutant survivors, side by side
# ==============================================================================
# Each mutant runs beside the original in tests/mutants/wce_pair_tb.sv, one
# run per seed, from a copy whose modules carry the prefix mutant_. Mutant 6
# of the draw, whose result beats differ, must then fail the same bench.
PAIR_SIM = $(CHECK_RUN) $(POPPY) sim --threads 4 --timescale 1ns/1ps --top wce_pair_tb

.PHONY: mutant-pairs

mutant-pairs:
	@rm -rf $(MUTANT_DIR)/pairs
	@mkdir -p $(MUTANT_DIR)/pairs
	@status=0; \
	for mutant in $(MUTANT_PAIRS) faults/$(MUTANT_VISIBLE); do \
	    name=$$(basename $$mutant); \
	    copy=$(MUTANT_DIR)/pairs/$$name; \
	    sh tests/mutants/make_copy.sh tests/mutants/$$mutant.patch $$copy mutant_ \
	        || { echo "PAIRS FAILED: tests/mutants/$$mutant.patch does not apply"; status=1; continue; }; \
	    sources="$(RTL_SOURCES) $$(for file in $(RTL_SOURCES); do echo $$copy/$$file; done)"; \
	    seeds="$(MUTANT_SEEDS)"; \
	    [ $$mutant != faults/$(MUTANT_VISIBLE) ] || seeds=$(firstword $(MUTANT_SEEDS)); \
	    for seed in $$seeds; do \
	        log=$$copy/seed$$seed.log; \
	        result=0; \
	        $(PAIR_SIM) $$sources $(MACRO_MODELS) tests/mutants/wce_pair_tb.sv +seed=$$seed \
	            +cycles=$(MUTANT_CYCLES) > $$log 2>&1 || result=$$?; \
	        summary="$$name seed $$seed: $$(grep -h '^PAIR differences' $$log || echo 'no summary')"; \
	        if [ $$mutant = faults/$(MUTANT_VISIBLE) ]; then \
	            if [ $$result -ne 0 ] && grep -q '^PAIR .* result_beats_differing=[1-9]' $$log; then \
	                echo "refused as it must be, $$summary"; \
	            else \
	                echo "PAIRS FAILED: $$name was not refused, see $$log"; status=1; \
	            fi; \
	        elif [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log; then \
	            echo "$$summary"; \
	        else \
	            echo "PAIRS FAILED: $$summary, see $$log"; grep -m 5 'DIFFERENCE\|BENCH FAIL' $$log || true; status=1; \
	        fi; \
	    done; \
	done; \
	exit $$status

# ==============================================================================
# SRAM clock tap loads
# ==============================================================================
# The nets above every SRAM clock pin with their loads and the tree-stage steps
# that put each clock gate there, on a tree-stage database (placement
# estimate) or a final one (TRACE_SPEF), with optional in-memory changes. The
# databases are only read; the session writes to TRACE_DIR alone.
TRACE_DIR         ?= $(BUILD)/trace
TRACE_DB          ?= $(PNR_DIR)/3_1_tree.odb
TRACE_SPEF        ?=
TRACE_LOG         ?= $(PNR_DIR)/3_cts.log
TRACE_WHATIF      ?=
TRACE_NETS        ?=
TRACE_GATES       ?=
TRACE_HOLD_CHAINS ?=
TRACE_THREADS     ?= 4

.PHONY: trace-tap-loads

trace-tap-loads:
	@mkdir -p $(TRACE_DIR)
	@test -f $(TRACE_DB) || { echo "no $(TRACE_DB) to trace"; exit 1; }
	$(LAYOUT_ENV) PNR_DIR=$(TRACE_DIR) PNR_THREADS=$(TRACE_THREADS) TRACE_DB=$(TRACE_DB) TRACE_SPEF=$(TRACE_SPEF) \
	    TRACE_LOG=$(TRACE_LOG) TRACE_WHATIF="$(TRACE_WHATIF)" TRACE_NETS="$(TRACE_NETS)" TRACE_GATES="$(TRACE_GATES)" \
	    TRACE_HOLD_CHAINS=$(TRACE_HOLD_CHAINS) \
	    $(LAYPNR) -exit flow/trace_tap_loads.tcl 2>&1 | tee $(TRACE_DIR)/trace_tap_loads.log
