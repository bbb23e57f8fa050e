# ============================================================================
# tca_chip-eco.toml: sign-off of the power-virus ECO
# ============================================================================

include = ["signoff/tca_chip.limits.toml", "signoff/tca_chip.crossings.toml"]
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

[power]
workload = "+test=virus"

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
keep   = ["ports", "netlist", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_*", "clock_balance*", "FILLER_*", "ANTENNA_*"]
reason = "The ECO moves bunched clock buffers of the tree, places the fill cells again and may add antenna diodes on rerouted nets; it adds straps and vias, and the router may rework any signal wire"

# A signal wire drawn into a reserved position of the frozen database must
# fail the check that the straps' positions were kept free
[[fault]]
name    = "signal_in_reserved_position"
needs   = ["build/flow/results/ihp-sg13g2/tca_chip/base/6_final.odb"]
build   = "env PROBE_PLACE=inside PROBE_DB_IN=build/flow/results/ihp-sg13g2/tca_chip/base/6_final.odb PROBE_DB_OUT=build/flow/results/ihp-sg13g2/tca_chip/base/6_final.odb openroad -no_init -threads 1 -exit tests/faults/reserved_wire.tcl"
command = "make check-reserved"
says    = "signal shapes inside"

# ----------------------------------------------------------------------------
# Macros, modes and corners, as for the frozen design
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_m40C.lib"]
