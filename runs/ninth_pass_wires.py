# Run record support (runs/ninth_pass.rst): routed length per layer of the
# trunk's lane nets. Usage: openroad -python -no_init -no_splash ninth_pass_wires.py FINAL.odb
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in ["clktrunk_foot_west_out", "clktrunk_foot_east_out", "clktrunk_split_west_out", "clktrunk_split_east_out"]:
    net = block.findNet(name)
    wire = net.getWire()
    dec = odb.dbWireDecoder()
    dec.begin(wire)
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
            p = dec.getPoint()
            x, y = p[0], p[1]
            if last is not None:
                per_layer[layer] = per_layer.get(layer, 0) + (abs(x-last[0]) + abs(y-last[1])) / dbu
            last = (x, y)
            pts.append((layer, x/dbu, y/dbu))
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = dec.getLayer().getName() if dec.getLayer() else layer
    xs = [p[1] for p in pts]; ys = [p[2] for p in pts]
    print(name, {k: round(v, 1) for k, v in per_layer.items()}, "total", round(sum(per_layer.values()), 1), "x %.1f-%.1f y %.1f-%.1f" % (min(xs), max(xs), min(ys), max(ys)))
