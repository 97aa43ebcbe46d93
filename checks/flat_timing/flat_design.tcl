set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
set sensor_tag [dict get {slow ss fast ff typical tt} $corner]
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc require {file} {
  if {![file readable $file]} {
    error "missing input $file"
  }
  return $file
}

# LIBERTY
# The sequential views come from the scratch copies without the clock gate's
# arc condition, which OpenSTA would otherwise hold shut in shift mode.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${tag}_nldm_211120 INVBUF_${vt}_${tag}_nldm_220122 \
                   OA_${vt}_${tag}_nldm_211120 SIMPLE_${vt}_${tag}_nldm_211120] {
    read_liberty [require $kit_lib/asap7sc7p5t_$group.lib.gz]
  }
  read_liberty [require $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
}

# The SRAM views are typical only, so the same files serve every corner.
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty [require $kit_lib/$macro.lib]
}
read_liberty [require $::env(FLAT_SENSOR_VIEWS)/thermal_voltage_sensor_$sensor_tag.lib]

# NETLISTS
read_verilog [require $::env(FLAT_TILE_NETLIST)]
read_verilog [require $::env(FLAT_COSET_NETLIST)]
link_design afft_tile

foreach copy {0 1 2 3} {
  set instance [get_cells -quiet u_coset$copy]
  if {![llength $instance] || ![get_property $instance is_hierarchical]
      || [get_property $instance ref_name] ne "afft_coset"} {
    error "u_coset$copy is not linked to the partition netlist"
  }
}

# A cell without a timing view would drop its paths without a word, so only
# physical cells may stay black boxes.
set untimed {}
foreach instance [get_cells -hierarchical -filter {is_hierarchical == 0}] {
  if {[get_property $instance liberty_cell] eq "NULL"} {
    set cell [get_property $instance ref_name]
    if {![string match TAPCELL* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
      lappend untimed "[get_full_name $instance] ($cell)"
    }
  }
}
if {[llength $untimed]} {
  error "[llength $untimed] instances have no timing view, first [lrange $untimed 0 9]"
}

# PARASITICS
# Each partition copy takes the partition's own extraction under its instance
# path. Nets that cross a partition pin are joined across both files.
proc read_parasitics {} {
  global tag
  read_spef [require $::env(FLAT_TILE_PARASITICS)/$tag.spef]
  set coset_spef [require $::env(FLAT_COSET_PARASITICS)/$tag.spef]
  foreach copy {0 1 2 3} {
    read_spef -path u_coset$copy $coset_spef
  }
}

set parasitics [expr {$::env(FLAT_TILE_PARASITICS) ne "none" || $::env(FLAT_COSET_PARASITICS) ne "none"}]
if {!$parasitics} {
  puts "FLAT $corner: no parasitics read, wires are not timed"
} else {
  read_parasitics
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
    error "parasitic annotation report not understood"
  }

  # A cell whose output drives no net has nothing to extract.
  set unannotated {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_nets -quiet -of_objects $pin] ni {{} NULL}} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] + $partial > 0} {
    puts [join [lrange $unannotated 0 19] \n]
    puts [join [lrange [split $annotation \n] end-20 end] \n]
    error "[llength $unannotated] drivers without parasitics and $partial only partly annotated, so the extraction does not match the netlists"
  }
  puts "FLAT $corner: parasitics annotated on every driver"
}

# ANALYSIS
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
