# CLOCKS
create_clock -name clk_core -period 9.708 [get_ports clk]
create_clock -name clk_adc -period 19.416 [get_ports adc_clk]
create_clock -name clk_tck -period 50.0 [get_ports jtag_tck]

# The divided clock is created on the test clock mux after the divider, since one on the divider's
# own output stops the tree builder. Its latency is traced from clk through the divider register.
create_generated_clock -name clk_spec -source [get_ports clk] -divide_by 4 \
  [get_pins u_core.u_clk_spec_mux.u_mux/X]

# Under EXTEST the spec_clk pin carries its update flop, and clk_spec stops at the functional input
# of the pin's boundary multiplexer. The forwarded clock is created on that input, because on the
# port it would make the timer skip the update flop's path to spec_clk.
create_generated_clock -name clk_spec_out -master_clock clk_spec \
  -source [get_pins u_core.u_clk_spec_mux.u_mux/X] -divide_by 1 \
  [get_pins u_core.u_boundary.u_cell_spec_clk.u_mux/A0]

set_clock_uncertainty -setup 0.292 [get_clocks clk_core]
set_clock_uncertainty -setup 0.583 [get_clocks clk_adc]
set_clock_uncertainty -setup 1.5 [get_clocks clk_tck]
set_clock_uncertainty -setup 1.165 [get_clocks {clk_spec clk_spec_out}]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode is held off, so the functional clocks run and every reset synchronizer is in circuit.
set_case_analysis 0 [get_pins u_core.u_tap.test_mode*/Q]

# EXTEST is held on at its select flop, so every output pin and the enable of spi_miso follow their
# update flops. The input cells and their capture are the same under SAMPLE/PRELOAD.
set_case_analysis 1 [get_pins u_core.u_tap.extest*/Q]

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

# JTAG
# The probe drives TMS, TDI and TRST on falling TCK and samples TDO on rising TCK. Up to 10 ns is
# left to the probe's clock-to-output, its setup and the cable each way.
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock clk_tck -clock_fall -max 10.0 $jtag_inputs
set_input_delay -clock clk_tck -clock_fall -min 0.0 $jtag_inputs
set_output_delay -clock clk_tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]

# BOUNDARY-SCAN PINS
# The other devices on the board drive their pins on falling TCK and capture on rising TCK, with
# the same 10 ns each way as the probe.
set boundary_inputs [get_ports {adc_data[*] rst_n scan_en spi_cs_n spi_sclk spi_mosi}]
set_input_delay -clock clk_tck -clock_fall -max 10.0 $boundary_inputs
set_input_delay -clock clk_tck -clock_fall -min 0.0 $boundary_inputs

set boundary_outputs [get_ports {push_trig spec_data[*] spec_valid spec_clk spi_miso}]
set_output_delay -clock clk_tck -max 10.0 $boundary_outputs
set_output_delay -clock clk_tck -min 0.0 $boundary_outputs

# CLOCK PINS AS DATA
# clk and adc_clk keep their clocks, and reach their cells as data through their own tap buffers,
# so no input delay can refer them to jtag_tck. Their paths are bounded to the input budget in its
# place: half a TCK period less the 10 ns drive and the 1.5 ns setup uncertainty. A clock running
# under SAMPLE/PRELOAD is captured at either level, so these paths get no hold check.
set boundary_capture [get_pins {u_core.u_boundary.*.scan_out$*/D}]
set_max_delay 13.5 -ignore_clock_latency -from [get_ports {clk adc_clk}] -to $boundary_capture
set_false_path -hold -from [get_ports {clk adc_clk}] -to $boundary_capture

# CORE INPUTS
# Under EXTEST the input pins still reach the core, which keeps running on its own clocks, while
# the board drives them from TCK. Nothing fixes their phase to the core's clocks, and rst_n reaches
# the spectrum domain's reset synchronizer as well. These paths are bounded to half a TCK period,
# input delay included, with no hold check.
set core_clocks [get_clocks {clk_core clk_adc clk_spec}]
set_max_delay 25.0 -ignore_clock_latency -from $boundary_inputs -to $core_clocks
set_false_path -hold -from $boundary_inputs -to $core_clocks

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
