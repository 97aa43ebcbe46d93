# Run record support (runs/ninth_pass.rst): global-route guides of the lane nets.
# Usage: openroad -python -no_init -no_splash ninth_pass_guides.py GROUTE.odb
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in ["clktrunk_foot_west_out", "clktrunk_foot_east_out", "clktrunk_split_west_out", "clktrunk_split_east_out"]:
    net = block.findNet(name)
    gs = net.getGuides()
    per = {}
    xs=[];ys=[]
    for g in gs:
        b = g.getBox(); l = g.getLayer().getName()
        per.setdefault(l, []).append((b.xMin()/dbu, b.yMin()/dbu, b.xMax()/dbu, b.yMax()/dbu))
        xs += [b.xMin()/dbu, b.xMax()/dbu]; ys += [b.yMin()/dbu, b.yMax()/dbu]
    print(name, len(gs), "guides", "x %.1f-%.1f y %.1f-%.1f" % (min(xs), max(xs), min(ys), max(ys)) if xs else "")
    for l in sorted(per):
        print("   ", l, len(per[l]), "x %.1f-%.1f y %.1f-%.1f" % (min(b[0] for b in per[l]), max(b[2] for b in per[l]), min(b[1] for b in per[l]), max(b[3] for b in per[l])))
