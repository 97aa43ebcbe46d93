read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PICTURE
# Routed levels are drawn without supply nets, at about 5 pixels per
# micron, and averaged down to about 400 pixels wide in KLayout's pixel buffer.
set full_size $::env(BUILD_DIR)/final_full.png
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set shrink [expr {max(1, round($die_width * 5 / 400))}]
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $full_size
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
exec $::env(PYTHON_EXE) -c $downscale $full_size $::env(PICTURE) $shrink
file delete $full_size
