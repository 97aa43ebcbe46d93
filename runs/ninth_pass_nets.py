# Run record support (runs/ninth_pass.rst): the trunk's lane nets of a tile
# database, either their routed length per layer or their global-route guides.
# Usage: openroad -python -no_init -no_splash ninth_pass_nets.py wires FINAL.odb
#        openroad -python -no_init -no_splash ninth_pass_nets.py guides GROUTE.odb
import sys

import odb

LANE_NETS = ["clktrunk_foot_west_out", "clktrunk_foot_east_out", "clktrunk_split_west_out", "clktrunk_split_east_out"]


def span(xs, ys):
    return "x %.1f-%.1f y %.1f-%.1f" % (min(xs), max(xs), min(ys), max(ys))


def wires(net, dbu):
    """Routed length per layer and the extent of the net's wire."""
    dec = odb.dbWireDecoder()
    dec.begin(net.getWire())
    per_layer = {}
    pts = []
    layer = None
    last = None
    while True:
        op = dec.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = dec.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = dec.getPoint()[:2]
            if last is not None:
                per_layer[layer] = per_layer.get(layer, 0) + (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
            pts.append((x / dbu, y / dbu))
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = dec.getLayer().getName() if dec.getLayer() else layer
    print(net.getName(), {k: round(v, 1) for k, v in per_layer.items()}, "total", round(sum(per_layer.values()), 1),
          span([p[0] for p in pts], [p[1] for p in pts]))


def guides(net, dbu):
    """The net's guides in all and per layer, with their extent."""
    per = {}
    xs, ys = [], []
    for guide in net.getGuides():
        b = guide.getBox()
        box = (b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu)
        per.setdefault(guide.getLayer().getName(), []).append(box)
        xs += [box[0], box[2]]
        ys += [box[1], box[3]]
    print(net.getName(), len(net.getGuides()), "guides", span(xs, ys) if xs else "")
    for layer in sorted(per):
        boxes = per[layer]
        print("   ", layer, len(boxes), span([b[0] for b in boxes] + [b[2] for b in boxes],
                                            [b[1] for b in boxes] + [b[3] for b in boxes]))


mode, path = sys.argv[1], sys.argv[2]
report = {"wires": wires, "guides": guides}[mode]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
for name in LANE_NETS:
    report(block.findNet(name), block.getDbUnitsPerMicron())
