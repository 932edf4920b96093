include = ["signoff/efp_chip.limits.toml", "signoff/efp_chip_ports.toml", "signoff/efp_chip_crossings.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/efp_chip/results/1_2_yosys.v"
odb = "build/efp_chip/results/6_final.odb"
gds = "build/efp_chip/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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
