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
# VDD and VSS pads of 10 um form a checkerboard of 14.4 um, centred on the die,
# and the square about the centre holds the VDDA bump over the sensor. Each
# rail's pads are 20.4 um apart and each feeds 415 um2, with 4.4 um between a
# VDD and a VSS pad. A pad sits over its own M9 strap, VDD 3.6 um west of the
# column and VSS 3.6 um east, so the straps are 7.2 um apart and a pad lands
# on 10 um of strap. The pitch is set by the static drop, not by current per
# bump, which is reported beside the drop.
set bump_pitch 14.4
set strap_offset 3.6
set strap_width 4.0
set pad_size 10.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
set first_x [expr {$center_x - $bump_pitch / 2 - floor(($center_x - $bump_pitch / 2) / $bump_pitch) * $bump_pitch}]
set first_y [expr {$center_y - $bump_pitch / 2 - floor(($center_y - $bump_pitch / 2) / $bump_pitch) * $bump_pitch}]
if {$first_x < $pad_size / 2} {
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
# Each rail has two M8 straps of 2 um, the layer's widest, in every 12 um,
# 1 um apart, which is the wide-metal spacing. The pattern keeps a VDD strap on
# the track that the sensor grid gives VDDA and a VSS strap on its VSS track.
set mesh_pitch 12.0
set mesh_width 2.0
set vdda_track 9.0
set mesh_offset [expr {fmod($sensor_y + $vdda_track - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 4 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset -nets {VDD VDD VSS VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {2 * $strap_offset - $strap_width}] \
  -pitch $bump_pitch -offset [expr {$first_x - $strap_offset}] -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 21.6 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Most of the drop lies along the partitions' M6 supply pins between M7 straps,
# so M7 over each copy is dense: a VDD and VSS pair every 5.376 um (84 tracks),
# each strap centred on an M7 track. The top routes no signal over a partition,
# because every partition pin faces the spine. The spine lanes keep their own
# sparse straps for the north copies' nets.
set partition_strap_pitch 5.376
define_pdn_grid -name partitions -macro -cells afft_coset -orient {R0 MY} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing [expr {$partition_strap_pitch / 2 - 0.544}] \
  -pitch $partition_strap_pitch -offset 1.024 -nets {VDD VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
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
add_pdn_stripe -grid sensor -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $vdda_track -nets {VDDA VSS}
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
# Each pad feeds its own M9 strap through the part of the strap under it,
# given as feed points at most 2 um apart, for the sign-off power sources.
# bumps.csv holds one row a point (net, pad, layer, x and y in um), and
# bumps.toml the same points as [power] sources. A site is dropped when its pad
# would leave the die, or when the sensor grid or pdngen has left no strap
# under it.
set m9_straps [dict create]
foreach net_name {VDD VSS VDDA} {
  dict set m9_straps $net_name {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend m9_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc on_strap {net_name x y} {
  global m9_straps dbu
  foreach box [dict get $m9_straps $net_name] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x * $dbu && $x1 >= $x * $dbu && $y0 <= $y * $dbu && $y1 >= $y * $dbu} {
      return 1
    }
  }
  return 0
}

proc pad_points {xc y x} {
  global strap_width pad_size
  set x0 [expr {max($xc - $strap_width / 2, $x - $pad_size / 2) + 0.2}]
  set x1 [expr {min($xc + $strap_width / 2, $x + $pad_size / 2) - 0.2}]
  set y0 [expr {$y - $pad_size / 2 + 0.4}]
  set y1 [expr {$y + $pad_size / 2 - 0.4}]
  set columns [expr {int(ceil(($x1 - $x0) / 2.0)) + 1}]
  set rows [expr {int(ceil(($y1 - $y0) / 2.0)) + 1}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      lappend points [list [expr {$x0 + $i * ($x1 - $x0) / ($columns - 1)}] \
        [expr {$y0 + $j * ($y1 - $y0) / ($rows - 1)}]]
    }
  }
  return $points
}

set bumps [list [list VDDA VDDA [list [list $center_x $center_y]]]]
for {set column 0} {$first_x + $column * $bump_pitch < $die_width} {incr column} {
  for {set row 0} {$first_y + $row * $bump_pitch < $die_height} {incr row} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    if {$x - $pad_size / 2 < 0 || $x + $pad_size / 2 > $die_width ||
        $y - $pad_size / 2 < 0 || $y + $pad_size / 2 > $die_height} {
      continue
    }
    if {($column + $row) % 2 == 0} {
      set net VDD
      set xc [expr {$x - $strap_offset}]
    } else {
      set net VSS
      set xc [expr {$x + $strap_offset}]
    }
    lappend bumps [list $net ${net}_${column}_$row [pad_points $xc $y $x]]
  }
}

set csv [open $build_dir/bumps.csv w]
puts $csv "net,pad,layer,x_um,y_um"
set sources [dict create]
set pads [dict create]
set dropped 0
foreach bump $bumps {
  lassign $bump net pad points
  set kept 0
  foreach point $points {
    lassign $point x y
    if {![on_strap $net $x $y]} {
      continue
    }
    puts $csv [format "%s,%s,M9,%.3f,%.3f" $net $pad $x $y]
    dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
    incr kept
  }
  if {$kept} {
    dict incr pads $net
  } else {
    incr dropped
  }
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
  puts "PDN   $net [dict get $pads $net] pads, [llength $points] points"
}

# M7 over the partitions is kept from signal routing, once the grid is built
# (flow/tcl/tile_blockages.tcl).
source [file dirname [info script]]/tile_blockages.tcl
puts "PDN [block_partition_tops] M7 routing obstructions over the partitions"
puts "PDN [keep_out_strips] routing obstructions along the sensor keep-out's edges"

write_db $build_dir/pdn.odb
stage_done pdn
