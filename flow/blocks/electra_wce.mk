# ==============================================================================
# electra_wce.mk
# Make settings of the electra_wce block
# ==============================================================================

# The block keeps the folder and command sequence of its earlier releases.
BUILD       ?= $(BUILD_ROOT)
DESIGN_FILE := design.json
INST_PREFIX :=

# One layout serves both speed grades. It is built for the 1.1 GHz grade,
# and each sign-off configuration sets its own grade's period.
LAYOUT_CLK_PERIOD_PS ?= 909

SIGNOFF_CONFIGS := signoff/electra_wce.toml signoff/electra_wce_1g1.toml

# Stand-alone constraints of each speed grade, as name:period. The 1.0 GHz
# grade keeps the names of earlier releases.
GRADES := electra_wce:1000 electra_wce_1g1:909

# The slow view's minimum period must leave 9 ps of the 1.1 GHz grade.
MIN_PERIOD_LIMITS := clk=900 ctl_clk=1800

# The abstract stays release 1.3's, byte for byte, and the standard cells
# leak no more at SS than release 1.6's 529.7 uW.
BLOCK_CHECKS     := check-abstract check-leakage
LEAKAGE_LIMIT_UW := 529.7

# Hold buffers at most 1,100, and at most 40 on the phase banks' address and
# write data, where release 1.6's layout held 1,357 and 201 (17 + 184).
HOLD_LIMIT        := 1100
HOLD_CLASS_LIMITS := fakeram_256x64 address+fakeram_256x64 write data=40
