# BOARD DRIVERS AND LOADS
[[timing.port]]
name = ["push_trig", "spec_data*", "spec_valid", "spec_clk"]
load_ff = 10000.0                  # 16 mA pads into a board trace and receiver

[[timing.port]]
name = ["spi_miso", "jtag_tdo"]
load_ff = 5000.0                   # 4 mA pads

# ADC AND SPECTRUM BUSES IN MEMORY BIST, AS IN FUNCTIONAL MODE
[[timing.port]]
name = ["adc_data*"]
modes = ["mbist"]
input_ns = [0.5, 4.5]
both_edges = true

[[timing.port]]
name = ["spec_data*", "spec_valid"]
modes = ["mbist"]
output_ns = [0.0, 15.5]

# PUSH TRIGGER, WITHIN ONE CORE PERIOD OF clk AT THE PINS
[[timing.port]]
name = ["push_trig"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.0]

# JTAG AT 20 MHz
[[timing.port]]
name = ["jtag_tms", "jtag_tdi", "jtag_trst_n"]
input_ns = [0.0, 10.0]             # after falling TCK

[[timing.port]]
name = ["jtag_tdo"]
output_ns = [0.0, 10.0]

# TESTER IN SCAN SHIFT
[[timing.port]]
name = ["adc_data*"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["spec_data*", "spec_valid", "spec_clk", "push_trig"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# BOUNDARY-SCAN PINS AGAINST jtag_tck, DRIVEN ON FALLING AND CAPTURED ON RISING TCK
[[timing.port]]
name = ["adc_data*", "rst_n", "scan_en", "spi_cs_n", "spi_sclk", "spi_mosi"]
modes = ["bscan"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["push_trig", "spec_data*", "spec_valid", "spec_clk", "spi_miso"]
modes = ["bscan"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# PADS THAT DRIVE THE BOARD
[[timing.macro_pin]]
name = ["u_pad_push_trig/pad", "u_pad_spec_valid/pad", "u_pad_spec_clk/pad", "g_pad_spec_data*.u_pad/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "the board loads of 5 and 10 pF lie above the pads' Liberty limit but inside their delay tables, which reach 10 and 15 pF"
