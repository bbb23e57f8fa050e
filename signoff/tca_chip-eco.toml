# ============================================================================
# tca_chip-eco.toml: sign-off of the power-virus ECO
# ============================================================================

include = ["signoff/tca_chip.limits.toml", "signoff/tca_chip.crossings.toml", "signoff/tca_chip.setup.toml"]
design  = "design.json"
patience = 4

[vars]
frozen = "build/flow/results/ihp-sg13g2/tca_chip/base"
eco    = "build/flow/results/ihp-sg13g2/tca_chip/eco"

# The ECO changes no logic, so the synthesized netlist stays the frozen one
[files]
synth = "$frozen/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# The virus run's windows of every channel tracking and searching, with the
# record port streaming; its first epoch keeps the reset length and is left
# out, as in the tracking run of the frozen design
[power]
workload = "+test=virus"
mode     = "func"
corner   = "typ_1p20V_25C"
from_ns  = "virus_window_start_ns"
to_ns    = "virus_window_end_ns"

# Static drop is linear in current, so the specification's 2% at 1.25
# times the virus power is 1.6% at the virus power. The bar is a goal on
# the drop figure, because the command refuses a [limits] value for a bar
# that the locked limits already set.
[[goal]]
figure = "ir_drop_pct"
max = 1.6

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

[frozen]
start  = "$frozen/6_final.odb"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "The ECO adds straps and vias, places the fill cells again and may add antenna diodes on rerouted nets, and the router may rework any signal wire. It spreads only clock buffers that drive two or more sinks and bunch over the lane flop fields; on route-s5's database none did, so the tree stays. Its timing round on its own routed wires adds wire buffers (pwr_eco_wire_*) and hold delay cells (pwr_hold_eco_*), which change the netlist but not the logic"

# A signal wire drawn into a reserved position of the frozen database must
# fail the check that the straps' positions were kept free
[[fault]]
name    = "signal_in_reserved_position"
needs   = ["build/flow/results/ihp-sg13g2/tca_chip/base/6_final.odb"]
build   = "env PROBE_PLACE=inside PROBE_DB_IN=build/flow/results/ihp-sg13g2/tca_chip/base/6_final.odb PROBE_DB_OUT=build/flow/results/ihp-sg13g2/tca_chip/base/6_final.odb openroad -no_init -threads 1 -exit tests/faults/reserved_wire.tcl"
command = "make check-reserved"
says    = "signal shapes inside"
