# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk]
create_clock -name clk_tck -period 50.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -setup 1.5 [get_clocks clk_tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode is held on at the TAP's scan mode bit, so the ADC and spectrum registers run on clk_core
# through the test clock muxes and the reset synchronizers pass rst_n straight through.
set_case_analysis 1 [get_pins u_core.u_tap.test_mode*/Q]

# Shift enable is asserted for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high while shifting, so no chain flop is cleared through the reset bypass.
set_case_analysis 1 [get_ports rst_n]

# EXTEST is held off at its select flop, so every output pin takes the core's value, the scan
# outputs among them.
set_case_analysis 0 [get_pins u_core.u_tap.extest*/Q]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {push_trig spec_data[*] spec_valid spec_clk}]  ;# pF, 16 mA pads
set_load 5.0 [get_ports {spi_miso jtag_tdo}]                            ;# pF, 4 mA pads

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ELECTRICAL LIMITS
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# TESTER PORTS
# The tester drives its inputs 5 to 15 ns after rising clk and strobes the outputs 10 ns before the
# next rising edge. Scan data enters on adc_data[7:0] and leaves on spec_data[7:0]. adc_clk is
# stopped in test mode and reaches only its boundary cell.
set tester_inputs [get_ports {adc_clk adc_data[*]}]
set_input_delay -clock clk_core -max 15.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs

set tester_outputs [get_ports {spec_data[*] spec_valid spec_clk push_trig}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# SPI
set spi_inputs [get_ports {spi_cs_n spi_sclk spi_mosi}]

# The SPI pins are oversampled through two-flop synchronizers, so they are bounded with no hold check.
# The zero input delay only gives the pins an arrival, so that their synchronizer stages count as
# constrained endpoints. The maximum delay below replaces the single-cycle check on these paths.
set_input_delay 0.0 -clock clk_core $spi_inputs
set_max_delay 4.0 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# MISO is sampled by the master on its own SCLK, so it gets a bound from clk at its pin and no hold check.
set_max_delay 11.5 -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# JTAG
# The probe drives TMS, TDI and TRST on falling TCK and samples TDO on rising TCK.
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock clk_tck -clock_fall -max 10.0 $jtag_inputs
set_input_delay -clock clk_tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock clk_tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]

# BOUNDARY SCAN
set boundary_inputs [get_ports {adc_clk adc_data[*] clk rst_n scan_en spi_cs_n spi_sclk spi_mosi}]
set boundary_capture [get_pins {u_core.u_boundary.*.scan_out$*/D}]

# A boundary cell captures its pin asynchronously to jtag_tck, and the value is a snapshot read only
# through jtag_tdo. clk reaches its cell as data through its own tap buffer. These paths are bounded
# to half a TCK period with no hold check. The bound includes the tester's 15 ns input delay, which
# the one-period bound from clk_core to clk_tck would fail.
set_max_delay 25.0 -ignore_clock_latency -from $boundary_inputs -to $boundary_capture
set_false_path -hold -from $boundary_inputs -to $boundary_capture

# CLOCK DOMAIN CROSSINGS
# The TAP stays on clk_tck, which is asynchronous to clk_core. Its paths to and from the BIST
# controller enter synchronizers, apart from the fail flags that it reads once the synchronized done
# bit is set. They are bounded to one functional core period with no hold check.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]
