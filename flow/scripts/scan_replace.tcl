# SCAN FLOPS
# Flops are swapped for their scan twins here, so that placement and its
# timing see the scan cells. It must run before the power grid, since
# scan_replace fails on IHP once the grid exists. The TAP, the boundary-scan
# register and the two flops of each reset synchronizer stay plain, because no
# chain passes through them.
set block [ord::get_db_block]
set plain_flops {}
foreach inst [$block getInsts] {
  if { [regexp {u_rst_sync[a-z_]*\.sync_q[12]|\mu_tap\.|\mu_boundary\.} [$inst getName]] } {
    lappend plain_flops $inst
    $inst setDoNotTouch true
  }
}

scan_replace

# CONSTRAINTS AGAIN
# scan_replace silently drops every exception that names a swapped flop's
# pins, so the synthesized constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

foreach inst $plain_flops {
  $inst setDoNotTouch false
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    utl::error FLW 950 "Flop [$inst getName] was swapped for a scan flop."
  }
}

# SCAN PINS UNTIL STITCHING
# Every scan enable pin joins the output of the scan enable gate, and every
# scan input takes its own flop's output, which loads Q as a chain link will.
# Stitching after placement replaces the scan inputs.
set scan_enable NULL
foreach inst [$block getInsts] {
  if { [string match *u_scan_enable* [$inst getName]]
       && [string match sg13g2_and2* [[$inst getMaster] getName]] } {
    set scan_enable [[$inst findITerm X] getNet]
  }
}
if { $scan_enable == "NULL" } {
  utl::error FLW 951 "No scan enable gate (sg13g2_and2 in u_scan_enable) found."
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if { $output == "NULL" } {
    set output [[$inst findITerm Q_N] getNet]
  }
  [$inst findITerm SCD] connect $output
  incr scan_flops
}
puts "Scan flops: $scan_flops, plain flops in the TAP and reset synchronizers: [llength $plain_flops]"
