# CLOCKS
create_clock -name clk_core -period 9.708 [get_ports clk]
create_clock -name clk_adc -period 19.416 [get_ports adc_clk]
create_clock -name clk_tck -period 50.0 [get_ports jtag_tck]

# The divided clock is created on the test clock mux after the divider, since one on the divider's
# own output stops the tree builder. With test mode free, clk_core through the mux sets its early
# latency, which also times the spectrum registers as they run in shift.
create_generated_clock -name clk_spec -source [get_ports clk] -divide_by 4 \
  [get_pins u_core.u_clk_spec_mux.u_mux/X]

# Forwarded spectrum clock, against which the board samples the spectrum bus at the pins
create_generated_clock -name clk_spec_out -master_clock clk_spec \
  -source [get_pins u_core.u_clk_spec_mux.u_mux/X] -divide_by 1 [get_ports spec_clk]

set_clock_uncertainty -setup 0.292 [get_clocks clk_core]
set_clock_uncertainty -setup 0.583 [get_clocks clk_adc]
set_clock_uncertainty -setup 1.5 [get_clocks clk_tck]
set_clock_uncertainty -setup 1.165 [get_clocks {clk_spec clk_spec_out}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again after clock tree synthesis, with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]

  # On the built tree the spectrum clock mux is held at its functional input. With the select free,
  # clk_spec would take its early latency through the test input and its late latency through the
  # divider, several ns apart, and hold repair would chase that spread. The shift mode times the
  # spectrum registers on clk_core.
  set_case_analysis 0 [get_pins u_core.u_clk_spec_mux.u_mux/S]
}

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

# ADC BUS
set adc_inputs [get_ports {adc_data[*]}]
set_input_delay -clock clk_adc -max 4.5 $adc_inputs
set_input_delay -clock clk_adc -min 0.5 $adc_inputs
set_input_delay -clock clk_adc -clock_fall -max 4.5 -add_delay $adc_inputs
set_input_delay -clock clk_adc -clock_fall -min 0.5 -add_delay $adc_inputs

# SPECTRUM BUS
set spec_outputs [get_ports {spec_data[*] spec_valid}]
set_output_delay -clock clk_spec_out -max 15.5 $spec_outputs
set_output_delay -clock clk_spec_out -min 0.0 $spec_outputs

# PUSH TRIGGER
set_output_delay -clock clk_core -max 0.0 [get_ports push_trig]
set_output_delay -clock clk_core -min 0.0 [get_ports push_trig]

# SPI
set spi_inputs [get_ports {spi_cs_n spi_sclk spi_mosi}]

# The SPI pins are oversampled through two-flop synchronizers, so they are bounded with no hold check.
# The zero input delay only gives the pins an arrival, so that their synchronizer stages count as
# constrained endpoints. The maximum delay below replaces the single-cycle check on these paths.
set_input_delay 0.0 -clock clk_core $spi_inputs
set_max_delay 4.0 -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# SPECTRUM CLOCK PIN
# spec_clk carries clk_spec itself, and the spectrum bus is timed against clk_spec_out at this pin.
# The zero output delay only refers the port to clk_spec, so it is not left as an unconstrained
# endpoint; no data path ends there.
set_output_delay 0.0 -clock clk_spec [get_ports spec_clk]

# MISO is sampled by the master on its own SCLK, so it gets a bound from clk at its pin and no hold check.
set_max_delay 11.5 -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# JTAG
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock clk_tck -clock_fall -max 10.0 $jtag_inputs
set_input_delay -clock clk_tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock clk_tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]

# BOUNDARY SCAN
set boundary_inputs [get_ports {adc_clk adc_data[*] clk rst_n scan_en spi_cs_n spi_sclk spi_mosi}]
set boundary_capture [get_pins {u_core.u_boundary.*.scan_out$*/D}]

# SAMPLE/PRELOAD captures the input pins while the chip runs, asynchronously to jtag_tck, and the
# value is a snapshot read only through jtag_tdo. clk and adc_clk reach their cells as data, each
# through its own tap buffer. These paths are bounded to half a TCK period, input delay included,
# with no hold check, as in the sign-off modes other than bscan.
set_max_delay 25.0 -ignore_clock_latency -from $boundary_inputs -to $boundary_capture
set_false_path -hold -from $boundary_inputs -to $boundary_capture

# SCAN
# scan_en and test mode are left free here, so that the shift paths between scan flops get hold
# repair. The sign-off modes hold both by case analysis.
set_input_delay -clock clk_core -max 15.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]

# scan_en only acts in test mode and changes only between shift and capture, at the 40 ns shift
# period. Its paths are bounded by that period less the shift mode's 1.2 ns setup uncertainty, with
# the tester's latest drive (15 ns) as the input delay, in place of the 9.708 ns core period.
set_max_delay 38.8 -from [get_ports scan_en]

# Test mode is set through the TAP long before the clocks that it selects run, so its paths are not
# timed here. The sign-off modes hold it by case analysis.
set_false_path -through [get_pins u_core.u_tap.test_mode*/Q]

# EXTEST is loaded through the TAP, and its pin paths are timed in the boundary-scan mode alone.
# The select is left free rather than held at 0, so that repair still buffers its net around the
# ring: held by case analysis it was left unbuffered, with 6.1 ns slews at the pin muxes in a trial
# build. Neither the select nor the update flops' values through the pin muxes are timed here.
set_false_path -through [get_pins u_core.u_tap.extest*/Q]
set_false_path -through [get_pins {u_core.u_boundary.*.u_mux/A1}]

# The scan outputs reach spec_data[7:0] only in test mode, where the shift mode times them against
# clk_core. Against clk_spec_out they would be held to a capture edge that never applies.
set_false_path -through [get_pins {u_core.g_scan_out[*].u_scan_out.u_mux/A1}]

# No functional path joins the ADC and spectrum domains. Scan links between them are still timed from
# clk_core to clk_spec, since clk_core also reaches the ADC registers through the test clock muxes.
set_false_path -from [get_clocks clk_adc] -to [get_clocks clk_spec]
set_false_path -from [get_clocks clk_spec] -to [get_clocks clk_adc]

# CHIP RESET
# rst_n asserts asynchronously and is released through a synchronizer in each clock domain, so its
# paths are bounded with no hold check.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# clk_core, clk_adc and clk_tck are asynchronous. Every path between them enters a synchronizer, is a
# FIFO word whose read waits for a synchronized pointer, or is a BIST fail flag that the TAP reads once
# the synchronized done bit is set. Each is bounded to one core period with no hold check. The bound
# is also below the source period, which keeps the Gray pointer bits in order.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]

# The output cells capture the spectrum bus and valid from clk_spec registers, and spec_clk's cell
# takes clk_spec itself as data through u_core.u_boundary.u_spec_clk_tap. Each capture is a
# snapshot read only through jtag_tdo, so these paths get the same bound with no hold check.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_spec] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_spec] -to [get_clocks clk_tck]
