# usage: python3 tests/checks/slvt_share.py NETLIST.v
#        openroad -python -no_init tests/checks/slvt_share.py DATABASE.odb
import os
import re
import sys
from collections import Counter, defaultdict

LIMIT = 28.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "generate", "endgenerate",
            "always", "initial", "function", "endfunction", "task", "endtask", "integer", "specify"}


def finish(passed):
    sys.stdout.flush()
    os._exit(0 if passed else 1)


def from_database(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise ValueError(f"{path} holds no block")
    return Counter(inst.getMaster().getName() for inst in block.getInsts()), []


def from_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # statements of each module
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1)] = match.group(2)
    if not modules:
        raise ValueError(f"{path} holds no module")

    contents = {}
    used = set()
    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                           flags=re.S)
    for name, body in modules.items():
        instances = Counter()
        for part in body.split(";")[1:]:
            match = statement.match(part)
            if not match or match.group(1) in KEYWORDS:
                continue
            instances[match.group(1)] += 1
        contents[name] = instances
        used.update(master for master in instances if master in modules)

    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules ({', '.join(tops[:4])})")

    flat = Counter()
    black_boxes = defaultdict(int)

    def expand(name, count, depth):
        if depth > 64:
            raise ValueError(f"the hierarchy below {name} does not end")
        for master, number in contents[name].items():
            if master in modules:
                expand(master, count * number, depth + 1)
            elif CELL.search(master):
                flat[master] += count * number
            else:
                black_boxes[master] += count * number

    expand(tops[0], 1, 0)
    return flat, [f"{master} x{number}" for master, number in sorted(black_boxes.items())]


if len(sys.argv) != 2:
    print("FAIL slvt_share - usage: slvt_share.py NETLIST.v|DATABASE.odb")
    finish(False)

path = sys.argv[1]
try:
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    if path.endswith(".odb"):
        masters, others = from_database(path)
    elif path.endswith(".v"):
        masters, others = from_netlist(path)
    else:
        raise ValueError(f"{path} is neither a netlist (.v) nor a database (.odb)")
except ImportError:
    print("FAIL slvt_share - a database needs openroad -python")
    finish(False)
except (OSError, ValueError) as error:
    print(f"FAIL slvt_share - {error}")
    finish(False)

cells = {master: number for master, number in masters.items() if CELL.search(master) and not PHYSICAL.match(master)}
total = sum(cells.values())
slvt = sum(number for master, number in cells.items() if master.endswith("_SL"))
if total == 0:
    print(f"FAIL slvt_share - {path} holds no standard cells")
    finish(False)

share = 100.0 * slvt / total
note = f"{slvt} of {total} cells"
if others:
    note += ", not counted: " + ", ".join(others[:4])
if share <= LIMIT:
    print(f"PASS slvt_share {share:.1f}% ({note})")
else:
    print(f"FAIL slvt_share {share:.1f}% limit {LIMIT:g}%, {note}")
finish(share <= LIMIT)
