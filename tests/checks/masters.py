# usage: openroad -python -no_init tests/checks/masters.py DATABASE.odb...
# Prints, for each database, the masters of its libraries and of its instances.
import os
import sys

import odb

for path in sys.argv[1:]:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    library = sorted({master.getName() for lib in db.getLibs() for master in lib.getMasters()})
    used = sorted({inst.getMaster().getName() for inst in block.getInsts()}) if block else []
    for name in library:
        print(f"library {path} {name}")
    for name in used:
        print(f"instance {path} {name}")
    print(f"read {path} {len(library)} {len(used)}")
    odb.dbDatabase.destroy(db)

sys.stdout.flush()
os._exit(0)
