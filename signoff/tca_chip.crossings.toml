# ============================================================================
# tca_chip.crossings.toml: crossings, exceptions and port entries of tca_chip
# ============================================================================

# ----------------------------------------------------------------------------
# Output pads against the board load
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_mp_clk/pad", "u_pad_mp_data*/pad", "u_pad_mp_valid/pad", "u_pad_mp_epoch/pad",
          "u_pad_scan_out*/pad", "u_pad_spi_miso/pad"]
reason = "the output pads' Liberty limits (about 2.1 pF, 1.2 ns) lie below the 10 pF board load of the specification, while their delay tables reach 15 pF"

# ----------------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------------

# Mission mode ignores scan_in, which the SDC times against clk with no delay
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.0]

# Tester timing while shifting
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_cdc.write_gray", "u_core.u_sample_cdc.read_gray", "u_core.u_sample_cdc.read_bin[4]",
          "u_core.u_sample_cdc.overflow_toggle"]
reason = "sample FIFO: Gray-coded write and read pointers, which change one bit per sample, and the overflow toggle, each into a two-stage synchronizer of the other clock; synthesis shares the top bit of the read pointer with its binary count"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_cdc.g_entry*.entry_data"]
reason = "sample FIFO words are read in clk only after the synchronized write pointer shows them written, and are not written again until the synchronized read pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle", "u_core.u_spi.response_toggle"]
reason = "SPI request and response toggles, one change per request, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.hold_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.req_write", "u_core.u_regs.u_rsp_rdata.q"]
reason = "SPI requests: address, data and direction are held in spi_sclk registers until the next transfer and are taken in clk only on the synchronized request toggle; read data is held in clk between responses and is taken by the shift register only once the synchronized response toggle has returned"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset pin into its two-stage reset synchronizer in clk"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_rst_chip.sync_stage2", "u_core.u_regs.sample_reset"]
to     = ["u_core.u_rst_smp.*"]
modes  = ["func"]
reason = "the synchronized chip reset and the sample soft reset from the register file, into the two-stage reset synchronizer of smp_clk"

[[crossing]]
scheme = "other"
from   = ["u_core.u_rst_spi.sync_stage2"]
to     = ["u_core.u_spi.*", "spi_miso"]
modes  = ["func"]
reason = "the SPI unit's stage of the chip reset reaches the SPI registers and the spi_miso driver without a synchronizer on spi_sclk; it is released while spi_cs_n is high, so spi_sclk is stopped then, and its first edge comes at least 100 ns after rst_n rises"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test inputs held for the whole of a mode: both low in mission mode, both high while shifting"

[[crossing]]
scheme = "static"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode hands the resets to rst_n past their synchronizers, and the tester holds rst_n high while shifting"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the smp_clk or spi_sclk registers at its head to the clk registers, so that shift holds across the change of clock"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four scan chains are stitched after placement; the RTL holds the scan ports, with the outputs tied low"
