# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# DONT_TOUCH CELLS
# global_connect passes over the revision's ID cells, which are dont_touch
# from the floorplan on, and odb refuses to join a pin of such a cell, so the
# mark is lifted while their supply pins are joined.
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch false
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect [[ord::get_db_block] findNet VDD] }
        GROUND { $iterm connect [[ord::get_db_block] findNet VSS] }
      }
    }
    $inst setDoNotTouch true
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Static drop budget: 1.6% of 1.08 V is 17.3 mV on each rail. The grid is
# sized for 150 mA, which covers ten macros reading and writing every cycle
# (84 mW at the slow corner) and about 50 mW of logic and clock at 1.08 V.
# With straps of width w1 on TopMetal1 and w2 on TopMetal2, both at pitch p,
# the drop has three parts:
#   spreading from five pads into the mesh, (I/5) * rho * ln(R/r) / pi, with
#     the mesh's sheet resistance rho = (0.021 * p / w1) || (0.0145 * p / w2)
#     ohm, r = 30 um at the pad and R = 1,100 um halfway to the next pad
#   uniform load on TopMetal1 between the north and south ring,
#     J * 0.021 * p * H^2 / (8 * w1), J = 150 mA over the 4.8 x 1.2 mm core
#   Metal1 rails between via stacks, J * 7.56 * p^2 * 0.135 / (8 * 0.44),
#     at three times the average logic current density
# At p = 75.6 um, w1 = 6 um and w2 = 4.8 um these give 4.2, 1.2 and 0.1 mV,
# so 5.5 mV in all (0.51%). The margin of 3.1 covers local peaks under the
# macros and the coarseness of the model. The pitch is ten rail pairs, so
# every via stack lands on a rail. The TopMetal2 straps stay under 5 um,
# because a wider line needs 5 um to any signal wire that runs beside it for
# over 50 um (rule TM2.bR), which the router does not know.
define_pdn_grid -name core -voltage_domains CORE
# VDD is the outer ring, which the pad straps added after pdngen rely on.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 \
  -core_offsets 4.5 -starts_with GROUND -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.8 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The macro's supplies are upright Metal4 pins (VSS! full height, VDD! only
# in the 47 um periphery band at the pin edge, VDDARRAY! above it). Metal5
# straps of 2 um every 20 um cross them, so at least two VDD straps fall in
# the periphery band in either orientation, and TopMetal1 straps pick them up.
# One macro draws about 10 mA, which puts under 0.1 mV on these straps.
define_pdn_grid -name sram -macro -cells $::env(EFP_SRAM_MASTER) -grid_over_boundary \
  -voltage_domains CORE -halo $::env(EFP_MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0 -spacing 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
