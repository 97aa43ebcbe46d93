# Run record support (runs/twelfth_pass_trials.rst): routed wire length of
# named nets in a database. Environment: DB (database), NETS (names, spaces
# between). Run with: openroad -python -no_init -exit runs/twelfth_pass_netlen.py
import odb, os
db = odb.dbDatabase.create()
odb.read_db(db, os.environ['DB'])
block = db.getChip().getBlock()
for n in os.environ['NETS'].split():
    net = block.findNet(n)
    w = net.getWire()
    print(n, 'length_um', w.getLength()/1000.0 if w else None)
