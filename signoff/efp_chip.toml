include = ["signoff/efp_chip.limits.toml", "signoff/efp_chip_ports.toml", "signoff/efp_chip_crossings.toml"]
design = "design.json"
patience = 4

# An earlier database can be judged with -D results=FOLDER.
[vars]
results = "build/efp_chip/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# POWER
# Power is averaged over the workload's full-rate acquisition, from its first
# to its last push, as the bench reports them (full_rate_from_ns and
# full_rate_to_ns), so that power-up, the clear pass and readout don't dilute it.
[power]
from_ns = 83999.5
to_ns = 120055.0

# CORNERS
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/efp_chip_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/efp_chip_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efp_chip_shift.sdc"]

[[mode]]
name = "bscan"
sdc = ["constraints/efp_chip_bscan.sdc"]

# OUTPUT PAD BOND PINS
[[timing.macro_pin]]
name = ["g_pad_spec_data[0].u_pad/pad", "g_pad_spec_data[1].u_pad/pad", "g_pad_spec_data[2].u_pad/pad", "g_pad_spec_data[3].u_pad/pad", "g_pad_spec_data[4].u_pad/pad", "g_pad_spec_data[5].u_pad/pad", "g_pad_spec_data[6].u_pad/pad", "g_pad_spec_data[7].u_pad/pad", "g_pad_spec_data[8].u_pad/pad", "g_pad_spec_data[9].u_pad/pad", "g_pad_spec_data[10].u_pad/pad", "g_pad_spec_data[11].u_pad/pad", "g_pad_spec_data[12].u_pad/pad", "g_pad_spec_data[13].u_pad/pad", "g_pad_spec_data[14].u_pad/pad", "g_pad_spec_data[15].u_pad/pad", "u_pad_spec_valid/pad", "u_pad_spec_clk/pad", "u_pad_push_trig/pad", "u_pad_spi_miso/pad", "u_pad_jtag_tdo/pad"]
reason = "the board loads of the specification (10 pF on the 16 mA pads, 5 pF on the 4 mA tri-state pads) lie above the output pads' Liberty capacitance limits (2.1 pF and 0.66 pF at the slow corner), while their delay tables reach 15 pF and 10 pF; the pads' outside pins are held to the tables' range"

# BOUNDARY-SCAN CLOCK RING
[[timing.offset]]
name = ["u_core.u_boundary.*"]
reason = "the boundary-scan flops hang on a clock chain around the pad ring that runs against the shift direction, so that each cell is clocked no later than the cell that shifts into it; the chain spreads their clock by about 4.6 ns at the slow corner, which the bscan pin budgets against jtag_tck (13.5 ns for the chip in each half period) absorb"

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0 }
ports = ["spec_data[0]", "spec_data[1]", "spec_data[2]", "spec_data[3]", "spec_data[4]", "spec_data[5]", "spec_data[6]", "spec_data[7]"]
stage = "layout"
reason = "the chains are stitched after global placement; scan_en selects the shift path, and spec_data[7:0] carry the chain outputs in test mode in place of the RTL's tie-offs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clock trees of two functional domains"
