# usage: openroad -python -no_init tests/cases/checks/make_odb.py IN.def OUT.odb [--lef FILE]... [--grid NM]
import os
import sys

import odb

source, target = sys.argv[1:3]
extra = []
grid = None
rest = sys.argv[3:]
while rest:
    if rest[0] == "--lef":
        extra.append(rest[1])
    elif rest[0] == "--grid":
        grid = int(rest[1])
    else:
        print(f"unknown argument {rest[0]}")
        sys.stdout.flush()
        os._exit(2)
    rest = rest[2:]

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = [os.path.join(kit, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)] + extra

db = odb.dbDatabase.create()
for lef in lefs:
    if not os.path.isfile(lef):
        print(f"no LEF {lef}")
        sys.stdout.flush()
        os._exit(2)
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), source)
if chip is None:
    print(f"cannot read {source}")
    sys.stdout.flush()
    os._exit(2)

# The kit's grid equals its database unit, so an off-grid case needs a
# coarser grid than the kit's to exist at all.
if grid is not None:
    db.getTech().setManufacturingGrid(grid)

odb.write_db(db, target)
sys.stdout.flush()
os._exit(0)
