# ============================================================================
# tca_chip.toml: sign-off configuration of the TUMUT-TCA chip
# ============================================================================

include = ["signoff/tca_chip.limits.toml", "signoff/tca_chip.crossings.toml", "signoff/tca_chip.setup.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/tca_chip/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/tca_chip/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/tca_chip/base/6_final.gds"

# ----------------------------------------------------------------------------
# Power for the static IR of the frozen design
# ----------------------------------------------------------------------------

# Sustained tracking over the workload case's streams. The window leaves out
# the first epoch, which keeps its reset length of 1 ms whatever the register
# holds, and in which only the hand-over and code channels run and no record
# is sent. The supplies enter at the block pins on the six VDD and six VSS
# pads, so no sources are given.
[power]
workload = "test=workload"
mode     = "func"
corner   = "typ_1p20V_25C"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"
