# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.acq_reset*"]
modes = ["func"]
reason = "rst_n and the acquisition reset bit assert at once and are released through a two-flop reset synchronizer in each domain."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.acq_reset*"]
modes = ["mbist"]
reason = "Memory BIST runs with test mode off, so the reset synchronizers are in circuit as in functional mode. In shift the tester holds rst_n high."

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
