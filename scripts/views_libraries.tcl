# CORNER LIBRARIES
# The pads' Liberty comes from the kit, as the flow and the sign-off read it.
proc corner_libraries { corner } {
  set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
  switch $corner {
    slow {
      set libs [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $kit_ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib \
        $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    }
    typ {
      set libs [list $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit_ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib \
        $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    }
    fast {
      set libs [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit_ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib \
        $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    }
    default {
      error "Corner $corner is not slow, typ or fast."
    }
  }
  foreach lib $libs {
    if { ![file readable $lib] } {
      error "Cannot read $lib."
    }
  }
  return $libs
}

proc kit_lefs { } {
  set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  return [list $platform_lef/sg13g2_tech.lef $platform_lef/sg13g2_stdcell.lef \
    $platform_lef/sg13g2_io.lef $platform_lef/bondpad_70x70.lef \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef]
}

# BOARD DRIVER
# write_timing_model counts the SDC's set_driving_cell into every arc, and the integrator's own
# driver would come on top of it. Models, and the timing they are compared with, read the SDC
# without it.
proc read_sdc_without_drivers { sdc_file scratch_file } {
  set source [open $sdc_file]
  set scratch [open $scratch_file w]
  set dropped 0
  while { [gets $source line] >= 0 } {
    if { [string match "set_driving_cell *" $line] } {
      incr dropped
      continue
    }
    puts $scratch $line
  }
  close $source
  close $scratch
  if { $dropped == 0 } {
    error "$sdc_file sets no driving cell."
  }
  read_sdc $scratch_file
  return $dropped
}
