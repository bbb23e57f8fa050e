# ============================================================================
# tca_chip.setup.toml: what the frozen design and its ECO are judged with
# ============================================================================

# Included by tca_chip.toml and tca_chip-eco.toml: the macros, the modes and
# corners, the output pads' board load, the coverage points that no input
# reaches and the layout decks' settings.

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

# Corners, with the pad cells' Liberty beside the standard cells'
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
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Output pads at the board's load. Their Liberty caps the pad pin at about
# 2 pF, below the specification's 10 pF, while their delay tables reach
# 15 pF (10 pF for the tri-state pad), so the pins are held to the tables'
# range instead.
[[timing.macro_pin]]
name   = ["u_pad_mp_clk/pad", "u_pad_mp_data*/pad", "u_pad_mp_valid/pad", "u_pad_mp_epoch/pad",
          "u_pad_scan_out*/pad", "u_pad_spi_miso/pad"]
reason = "board load of 10 pF on an output pad whose Liberty limit is about 2 pF and whose tables reach 15 pF (10 pF, the pad pin included, for the tri-state pad of spi_miso)"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "tca_mbist"
text   = ["if (dout0 != {32{check_value[1]}}) begin", "if (dout1 != {32{check_value[1]}}) begin"]
reason = "a BIST fail needs a faulty macro, and the SRAM models never return other data than was written"

[[coverage.exclude]]
module = "tca_lane_record"
text   = ["if (rec_channel != 2'd3) begin"]
reason = "the formatter addresses local channels 0 to 2 only, so rec_channel is never 3"

# ----------------------------------------------------------------------------
# Layout decks
# ----------------------------------------------------------------------------

# The kit's extra rules are left out, as the command's release bars leave
# them out for a design of over 10,000 cells (the command prints this on
# every run). At one thread their first part alone took over four hours on
# run route-s3's GDS, where it found 17 pSD.k markers at lone one-site fill
# cells, which the fill step has taken out since.
[decks]
extra_rules = false
