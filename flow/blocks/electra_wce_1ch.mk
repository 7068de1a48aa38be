# ==============================================================================
# electra_wce_1ch.mk
# Make settings of the electra_wce_1ch block
# ==============================================================================

# The derivative is built in a folder of its own. Its netlist names every
# cell below the instance of electra_wce in its top.
BUILD       ?= $(BUILD_ROOT)/electra_wce_1ch
DESIGN_FILE := design_1ch.json
INST_PREFIX := core.

# One speed grade, 1.0 GHz.
LAYOUT_CLK_PERIOD_PS ?= 1000

SIGNOFF_CONFIGS := signoff/electra_wce_1ch.toml
GRADES          := electra_wce_1ch:1000

# The slow view's minimum period is reported against the 1.0 GHz grade.
MIN_PERIOD_LIMITS := clk=1000 ctl_clk=2000

# The derivative's views must load beside electra_wce's without a clash.
BLOCK_CHECKS := check-side-by-side

# The extra bench's design and vector folder, as its configuration gives them
EXTRA_BENCH_DUT   := electra_wce_1ch
EXTRA_BENCH_CASES := tests/cases/one_channel/

# Hold buffers at most 4.0% of the standard cells; the record derives the
# bound class by class.
HOLD_SHARE := 4.0
