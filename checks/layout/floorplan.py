import sys

from common import Verdict, box_of, first, is_supply, on_track, overlap, placed_box, read_block, um

UTILIZATION = (47.5, 48.5)     # percent, 48% to the nearest whole percent
PIN_BAND = 40.0                # um above a partition's south edge
PIN_MARGIN = 1.0               # um in from the band's ends
PARTITION_PIN_LAYERS = {"M4", "M6"}
CHANNEL_MAX = 12.0             # um between south and north copies
LANE_MIN = 12.0                # um beside the sensor keep-out
SENSOR_HALO = 6.0              # um
STRIP_MIN = 90.0               # um, the south strip under the partitions
ENGINE_MIN = 80.0              # um between the row buffers and the intermediates
MEMORY_CHANNEL_MIN = 14.0      # um beside the far SRAM of each pair
SNAP = 0.192                   # um, the grid that macro origins are rounded to
STREAM_REACH = 60.0            # um either side of the spine axis
WEST_BAND = (40.0, 88.0)       # um, y of the west edge pins

verdict = Verdict()
coset_path, tile_path = sys.argv[1], sys.argv[2]
_, coset = read_block(verdict, coset_path)
_, tile = read_block(verdict, tile_path)
dbu = tile.getDbUnitsPerMicron()
if coset.getDbUnitsPerMicron() != dbu:
    verdict.missing("input", f"the partition has {coset.getDbUnitsPerMicron()} units per um and the tile {dbu}")


def micron(value):
    return round(value * dbu)


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box.getTechLayer(), box_of(box)


# PARTITION UTILIZATION
# Rows leave out the macros and their halos. Taps count as cells, fillers and
# decaps do not.
row_area = sum((row.getBBox().dx() * row.getBBox().dy()) for row in coset.getRows())
cell_area = 0
fill_area = 0
for inst in coset.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    area = master.getWidth() * master.getHeight()
    if master.getType() == "CORE_SPACER":
        fill_area += area
    else:
        cell_area += area
utilization = 100.0 * cell_area / row_area if row_area else float("nan")
verdict.check("partition_utilization", UTILIZATION[0] <= utilization < UTILIZATION[1],
              f"{utilization:.2f}%, {cell_area / dbu**2:.1f} um2 of cells over {row_area / dbu**2:.1f} um2 of rows "
              f"({fill_area / dbu**2:.1f} um2 of fill left out), band {UTILIZATION[0]}% to below {UTILIZATION[1]}%")

# PARTITION PINS
die = box_of(coset.getDieArea())
wrong = []
count = 0
for bterm in coset.getBTerms():
    if is_supply(bterm.getSigType()):
        continue
    count += 1
    boxes = list(pin_boxes(bterm))
    for layer, box in boxes:
        centre = (box[1] + box[3]) / 2 - die[1]
        if (layer.getName() not in PARTITION_PIN_LAYERS or box[2] != die[2]
                or not micron(PIN_MARGIN) <= centre <= micron(PIN_BAND - PIN_MARGIN)
                or not on_track(coset, layer, box)):
            wrong.append(f"{bterm.getName()} {layer.getName()} ({um(box[0], dbu)}, {um(box[1], dbu)})")
    if not boxes:
        wrong.append(f"{bterm.getName()} unplaced")
verdict.check("partition_pins", count > 0 and not wrong,
              f"{len(wrong)} of {count} pins off the east edge's band of {PIN_MARGIN:.0f} to "
              f"{PIN_BAND - PIN_MARGIN:.0f} um, off M4 and M6, or off track{first(wrong)}")

# TILE REGIONS
die = box_of(tile.getDieArea())
axis = (die[0] + die[2]) / 2
copies = [inst for inst in tile.getInsts() if inst.getMaster().getName() == "afft_coset"]
boxes = {inst.getName(): box_of(inst.getBBox()) for inst in copies}
west = [box for box in boxes.values() if box[0] == die[0]]
east = [box for box in boxes.values() if box[2] == die[2]]
sensors = [inst for inst in tile.getInsts() if inst.getMaster().getName() == "thermal_voltage_sensor"]
if len(copies) != 4 or len(west) != 2 or len(east) != 2 or len(sensors) != 1:
    verdict.missing("tile_regions", f"{len(copies)} partitions, {len(west)} flush west and {len(east)} flush east, "
                    f"{len(sensors)} sensors; expected 4, 2, 2 and 1")
west.sort(key=lambda box: box[1])
east.sort(key=lambda box: box[1])
off_grid = [name for name, box in boxes.items() if box[0] % micron(SNAP) or box[1] % micron(SNAP)]
north_flush = west[1][3] == die[3] and east[1][3] == die[3]
verdict.check("partitions", north_flush and not off_grid,
              f"4 copies flush with the west and east edges, north copies {'' if north_flush else 'not '}flush with "
              f"the north edge, {len(off_grid)} origins off the {SNAP} um grid{first(off_grid)}")

# CHANNELS
# Routing only, so no instance may overlap one.
for name, (south, north) in (("west", west), ("east", east)):
    channel = north[1] - south[3]
    region = (south[0], south[3], south[2], north[1])
    inside = [inst.getName() for inst in tile.getInsts() if overlap(box_of(inst.getBBox()), region)]
    verdict.check(f"channel_{name}", 0 < channel <= micron(CHANNEL_MAX) and not inside,
                  f"{um(channel, dbu)} um between y {um(south[3], dbu)} and {um(north[1], dbu)}, "
                  f"at most {CHANNEL_MAX:.0f} um, {len(inside)} instances in it{first(inside)}")

