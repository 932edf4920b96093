# CHAINS
# Chain i runs from the core side of adc_data[i] to A1 of g_scan_out[i]'s
# mux. Its region comes from a bisection of the placed scan flops, three cuts
# deep, so the eight chains differ by one flop at most.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set report_dir $::env(REPORTS_DIR)
set results_dir $::env(RESULTS_DIR)

# NETLIST PROCEDURES
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

proc scan_pad_port { pad } {
  set net [[$pad findITerm pad] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

proc scan_pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 960 "Port $port not found."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 961 "No pad found on port $port."
}

proc scan_center { object dbu } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
               [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# The walk stops at the first test clock mux, so both ADC trees (rising and
# inverted) count as clk_adc, and clock gates stay in their parent domain.
proc scan_clock_domain { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      switch [$bterm getName] {
        clk { return [list clk_core $inverted] }
        adc_clk { return [list clk_adc $inverted] }
        jtag_tck { return [list clk_tck $inverted] }
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_mux2* $master] } {
      if { [string match *u_clk_adc_mux.* $name] || [string match *u_clk_adc_fall_mux.* $name] } {
        return [list clk_adc $inverted]
      }
      if { [string match *u_clk_spec_mux.* $name] } {
        return [list clk_spec $inverted]
      }
    }
    switch -glob $master {
      sg13g2_IOPad* {
        switch [scan_pad_port $inst] {
          clk { return [list clk_core $inverted] }
          adc_clk { return [list clk_adc $inverted] }
          jtag_tck { return [list clk_tck $inverted] }
        }
        break
      }
      sg13g2_*lgcp* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_inv* {
        set inverted [expr { !$inverted }]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_buf* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      default {
        break
      }
    }
  }
  return [list unknown $inverted]
}

proc scan_output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# REGION AND ORDER PROCEDURES
# A flop record is {name x y domain early_stage}.
proc scan_bbox { flops } {
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set ys [lsort -real [lmap flop $flops { lindex $flop 2 }]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc scan_box_area { box } {
  lassign $box x0 y0 x1 y1
  return [expr { ($x1 - $x0) * ($y1 - $y0) }]
}

proc scan_box_perimeter { box } {
  lassign $box x0 y0 x1 y1
  return [expr { ($x1 - $x0) + ($y1 - $y0) }]
}

# Every cut is at the median. Both directions are tried at every level, and
# the split whose largest leaf box has the shortest half-perimeter is kept.
# Judged by area instead, the cuts gave thin strips along the whole channel,
# which keep the area share low but spread each chain over most of the core.
# The region rectangles tile the core for the leakage estimate.
proc scan_bisect { flops rect depth } {
  if { $depth == 0 } {
    return [list [scan_box_perimeter [scan_bbox $flops]] [list [list $rect $flops]]]
  }
  set best {}
  set half [expr { ([llength $flops] + 1) / 2 }]
  foreach axis {1 2} {
    set sorted [lsort -real -index $axis $flops]
    set low [lrange $sorted 0 [expr { $half - 1 }]]
    set high [lrange $sorted $half end]
    set cut [expr { ([lindex $low end $axis] + [lindex $high 0 $axis]) / 2.0 }]
    lassign $rect x0 y0 x1 y1
    if { $axis == 1 } {
      set low_rect [list $x0 $y0 $cut $y1]
      set high_rect [list $cut $y0 $x1 $y1]
    } else {
      set low_rect [list $x0 $y0 $x1 $cut]
      set high_rect [list $x0 $cut $x1 $y1]
    }
    lassign [scan_bisect $low $low_rect [expr { $depth - 1 }]] low_cost low_leaves
    lassign [scan_bisect $high $high_rect [expr { $depth - 1 }]] high_cost high_leaves
    set cost [expr { max($low_cost, $high_cost) }]
    if { $best == {} || $cost < [lindex $best 0] } {
      set best [list $cost [concat $low_leaves $high_leaves]]
    }
  }
  return $best
}

proc scan_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc scan_path_length { flops } {
  set length 0.0
  for { set i 1 } { $i < [llength $flops] } { incr i } {
    set length [expr { $length + [scan_distance [lrange [lindex $flops $i-1] 1 2] \
                                                [lrange [lindex $flops $i] 1 2]] }]
  }
  return $length
}

# Serpentine through strips along the longer side of the group's box. The
# strip count giving the shortest path is kept, and every start corner and
# direction is returned so that the caller can join the groups.
proc scan_serpentine { flops } {
  lassign [scan_bbox $flops] x0 y0 x1 y1
  if { $x1 - $x0 >= $y1 - $y0 } {
    set along 1
    set across 2
    set low $y0
    set span [expr { $y1 - $y0 }]
  } else {
    set along 2
    set across 1
    set low $x0
    set span [expr { $x1 - $x0 }]
  }
  set count [llength $flops]
  set best {}
  set most_strips [expr { max(1, int(2 * sqrt($count))) }]
  for { set strips 1 } { $strips <= $most_strips } { incr strips } {
    set pitch [expr { $span / $strips + 1e-6 }]
    set rows [lrepeat $strips {}]
    foreach flop $flops {
      set row [expr { min($strips - 1, int(([lindex $flop $across] - $low) / $pitch)) }]
      lset rows $row [linsert [lindex $rows $row] end $flop]
    }
    set variants {}
    foreach strip_order {increasing decreasing} {
      foreach first_direction {increasing decreasing} {
        set path {}
        set direction $first_direction
        set ordered_rows $rows
        if { $strip_order == "decreasing" } {
          set ordered_rows [lreverse $rows]
        }
        foreach row $ordered_rows {
          if { $row == {} } {
            continue
          }
          lappend path {*}[lsort -real -$direction -index $along $row]
          set direction [expr { $direction == "increasing" ? "decreasing" : "increasing" }]
        }
        lappend variants $path [lreverse $path]
      }
    }
    set length [scan_path_length [lindex $variants 0]]
    if { $best == {} || $length < [lindex $best 0] } {
      set best [list $length $variants]
    }
  }
  return $best
}

proc scan_permutations { items } {
  if { [llength $items] <= 1 } {
    return [list $items]
  }
  set result {}
  for { set i 0 } { $i < [llength $items] } { incr i } {
    foreach rest [scan_permutations [lreplace $items $i $i]] {
      lappend result [linsert $rest 0 [lindex $items $i]]
    }
  }
  return $result
}

# Flops of one clock domain stay together, so a chain changes domain once
# per extra domain in its region. Group order and serpentine variants are
# chosen for the shortest path from the scan-in pad to the scan-out mux.
proc scan_order { flops entry exit } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set variants [dict create]
  foreach domain [dict keys $groups] {
    dict set variants $domain [lindex [scan_serpentine [dict get $groups $domain]] 1]
  }
  set best {}
  foreach order [scan_permutations [dict keys $groups]] {
    set choices [list {}]
    foreach domain $order {
      set extended {}
      foreach choice $choices {
        foreach path [dict get $variants $domain] {
          lappend extended [linsert $choice end $path]
        }
      }
      set choices $extended
    }
    foreach choice $choices {
      set length 0.0
      set point $entry
      foreach path $choice {
        set length [expr { $length + [scan_distance $point [lrange [lindex $path 0] 1 2]] }]
        set point [lrange [lindex $path end] 1 2]
      }
      set length [expr { $length + [scan_distance $point $exit] }]
      if { $best == {} || $length < [lindex $best 0] } {
        set best [list $length $choice]
      }
    }
  }
  # A synchronizer stage other than the last may feed nothing but the next
  # stage, so it must not end a group, where it would drive a lockup latch or
  # the scan-out pad. The group's last other flop is moved to its end.
  set chain {}
  foreach path [lindex $best 1] {
    set last [expr { [llength $path] - 1 }]
    for { set i $last } { $i >= 0 && [lindex $path $i 4] } { incr i -1 } {}
    if { $i < 0 } {
      utl::error FLW 962 "A chain group holds only synchronizer stages."
    }
    if { $i != $last } {
      set path [linsert [lreplace $path $i $i] end [lindex $path $i]]
    }
    lappend chain {*}$path
  }
  return $chain
}

proc scan_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc scan_json_list { items } {
  return "\[[join $items {, }]\]"
}

# SCAN ENABLE
set scan_enable NULL
foreach inst [$block getInsts] {
  if { [string match *u_scan_enable.* [$inst getName]]
       && [string match sg13g2_and2* [[$inst getMaster] getName]] } {
    set scan_enable [[$inst findITerm X] getNet]
  }
}
if { $scan_enable == "NULL" } {
  utl::error FLW 963 "No scan enable gate (sg13g2_and2 in u_scan_enable) found."
}

# RESET DRIVERS
# Flops whose output reaches an asynchronous clear through logic are listed,
# so that the shift simulation can show that they toggle without clearing
# other flops during shift (the acquisition reset bit).
set reset_drivers [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    lappend frontier [$iterm getNet]
  }
}
set visited [dict create]
for { set depth 0 } { $depth < 8 && $frontier != {} } { incr depth } {
  set next {}
  foreach net $frontier {
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [regexp {^sg13g2_(s?df|dl[hl])} [[$inst getMaster] getName]] } {
      dict set reset_drivers [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getIoType] == "INPUT" && [$iterm getNet] != "NULL"
           && [$iterm getSigType] ni {POWER GROUND} } {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}

# SCAN FLOPS
# Reset synchronizers and everything on clk_tck stay off the chains. A scan
# flop among them gets its scan pins tied low, so that scan_en cannot freeze
# the TAP while test mode is set. The spare flops stay off too, and their scan
# pins are already held low.
set flops {}
set flop_clock [dict create]
set excluded {}
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_sdf* $master] && ![string match sg13g2_df* $master] } {
    continue
  }
  set name [$inst getName]
  if { [string match spare_* $name] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [scan_clock_domain $clock_net] domain inverted
  set reason ""
  if { [string match *u_rst_sync* $name] } {
    set reason "reset synchronizer"
  } elseif { $domain == "clk_tck" } {
    set reason "clk_tck"
  } elseif { $domain == "unknown" } {
    utl::error FLW 964 "Flop $name has a clock that reaches no known clock root."
  } elseif { ![string match sg13g2_sdf* $master] } {
    utl::error FLW 965 "Flop $name ($master) on $domain is not a scan flop."
  } elseif { $inverted } {
    utl::error FLW 966 "Scan flop $name is clocked on the falling edge of $domain."
  }
  if { $reason != "" } {
    lappend excluded [list $name $reason]
    if { [string match sg13g2_sdf* $master] } {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${name}_scan_tie"]
      set tie_net [odb::dbNet_create $block "${name}_scan_low"]
      [$tie findITerm L_LO] connect $tie_net
      foreach pin {SCE SCD} {
        [$inst findITerm $pin] disconnect
        [$inst findITerm $pin] connect $tie_net
      }
      lassign [$inst getLocation] x y
      $tie setLocation [expr { $x + [[$inst getMaster] getWidth] }] $y
      $tie setPlacementStatus PLACED
      incr ties
    }
    continue
  }

  # Synchronizers are the efp_sync instances (u_sync_*). Synthesis renames
  # their flops after index ranges or output nets, so a stage other than the
  # last is found by its load, a D pin inside the same instance.
  set early_stage 0
  set output [[$inst findITerm Q] getNet]
  if { [regexp {^(.*\.u_sync_[A-Za-z0-9_]+)\.} $name -> prefix] && $output != "NULL" } {
    foreach load [$output getITerms] {
      if { [[$load getMTerm] getName] == "D" && [string first "$prefix." [[$load getInst] getName]] == 0 } {
        set early_stage 1
      }
    }
  }
  lassign [scan_center $inst $dbu] x y
  lappend flops [list $name $x $y $domain $early_stage]
  dict set flop_clock $name $clock_net
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 967 "Only [llength $flops] scan flops found."
}

