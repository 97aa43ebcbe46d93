read_db $::env(BUILD_DIR)/floorplan.odb
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
# Standard cells, SRAMs and the partitions join VDD and VSS by pin name. The
# sensor's own supply pin joins VDDA, a net of its own fed from its own bump.
set sensors {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_voltage_sensor"} {
    lappend sensors [$inst getName]
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
foreach name $sensors {
  add_global_connection -net VDDA -inst_pattern "^[string map {. \\.} $name]\$" -pin_pattern {^VDDA$} -power
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# BUMPS
# VDD and VSS bumps form a checkerboard of 21.6 um, ten M5 strap pitches, so
# each rail's bumps are 30.5 um apart and each feeds 933 um2, 3.3 mW at
# 3.5 W/mm2. The grid is centred on the die, and its square about the centre
# holds the VDDA bump over the sensor. Each M9 strap pair runs under one bump
# column, VDD 3 um west of the column and VSS 3 um east.
set bump_pitch 21.6
set strap_offset 3.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set first_x [expr {$center_x - $bump_pitch / 2 - floor(($center_x - $bump_pitch / 2) / $bump_pitch) * $bump_pitch}]
set first_y [expr {$center_y - $bump_pitch / 2 - floor(($center_y - $bump_pitch / 2) / $bump_pitch) * $bump_pitch}]
if {$first_x < $strap_offset + 1} {
  set first_x [expr {$first_x + $bump_pitch}]
}

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the strip and the spine.
# The M8 and M9 mesh spans the die. Sparse M7 straps join it to M6 there,
# because pdngen cannot close a grid that steps from M6 to M8 in one stack.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.864 -nets {VDD VSS}

# The M8 mesh takes its phase from the sensor, so that a VDD track lies 9 um
# above the body's south edge. With that track at 2.2 or 6 um, pdngen can't
# repair the channel over the sensor (PDN-0179). 8 to 10 um pass.
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set sensor [$block findInst [lindex $sensors 0]]
set sensor_box [$sensor getBBox]
set sensor_x [expr {[$sensor_box xMin] / double($dbu)}]
set sensor_y [expr {[$sensor_box yMin] / double($dbu)}]
set mesh_pitch 12.0
set vdda_track 9.0
set mesh_offset [expr {fmod($sensor_y + $vdda_track - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch $bump_pitch \
  -offset [expr {$first_x - $strap_offset}] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 21.6 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Vertical M7 straps over each copy drop onto its M6 supply pins and rise to
# the M8 mesh. M7 is the tile's top signal layer, so the straps take a tenth of
# its tracks there.
define_pdn_grid -name partitions -macro -cells afft_coset -orient {R0 MY} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# MEMORIES
# The SRAMs' M4 supply stripes run under the core M5 straps.
define_pdn_grid -name memories -macro -cells fakeram7_256x256 -orient {R0 MY} \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

# SENSOR
# Only VDDA and VSS cross the sensor. Its grid replaces the mesh over the body
# and halo: M8 straps of both nets drop onto its M7 pins, and one VDDA strap on
# M9 runs under the VDDA bump at the centre of the die. The M8 straps sit on the
# mesh's tracks, VSS on VSS and VDDA where the mesh has VDD. The pattern starts
# with VDDA, because pdngen drops a VSS strap on the body's lowest track and then
# fails its channel repair.
define_pdn_grid -name sensor -macro -instances $sensors -grid_over_boundary -voltage_domains CORE \
  -halo {6 6 6 6}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 4.4 -pitch $mesh_pitch -offset $vdda_track \
  -nets {VDDA VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -pitch [expr {4 * $bump_pitch}] \
  -offset [expr {$center_x - $sensor_x}] -nets {VDDA}
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114

pdngen

# The mesh stops short of the halo, so each VSS strap over the sensor is
# bridged on M8 to the mesh's VSS strap on the same track at either side.
set vss [$block findNet VSS]
set m8 [$tech findLayer M8]
set bridges 0
foreach over [$vss getSWires] {
  foreach box [$over getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8 ||
        [$box xMin] < [$sensor_box xMin] || [$box xMax] > [$sensor_box xMax]} {
      continue
    }
    set west [$box xMin]
    set east [$box xMax]
    foreach wire [$vss getSWires] {
      foreach mesh [$wire getWires] {
        if {[$mesh isVia] || [$mesh getTechLayer] ne $m8 || [$mesh yMin] != [$box yMin]} {
          continue
        }
        if {[$mesh xMax] < [$sensor_box xMin]} {
          set west [expr {min($west, [$mesh xMax])}]
        } elseif {[$mesh xMin] > [$sensor_box xMax]} {
          set east [expr {max($east, [$mesh xMin])}]
        }
      }
    }
    if {$west == [$box xMin] && $east == [$box xMax]} {
      error "VSS strap at y [expr {[$box yMin] / double($dbu)}] over the sensor meets no mesh strap"
    }
    odb::dbSBox_create $over $m8 $west [$box yMin] $east [$box yMax] STRIPE
    incr bridges
  }
}
puts "PDN $bridges VSS bridges over the sensor"

foreach net {VDD VSS VDDA} {
  check_power_grid -net $net -dont_require_terminals
}

# BUMP FILE
# One feed point a bump, on its rail's M9 strap, for the sign-off power
# sources: bumps.csv (net, layer, x and y in um) and bumps.toml, which holds
# the same points as [power] sources and can be included by the sign-off
# configuration. Sites whose strap the sensor grid has cut away are dropped.
proc on_strap {net_name x y} {
  global block dbu
  set m9 [[[ord::get_db] getTech] findLayer M9]
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 &&
          [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu &&
          [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
        return 1
      }
    }
  }
  return 0
}

set bumps [list [list VDDA $center_x $center_y]]
set dropped 0
for {set column 0} {$first_x + $column * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {$first_y + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      lappend bumps [list VDD [expr {$x - $strap_offset}] $y]
    } else {
      lappend bumps [list VSS [expr {$x + $strap_offset}] $y]
    }
  }
}
set csv [open $build_dir/bumps.csv w]
puts $csv "net,layer,x_um,y_um"
set sources [dict create]
foreach bump $bumps {
  lassign $bump net x y
  if {![on_strap $net $x $y]} {
    incr dropped
    continue
  }
  puts $csv [format "%s,M9,%.3f,%.3f" $net $x $y]
  dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
}
close $csv
set toml [open $build_dir/bumps.toml w]
puts $toml "# Generated by flow/tcl/tile_pdn.tcl from the tile's power grid."
puts $toml {[power]}
dict for {net points} $sources {
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
puts "PDN bumps: [dict size $sources] nets, [expr {[llength $bumps] - $dropped}] sites, $dropped dropped"
dict for {net points} $sources {
  puts "PDN   $net [llength $points]"
}

write_db $build_dir/pdn.odb
stage_done pdn