body = box_of(sensors[0].getBBox())
halo = micron(SENSOR_HALO)
keep_out = (body[0] - halo, body[1] - halo, body[2] + halo, body[3] + halo)
spine_west = max(box[2] for box in west)
spine_east = min(box[0] for box in east)
spine = spine_east - spine_west
spine_min = keep_out[2] - keep_out[0] + 2 * micron(LANE_MIN)
verdict.check("spine", spine >= spine_min,
              f"{um(spine, dbu)} um from x {um(spine_west, dbu)} to {um(spine_east, dbu)}, at least the keep-out "
              f"and two lanes, {um(spine_min, dbu)} um")
west_lane = keep_out[0] - spine_west
east_lane = spine_east - keep_out[2]
band_top = min(box[1] for box in boxes.values()) + micron(PIN_BAND)
verdict.check("spine_lanes", min(west_lane, east_lane) >= micron(LANE_MIN) and keep_out[1] >= band_top,
              f"{um(west_lane, dbu)} and {um(east_lane, dbu)} um beside the keep-out, at least {LANE_MIN:.0f} um, "
              f"keep-out from y {um(keep_out[1], dbu)}, above the south copies' pin band to y {um(band_top, dbu)}")

# SOUTH STRIP
strip = min(box[1] for box in boxes.values()) - die[1]
memories = sorted((box_of(inst.getBBox()), inst.getName()) for inst in tile.getInsts()
                  if inst.getMaster().getName() == "fakeram7_256x256")
loose = [name for box, name in memories if box[1] != die[1] or box[3] > die[1] + strip]
verdict.check("south_strip", strip >= micron(STRIP_MIN) and len(memories) == 4 and not loose,
              f"{um(strip, dbu)} um under the partitions, at least {STRIP_MIN:.0f} um; {len(memories)} SRAMs, "
              f"{len(loose)} off the south edge or above the strip{first(loose)}")

# Macro origins are rounded to the 0.192 um grid, so a gap may come out up to
# one step narrower than it was drawn.
west_pair = [box for box, _ in memories if box[2] <= axis]
east_pair = [box for box, _ in memories if box[0] >= axis]
if len(west_pair) == 2 and len(east_pair) == 2:
    engine = east_pair[0][0] - west_pair[1][2]
    gaps = (west_pair[1][0] - west_pair[0][2], east_pair[1][0] - east_pair[0][2])
    verdict.check("sram_channels",
                  engine >= micron(ENGINE_MIN) - micron(SNAP) and min(gaps) >= micron(MEMORY_CHANNEL_MIN) - micron(SNAP),
                  f"engine {um(engine, dbu)} um between the pairs, at least {ENGINE_MIN:.0f} um; beside the far SRAMs "
                  f"{um(gaps[0], dbu)} and {um(gaps[1], dbu)} um, at least {MEMORY_CHANNEL_MIN:.0f} um, each less "
                  f"one {SNAP} um step")
else:
    verdict.check("sram_channels", False, f"{len(west_pair)} SRAMs west of the axis and {len(east_pair)} east, 2 each expected")

# TILE PINS
# Streams on the south edge on M5 or M7: input under the row channel between the
# two row-buffer halves, output within reach of the spine axis east of it.
# Everything else on the west edge of the strip on M4.
if len(west_pair) == 2:
    row_channel = (west_pair[0][2], west_pair[1][0])
else:
    row_channel = (axis, axis)
wrong = []
count = 0
for bterm in tile.getBTerms():
    if is_supply(bterm.getSigType()):
        continue
    count += 1
    name = bterm.getName()
    boxes_of_pin = list(pin_boxes(bterm))
    for layer, box in boxes_of_pin:
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if name.startswith("in_"):
            placed = (box[1] == die[1] and layer.getName() in ("M5", "M7")
                      and row_channel[0] < centre_x < row_channel[1])
        elif name.startswith("out_"):
            placed = (box[1] == die[1] and layer.getName() in ("M5", "M7")
                      and axis < centre_x <= axis + micron(STREAM_REACH))
        else:
            placed = (box[0] == die[0] and layer.getName() == "M4"
                      and micron(WEST_BAND[0]) <= centre_y <= micron(WEST_BAND[1]))
        if not placed or not on_track(tile, layer, box):
            wrong.append(f"{name} {layer.getName()} ({um(box[0], dbu)}, {um(box[1], dbu)})")
    if not boxes_of_pin:
        wrong.append(f"{name} unplaced")
verdict.check("tile_pins", count > 0 and not wrong,
              f"{len(wrong)} of {count} ports off their edge, layer or band, or off track{first(wrong)}")

# PARTITION PINS AT THE TILE
# Each copy's pins face the spine and lie on the tile's own tracks.
wrong = []
count = 0
for inst in copies:
    box = box_of(inst.getBBox())
    spine_side = 2 if box[0] == die[0] else 0
    for mterm in inst.getMaster().getMTerms():
        if is_supply(mterm.getSigType()):
            continue
        count += 1
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                layer = shape.getTechLayer()
                pin = placed_box(inst, box_of(shape))
                centre = (pin[1] + pin[3]) / 2 - box[1]
                if (layer.getName() not in PARTITION_PIN_LAYERS or pin[spine_side] != box[spine_side]
                        or not micron(PIN_MARGIN) <= centre <= micron(PIN_BAND - PIN_MARGIN)
                        or not on_track(tile, layer, pin)):
                    wrong.append(f"{inst.getName()}/{mterm.getName()} {layer.getName()} "
                                 f"({um(pin[0], dbu)}, {um(pin[1], dbu)})")
verdict.check("partition_pins_at_tile", count > 0 and not wrong,
              f"{len(wrong)} of {count} pins of {len(copies)} copies off the spine-facing band or the tile's "
              f"tracks{first(wrong)}")

verdict.finish()