# REGIONS
set core [$block getCoreArea]
set core_rect [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
                    [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
set core_area [scan_box_area $core_rect]
set regions [lindex [scan_bisect $flops $core_rect [expr { round(log($chain_count) / log(2)) }]] 1]

# Regions are handed to the chains from west to east, as their pads run.
set keyed {}
foreach region $regions {
  lassign [scan_bbox [lindex $region 1]] x0 y0 x1 y1
  lappend keyed [list [expr { ($x0 + $x1) / 2.0 }] $region]
}
set regions [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

# STITCH
set latch_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster sg13g2_tiehi]
set chains_json {}
set definition_json {}
set text_lines {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lassign [lindex $regions $chain] rect chain_flops

  set in_pad [scan_pad_of_port $block "adc_data\[$chain\]"]
  set scan_in [[$in_pad findITerm p2c] getNet]
  set out_pad [scan_pad_of_port $block "spec_data\[$chain\]"]
  set mux_driver [scan_driver [[$out_pad findITerm c2p] getNet]]
  set mux [$mux_driver getInst]

  # The boundary-scan cell's pin mux stands between the scan output mux and the pad.
  if { [string match *u_boundary*u_mux [$mux getName]] } {
    set mux [[scan_driver [[$mux findITerm A0] getNet]] getInst]
  }
  if { ![string match *g_scan_out*u_scan_out* [$mux getName]] } {
    utl::error FLW 968 "spec_data\[$chain\] is driven by [$mux getName], not a scan output mux."
  }
  set tie_net [[$mux findITerm A1] getNet]
  set tie [scan_driver $tie_net]
  if { $tie == "NULL" || [[[$tie getInst] getMaster] getName] != "sg13g2_tielo" } {
    utl::error FLW 969 "A1 of [$mux getName] is not tied low; the design may be stitched already."
  }

  set order [scan_order $chain_flops [scan_center [$in_pad findITerm p2c] $dbu] \
                                     [scan_center [$mux findITerm A1] $dbu]]

  set previous_net $scan_in
  set previous {}
  set cells {}
  set latches {}
  set domains {}
  foreach flop $order {
    lassign $flop name x y domain early_stage
    set inst [$block findInst $name]
    if { $domains == {} || [lindex $domains end] != $domain } {
      lappend domains $domain
    }

    # Lockup latch on the launching flop's clock, transparent while it is
    # low, so the capturing tree may lag by up to half a shift period.
    if { $previous != {} && [lindex $previous 3] != $domain } {
      set latch_name "scan_lockup_${chain}_[llength $latches]"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set latch_tie [odb::dbInst_create $block $tiehi_master "${latch_name}_tie"]
      set latch_net [odb::dbNet_create $block "${latch_name}_q"]
      set latch_tie_net [odb::dbNet_create $block "${latch_name}_reset_b"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [dict get $flop_clock [lindex $previous 0]]
      [$latch findITerm RESET_B] connect $latch_tie_net
      [$latch_tie findITerm L_HI] connect $latch_tie_net
      [$latch findITerm Q] connect $latch_net
      set launch [$block findInst [lindex $previous 0]]
      lassign [$launch getLocation] launch_x launch_y
      set latch_x [expr { $launch_x + [[$launch getMaster] getWidth] }]
      $latch setLocation $latch_x $launch_y
      $latch_tie setLocation [expr { $latch_x + [$latch_master getWidth] }] $launch_y
      foreach cell [list $latch $latch_tie] {
        $cell setOrient [$launch getOrient]
        $cell setPlacementStatus PLACED
      }
      lappend latches [list $latch_name [lindex $previous 0] $name [lindex $previous 3] $domain]
      lappend cells [list $latch_name lockup [lindex $previous 3]]
      set previous_net $latch_net
    }

    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $previous_net
    set enable_pin [$inst findITerm SCE]
    if { [$enable_pin getNet] != $scan_enable } {
      $enable_pin disconnect
      $enable_pin connect $scan_enable
    }
    lappend cells [list $name flop $domain]
    set previous_net [scan_output_net $block $inst]
    set previous $flop
  }

  # SCAN OUTPUT
  set tie_inst [$tie getInst]
  [$mux findITerm A1] disconnect
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
  [$mux findITerm A1] connect $previous_net

  # CHAIN RECORD
  set length [llength $order]
  set box [scan_bbox $order]
  set share [expr { [scan_box_area $box] / $core_area }]
  set wire [expr { [scan_distance [scan_center [$in_pad findITerm p2c] $dbu] [lrange [lindex $order 0] 1 2]]
                   + [scan_path_length $order]
                   + [scan_distance [lrange [lindex $order end] 1 2] [scan_center [$mux findITerm A1] $dbu]] }]
  set reset_positions {}
  for { set i 0 } { $i < $length } { incr i } {
    if { [dict exists $reset_drivers [lindex $order $i 0]] } {
      lappend reset_positions $i
    }
  }
  set latch_json [lmap latch $latches {
    lassign $latch latch_name after before from to
    format {{"name": %s, "after": %s, "before": %s, "from": %s, "to": %s}} \
      [scan_json_string $latch_name] [scan_json_string $after] [scan_json_string $before] \
      [scan_json_string $from] [scan_json_string $to]
  }]
  set domain_json [lmap domain $domains { scan_json_string $domain }]
  lappend chains_json [format {    {"index": %d, "scan_in": %s, "scan_out": %s, "length": %d,
     "bbox_um": [%.2f, %.2f, %.2f, %.2f], "bbox_share": %.4f, "region_um": [%.2f, %.2f, %.2f, %.2f],
     "domains": %s, "lockup_latches": %s, "first": %s, "last": %s, "wire_um": %.0f}} \
    $chain [scan_json_string "adc_data\[$chain\]"] [scan_json_string "spec_data\[$chain\]"] $length \
    {*}$box $share {*}$rect [scan_json_list $domain_json] [scan_json_list $latch_json] \
    [scan_json_string [lindex $order 0 0]] [scan_json_string [lindex $order end 0]] $wire]
  set cell_json [lmap cell $cells {
    format {{"name": %s, "kind": "%s", "domain": "%s"}} [scan_json_string [lindex $cell 0]] \
      [lindex $cell 1] [lindex $cell 2]
  }]
  lappend definition_json [format {    {"index": %d, "scan_in": %s, "scan_out": %s, "length": %d,
     "reset_driver_positions": %s,
     "cells": [
      %s]}} \
    $chain [scan_json_string "adc_data\[$chain\]"] [scan_json_string "spec_data\[$chain\]"] $length \
    [scan_json_list $reset_positions] [join $cell_json ",\n      "]]
  lappend text_lines [format "%5d %7d %9.1f %9.1f %9.1f %9.1f %7.1f %8d  %-16s %s -> %s" $chain $length \
    {*}$box [expr { 100.0 * $share }] [llength $latches] [join $domains ,] \
    [lindex $order 0 0] [lindex $order end 0]]
  puts "Scan chain $chain: $length flops, [llength $latches] lockup latches,\
    box [format %.1f [expr { 100.0 * $share }]]% of the core"
}

global_connect

# REPORTS
set lengths [lmap region $regions { llength [lindex $region 1] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set imbalance [expr { 100.0 * ($longest - $shortest) / $shortest }]
set excluded_json [lmap item $excluded {
  format {{"name": %s, "reason": "%s"}} [scan_json_string [lindex $item 0]] [lindex $item 1]
}]

set handle [open $report_dir/3_scan_chains.json w]
puts $handle [format {{
  "design": %s,
  "core_um": [%.2f, %.2f, %.2f, %.2f],
  "core_area_um2": %.0f,
  "scan_flops": %d,
  "imbalance_percent": %.3f,
  "scan_enable_net": %s,
  "chains": [
%s
  ],
  "excluded": [
    %s
  ]
}} [scan_json_string [$block getName]] {*}$core_rect $core_area [llength $flops] $imbalance \
  [scan_json_string [$scan_enable getName]] [join $chains_json ",\n"] [join $excluded_json ",\n    "]]
close $handle

set handle [open $results_dir/3_scan_definition.json w]
puts $handle [format {{
  "design": %s,
  "shift_clock": "clk",
  "scan_enable": "scan_en",
  "chains": [
%s
  ]
}} [scan_json_string [$block getName]] [join $definition_json ",\n"]]
close $handle

set handle [open $report_dir/3_scan_chains.rpt w]
set early_count [llength [lsearch -all -index 4 $flops 1]]
puts $handle [format "Scan flops %d in %d chains, lengths %d to %d (%.2f%% apart), %d flops excluded (%d tied off)." \
  [llength $flops] $chain_count $shortest $longest $imbalance [llength $excluded] $ties]
puts $handle [format "%d synchronizer stages other than the last are kept off chain and segment ends." $early_count]
puts $handle ""
puts $handle "chain  length     x0 um     y0 um     x1 um     y1 um  core %  lockups  domains          first -> last"
foreach line $text_lines {
  puts $handle $line
}
close $handle
puts "Scan chains written to $report_dir/3_scan_chains.rpt and $results_dir/3_scan_definition.json"
