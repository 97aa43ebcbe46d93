import sys

import odb

from common import Verdict, box_of, first, inside, is_supply, overlap, placed_box, read_block, um

SENSOR = "thermal_voltage_sensor"
BODY = 24.0                    # um square
HALO = 6.0                     # um, no cells and no signal shapes
PIN_SPAN = (7.332, 16.692)     # um from the body's west edge, signal pins on M4
PIN_COUNT = 17
CORRIDOR_MARGIN = 0.5          # um beside and above the pin row
SIGNAL_LAYERS = 7              # M1 to M7

verdict = Verdict()
_, block = read_block(verdict, sys.argv[1])
dbu = block.getDbUnitsPerMicron()
die = box_of(block.getDieArea())

# SENSOR AND ITS REGION
# The region comes from the sensor instance and the specified sizes, never from
# the blockages that the floorplan drew, so that a wrong blockage shows here.
sensors = [inst for inst in block.getInsts() if inst.getMaster().getName() == SENSOR]
if len(sensors) != 1:
    verdict.missing("sensor", f"{len(sensors)} instances of {SENSOR}, 1 expected")
sensor = sensors[0]
body = box_of(sensor.getBBox())
centre_x = (die[0] + die[2]) / 2 - (body[0] + body[2]) / 2
centre_y = (die[1] + die[3]) / 2 - (body[1] + body[3]) / 2
snap = 0.096 * dbu
verdict.check("sensor_body",
              body[2] - body[0] == round(BODY * dbu) and body[3] - body[1] == round(BODY * dbu)
              and abs(centre_x) <= snap and abs(centre_y) <= snap,
              f"{sensor.getName()} at x {um(body[0], dbu)} to {um(body[2], dbu)}, y {um(body[1], dbu)} to "
              f"{um(body[3], dbu)}, {BODY:.0f} um square, {um(centre_x, dbu)} and {um(centre_y, dbu)} um "
              f"from the die centre, at most half a 0.192 um step")

halo = round(HALO * dbu)
keep_out = (body[0] - halo, body[1] - halo, body[2] + halo, body[3] + halo)

pins = []
for iterm in sensor.getITerms():
    mterm = iterm.getMTerm()
    if is_supply(mterm.getSigType()):
        continue
    for mpin in mterm.getMPins():
        for shape in mpin.getGeometry():
            pins.append((shape.getTechLayer().getName(), placed_box(sensor, box_of(shape))))
pin_left = min(box[0] for _, box in pins) if pins else 0
pin_right = max(box[2] for _, box in pins) if pins else 0
pin_top = max(box[3] for _, box in pins) if pins else 0
span = (round(PIN_SPAN[0] * dbu) + body[0], round(PIN_SPAN[1] * dbu) + body[0])
verdict.check("sensor_pins",
              len(pins) == PIN_COUNT and {layer for layer, _ in pins} == {"M4"}
              and (pin_left, pin_right) == span and all(box[1] == body[1] for _, box in pins),
              f"{len(pins)} signal pin shapes on {sorted({layer for layer, _ in pins})} at the south edge, "
              f"x {um(pin_left, dbu)} to {um(pin_right, dbu)}, specified {um(span[0], dbu)} to {um(span[1], dbu)}")

margin = round(CORRIDOR_MARGIN * dbu)
corridor = (span[0] - margin, keep_out[1], span[1] + margin, pin_top + margin)
print(f"INFO keep-out x {um(keep_out[0], dbu)} to {um(keep_out[2], dbu)}, y {um(keep_out[1], dbu)} to "
      f"{um(keep_out[3], dbu)}; corridor x {um(corridor[0], dbu)} to {um(corridor[2], dbu)}, "
      f"y {um(corridor[1], dbu)} to {um(corridor[3], dbu)}")

# CELLS
intruders = [inst.getName() for inst in block.getInsts()
             if inst != sensor and overlap(box_of(inst.getBBox()), keep_out)]
verdict.check("keep_out_cells", not intruders, f"{len(intruders)} instances in the keep-out{first(intruders)}")

# SIGNAL SHAPES
# Every shape of a net other than a supply is judged, wires and each box of a
# via. The sensor's own nets may enter through the corridor only, and no other
# net may enter at all.
def judged_layer(layer):
    if layer.getType() == "ROUTING":
        return 1 <= layer.getRoutingLevel() <= SIGNAL_LAYERS
    if layer.getType() == "CUT":
        upper = layer.getUpperLayer()
        return upper is not None and upper.getRoutingLevel() <= SIGNAL_LAYERS
    return False


def shapes_of(net):
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if not shape.isVia():
                    yield shape.getTechLayer(), box_of(shape)
                    continue
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                via = box.getTechVia() or box.getBlockVia()
                for part in via.getBoxes():
                    yield part.getTechLayer(), (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
            else:
                yield box.getTechLayer(), box_of(box)


sensor_nets = {iterm.getNet().getName() for iterm in sensor.getITerms()
               if iterm.getNet() is not None and not is_supply(iterm.getMTerm().getSigType())}
offenders = []
judged_nets = 0
routed_nets = 0
for net in block.getNets():
    if is_supply(net.getSigType()):
        continue
    judged_nets += 1
    if net.getWire() is not None:
        routed_nets += 1
    own = net.getName() in sensor_nets
    for layer, box in shapes_of(net):
        if not judged_layer(layer):
            continue
        part = overlap(box, keep_out)
        if part is None or (own and inside(part, corridor)):
            continue
        offenders.append(f"{net.getName()} {layer.getName()} ({um(box[0], dbu)}, {um(box[1], dbu)}) "
                         f"to ({um(box[2], dbu)}, {um(box[3], dbu)})")
verdict.check("keep_out_signal_shapes", routed_nets > 0 and not offenders,
              f"{len(offenders)} signal shapes on M1 to M{SIGNAL_LAYERS} in the keep-out, other than the sensor's own "
              f"nets in its corridor, over {judged_nets} signal nets ({routed_nets} routed){first(offenders, 4)}")
if routed_nets == 0:
    print("INFO no net carries routed wires: the database is not routed")

verdict.finish()
