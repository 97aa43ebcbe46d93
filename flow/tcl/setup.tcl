set stage_start [clock seconds]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# CORNERS
# A session that writes a timing view loads one corner only.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_tag [dict create slow SS fast FF typical TT]

# MACRO VIEWS
# The SRAM views are typical only, so the same file serves every corner.
switch $level {
  afft_coset {
    set memories [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib]
    set macro_lefs [list \
      $platform_dir/lef/fakeregfile_128x64.lef \
      $platform_dir/lef/fakeregfile_64x64.lef]
    set macro_libs [dict create slow $memories fast $memories typical $memories]
  }
  afft_tile {
    set macro_lefs [list \
      $platform_dir/lef/fakeram7_256x256.lef \
      $::env(SENSOR_VIEWS)/thermal_voltage_sensor.lef \
      $::env(PARTITION_VIEWS)/afft_coset.lef]
    set macro_libs [dict create]
    foreach corner {slow fast typical} tag {ss ff tt} {
      dict set macro_libs $corner [list \
        $platform_dir/lib/NLDM/fakeram7_256x256.lib \
        $::env(SENSOR_VIEWS)/thermal_voltage_sensor_$tag.lib \
        $::env(PARTITION_VIEWS)/afft_coset_$corner.lib]
    }
  }
}

# PHYSICAL LIBRARIES
# Skipped when a stage starts from a database, which carries them.
if {[[ord::get_db] getChip] eq "NULL"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# TIMING LIBRARIES
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Same exclusions as the platform gives synthesis, so repair picks no cell that
# synthesis was kept from. Each stage applies them once its design is linked.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# ROUTING LAYERS
# The partition keeps M7 and above for the tile.
set top_signal_layer [expr {$level eq "afft_coset" ? "M6" : "M7"}]

# STAGE TIMER
proc stage_done {stage} {
  global stage_start build_dir
  set seconds [expr {[clock seconds] - $stage_start}]
  puts "STAGE $stage [file tail $build_dir] $seconds s"
}

# Flops under a reset synchronizer or a two-flop synchronizer stay off the
# chains. The pattern matches a hierarchy level in a flattened instance name.
set synchronizer_pattern {(^|[./])(u_reset_[^./]*|[^./]*sync[^./]*)[./]}

# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops power grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
