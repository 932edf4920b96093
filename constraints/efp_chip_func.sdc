# CLOCKS
create_clock -name clk_core -period 9.708 [get_ports clk]
create_clock -name clk_adc -period 19.416 [get_ports adc_clk]
create_clock -name clk_tck -period 50.0 [get_ports jtag_tck]

# The divided clock is created on the test clock mux after the divider, since one on the divider's
# own output stops the tree builder. Its latency is traced from clk through the divider register.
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

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode is held off at the TAP's scan mode bit, so the test clock muxes pass the functional
# clocks and every reset synchronizer is in circuit. Synthesis names that flop after test_mode_q or
# after the TAP's test_mode port, so the pattern takes both.
set_case_analysis 0 [get_pins u_core.u_tap.test_mode*/Q]

# The tester keeps scan_en low outside shift, and test mode already blocks it.
set_case_analysis 0 [get_ports scan_en]

# EXTEST is held off at its select flop, so every output pin takes the core's value through its
# boundary multiplexer. The bscan mode times the pins under EXTEST.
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
# The pusher only needs a fixed latency. push_trig must reach its pin within one core period of the
# clk edge that sets trig_q, so the pin edge comes within two core cycles of the sequencer's match,
# one inside the three allowed. No share is left to the board, since nothing there samples it.
set_output_delay -clock clk_core -max 0.0 [get_ports push_trig]
set_output_delay -clock clk_core -min 0.0 [get_ports push_trig]

# SPI
# A falling SCLK reaches MISO after at most three core cycles in the synchronizers and edge detector
# (29.1 ns). With 4 ns on the way in and 11.5 ns from clk to MISO at the pins, a 10 MHz master keeps
# 5.4 ns of its 50 ns half period for MISO setup.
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
# The probe drives TMS, TDI and TRST on falling TCK and samples TDO on rising TCK. Up to 10 ns is
# left to the probe's clock-to-output, its setup and the cable each way.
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
# with no hold check. The bscan mode holds them to the pin budget against jtag_tck.
set_max_delay 25.0 -ignore_clock_latency -from $boundary_inputs -to $boundary_capture
set_false_path -hold -from $boundary_inputs -to $boundary_capture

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

# The ADC pins reach a clk_spec register only where a scan chain begins in the formatter, as that
# flop's scan data input. The link carries data in shift alone, where clk_spec is not defined, so
# it gets the same bound with no hold check.
set_max_delay 9.708 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_spec]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_spec]
