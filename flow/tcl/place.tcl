read_db $::env(BUILD_DIR)/pdn.odb
source [file dirname [info script]]/setup.tcl
set_dont_use $dont_use_cells
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# Timing driven with both corners loaded. The target density sits a little
# above the planned utilization so the placer spreads the XOR trees.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -density $density

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# REPORTS
# The SDC leaves scan_en and test_mode free here, so that repair sees the shift
# paths too. That also times false paths through the test-mode reset bypass,
# so the slack below is not the functional figure. Each mode is timed from its
# own SDC in a session of its own after this one (place_timing.tcl).
estimate_parasitics -placement

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set slow_slack [sta::format_time [sta::worst_slack_scene [sta::find_scene slow] max] 3]
puts [format "PLACE cell area %.1f um2 (taps included), row area %.1f um2, utilization %.1f%%" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}]]
puts "PLACE worst setup slack at the slow corner, test ports free: $slow_slack ps"

write_db $build_dir/place.odb

# PICTURE
# Cells show only at about 5 pixels per micron, so the picture is drawn at that
# resolution and averaged down to about 400 pixels wide in KLayout's pixel
# buffer, which also keeps the cell hatching from bloating the file.
set full_size $build_dir/place_full.png
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set shrink [expr {max(1, round($die_width * 5 / 400))}]
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/StdCells/Sequential true} $full_size
set downscale {
import sys
import klayout.lay as lay
source = lay.PixelBuffer.read_png(sys.argv[1])
shrink = int(sys.argv[3])
width, height = source.width() // shrink, source.height() // shrink
target = lay.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        pixels = [source.pixel(shrink * x + dx, shrink * y + dy) for dx in range(shrink) for dy in range(shrink)]
        mean = [sum((p >> shift) & 255 for p in pixels) // len(pixels) for shift in (16, 8, 0)]
        target.set_pixel(x, y, 0xff000000 | mean[0] << 16 | mean[1] << 8 | mean[2])
target.write_png(sys.argv[2])
}
if {[catch {exec $::env(PYTHON_EXE) -c $downscale $full_size $build_dir/place.png $shrink} message]} {
  puts "PLACE picture kept at full size: $message"
  file rename -force $full_size $build_dir/place.png
} else {
  file delete $full_size
}
stage_done place
