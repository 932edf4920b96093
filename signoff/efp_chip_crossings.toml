# BOUNDARY-SCAN CAPTURE
# This entry comes first, so that it takes the boundary cells' captures of rst_n and the SPI pins
# ahead of the reset and synchronizer entries below.
[[crossing]]
scheme = "other"
from = ["adc_clk", "adc_data", "clk", "rst_n", "scan_en", "spi_cs_n", "spi_sclk", "spi_mosi", "u_core.u_sequencer.push_trig", "u_core.u_spi.spi_miso", "u_core.u_spi.spi_miso_oe", "u_core.u_formatter.spec_data", "u_core.u_formatter.spec_valid", "u_core.u_clk_div.clk_div4"]
to = ["u_core.u_boundary.*.scan_out"]
reason = "Capture-DR takes each input pin, and each output's core value ahead of its boundary multiplexer, into its cell on rising TCK while the chip runs on its own clocks. clk, adc_clk and the forwarded clk_spec are captured as data. Each captured value is a snapshot that is only shifted out through jtag_tdo and drives nothing else. Under EXTEST the other devices drive the input pins from TCK, and the bscan mode times those captures against jtag_tck."

# RESETS
# One entry serves the three modes, because an entry that leaves out func would be taken ahead of
# the boundary-scan capture above.
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.acq_reset*"]
modes = ["func", "mbist", "bscan"]
reason = "rst_n and the acquisition reset bit assert at once and are released through a two-flop reset synchronizer in each domain. Memory BIST and EXTEST keep test mode off, so the synchronizers are in circuit, and a board test that drives rst_n resets the core like any other pulse. In shift the tester holds rst_n high."

# SAMPLE FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.wr_*", "u_core.u_fifo.rd_*"]
reason = "The FIFO pointers cross in Gray code, one bit changing per word, each bit through a two-flop synchronizer. Synthesis merges the Gray and binary top bits, which are equal, so the binary names are listed too."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.overflow_toggle*"]
reason = "A dropped word toggles this level, which the read side synchronizes and turns back into a pulse."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.memory*"]
reason = "A FIFO word is read only once the synchronized write pointer shows it written, and is not rewritten until the synchronized read pointer frees it."

# SPI
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n", "spi_sclk", "spi_mosi"]
reason = "The SPI pins are oversampled by clk_core through two-flop synchronizers."

# TEST ACCESS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_run*"]
reason = "The BIST run level from the TAP enters clk_core through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.active*", "u_core.u_mbist.done*"]
reason = "The BIST active and done levels enter clk_tck through two-flop synchronizers."

[[crossing]]
scheme = "other"
from = ["u_core.g_bank*.u_collar.fail_*"]
reason = "The sticky fail flags change only while the BIST runs. The TAP captures them beside the synchronized done bit, and they are final once done reads 1."

# ADC PINS UNDER EXTEST
[[crossing]]
scheme = "other"
from = ["adc_data"]
to = ["u_core.u_adc_rx.rise_q", "u_core.u_adc_rx.fall_q"]
modes = ["bscan"]
reason = "Under EXTEST the board drives adc_data from TCK while the receiver keeps sampling on adc_clk, so the words it takes are test values with no fixed phase to adc_clk. Nothing outside the core sees them while EXTEST holds the outputs, and an acquisition that overlaps EXTEST is not valid. The func mode times these registers against the ADC."
