# usage: openroad -python -no_init -exit tests/checks/grid_drop.py BLOCK DATABASE
#          [--bumps FILE] [--instances FILE] [--tile-report FILE | --tile-mw MW] [--own-ma MA]
import json
import math
import os
import re
import sys
import time
import tomllib

import numpy
import odb

SUPPLY_V = 0.7
NETS = ("VDD", "VSS")

# the specification's shares of the static drop
TARGETS = {
    "qr_tile": {"limit_pct": 0.5},
    "turriff_qr": {"limit_pct": 2.5, "tile": "qr_tile"},
}

# The technology LEF states no resistance, so the metals take the first
# RESOVER entry of the extraction rules (ohms per nm at the pattern width,
# turned into ohms per square) and the cuts the platform's set_layer_rc
# values (kilohms per cut). Every run reads them again and fails on a change.
#
#   layer  ohm/sq, ohm/cut  source
#   M1     0.5632           extraction rules, Metal 1 RESOVER, 0.018 um
#   M2     0.5348           extraction rules, Metal 2 RESOVER, 0.018 um
#   M3     0.5632           extraction rules, Metal 3 RESOVER, 0.018 um
#   M4     0.4329           extraction rules, Metal 4 RESOVER, 0.024 um
#   M5     0.4558           extraction rules, Metal 5 RESOVER, 0.024 um
#   M6     0.3801           extraction rules, Metal 6 RESOVER, 0.032 um
#   M7     0.4003           extraction rules, Metal 7 RESOVER, 0.032 um
#   M8     0.3379           extraction rules, Metal 8 RESOVER, 0.040 um
#   M9     0.3558           extraction rules, Metal 9 RESOVER, 0.040 um
#   V1-V3  17.2             set_layer_rc -via in the platform's RC settings
#   V4-V5  11.8             same
#   V6-V7  8.2              same
#   V8     6.3              same
RESISTANCES = {
    "M1": 0.5632, "M2": 0.5348, "M3": 0.5632, "M4": 0.4329, "M5": 0.4558,
    "M6": 0.3801, "M7": 0.4003, "M8": 0.3379, "M9": 0.3558,
    "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
    "V6": 8.2, "V7": 8.2, "V8": 6.3,
}

# Positions along a wire are rounded to 20 nm, so that no segment is short
# enough to spoil the conditioning of the solve.
QUANTUM_UM = 0.02
# A block's current is spread evenly along its supply pins, one load per
# micron at most.
PIN_STEP_UM = 1.0
BUCKET_UM = 5.0
TOLERANCE = 1e-10
MAX_ITERATIONS = 200000

results = []
started = time.time()


def report(name, passed, figure, reason=""):
    results.append(passed)
    if passed:
        print(f"PASS {name} {figure}" + (f" ({reason})" if reason else ""))
    else:
        print(f"FAIL {name} {figure} {reason}")


def stop(name, reason):
    report(name, False, "-", reason)
    finish()


def finish():
    print(f"run time {time.time() - started:.1f} s")
    sys.stdout.flush()
    os._exit(0 if results and all(results) else 1)


def crashed(kind, value, trace):
    print(f"FAIL crash - {kind.__name__}: {value}")
    sys.stdout.flush()
    os._exit(1)


sys.excepthook = crashed

# arguments

arguments = sys.argv[1:]
if len(arguments) < 2:
    stop("arguments", "usage: grid_drop.py BLOCK DATABASE [--bumps FILE] [--instances FILE] "
         "[--tile-report FILE | --tile-mw MW] [--own-ma MA]")
block_name, database = arguments[:2]
if block_name not in TARGETS:
    stop("arguments", f"unknown block {block_name}")
options = {}
rest = arguments[2:]
while rest:
    if rest[0] not in ("--bumps", "--instances", "--tile-report", "--tile-mw", "--own-ma") or len(rest) < 2:
        stop("arguments", f"unknown or incomplete argument {rest[0]}")
    options[rest[0][2:]] = rest[1]
    rest = rest[2:]
target = TARGETS[block_name]
if "tile" in target and "tile-report" not in options and "tile-mw" not in options:
    stop("tile_power", "give the tile's sign-off report (--tile-report) or its power (--tile-mw)")
for pair in (("instances", "own-ma"), ("tile-report", "tile-mw")):
    if pair[0] in options and pair[1] in options:
        stop("arguments", f"--{pair[0]} and --{pair[1]} exclude each other")
if "instances" not in options and "own-ma" not in options:
    stop("instances", "no power for the block's own cells: give --instances (or --own-ma for a development run)")

# resistances


def read_make_exports(path, platform):
    exports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+([A-Z_]+)\s*[:?]?=\s*(\S+)", line)
            if match:
                exports[match.group(1)] = match.group(2).replace("$(PLATFORM_DIR)", platform)
    return exports


def lef_resistances(path):
    values = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if len(words) >= 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["RESISTANCE"]:
                number = words[2] if words[1] == "RPERSQ" else words[1]
                values[layer] = float(number.rstrip(";"))
    return values


def rule_resistances(path, routing_layers):
    values = {}
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0$", line)
        if not match:
            continue
        level = int(match.group(1))
        if level > len(routing_layers):
            continue
        width = float(re.match(r"^DIST count \d+ width ([\d.]+)$", lines[index + 1]).group(1))
        rows = []
        for row in lines[index + 2:]:
            if row.startswith("END DIST"):
                break
            rows.append(float(row.split()[-1]))
        if not rows or max(rows) != min(rows):
            raise ValueError(f"Metal {level} RESOVER 0 is empty or depends on spacing")
        values[routing_layers[level - 1]] = (rows[0] * 1000 * width, f"extraction rules, Metal {level} RESOVER, {width:.3f} um")
    return values


def via_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1000, f"set_layer_rc -via {match.group(1)}, RC settings")
    return values


platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
try:
    exports = read_make_exports(os.path.join(platform, "config.mk"), platform)
    tech_lef = exports["TECH_LEF"]
    lef_values = lef_resistances(tech_lef)
    routing_names = []
    with open(tech_lef) as handle:
        current = None
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                current = words[1]
            elif words == ["TYPE", "ROUTING", ";"] and current and current not in routing_names:
                routing_names.append(current)
    rule_values = rule_resistances(exports["RCX_RULES"], routing_names)
    cut_values = via_settings(exports["SET_RC_TCL"])
except (OSError, KeyError, AttributeError, ValueError) as error:
    stop("resistances", f"cannot read the kit's resistances: {error}")

resistance = {}
print("resistances (ohm per square for metals, per cut for vias)")
for layer, stated in RESISTANCES.items():
    if layer in lef_values:
        value, source = lef_values[layer], f"technology LEF, LAYER {layer}"
    elif layer in rule_values:
        value, source = rule_values[layer]
    elif layer in cut_values:
        value, source = cut_values[layer]
    else:
        stop("resistances", f"the kit gives no resistance for {layer}")
    print(f"  {layer:3s} {value:8.4f}  {source}")
    if abs(value - stated) > 0.0005 * max(1.0, stated):
        stop("resistances", f"{layer} reads {value:.4f} from the kit, the table states {stated}")
    resistance[layer] = value

# database

if not os.path.isfile(database):
    stop("database", f"no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    stop("database", f"{database} holds no block")
block = chip.getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
quantum = max(1, round(QUANTUM_UM * dbu))
bucket = round(BUCKET_UM * dbu)
routing_order = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}


def um(value):
    return value / dbu


def place(x, y):
    return f"({um(x):.3f}, {um(y):.3f})"


# powers

tile_mw = None
if "tile" in target:
    if "tile-mw" in options:
        tile_mw = float(options["tile-mw"])
        tile_source = "the command line"
    else:
        try:
            with open(options["tile-report"]) as handle:
                tile_report = json.load(handle)
        except (OSError, ValueError) as error:
            stop("tile_power", f"cannot read {options['tile-report']}: {error}")
        figures = tile_report.get("figures", {})
        tile_mw = figures.get("power_mw") if isinstance(figures, dict) else None
        if not isinstance(tile_mw, (int, float)):
            stop("tile_power", f"{options['tile-report']} gives no figure power_mw")
        tile_source = options["tile-report"]
    if tile_mw <= 0:
        stop("tile_power", f"tile power {tile_mw} mW")
    print(f"tile power {tile_mw:.2f} mW from {tile_source}")

instance_mw = {}
if "instances" in options:
    path = options["instances"]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop("instances", f"cannot read {path}: {error}")
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        stop("instances", f"{path} has no columns instance and total_w")
    name_column, power_column = header.index("instance"), header.index("total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            instance_mw[fields[name_column]] = float(fields[power_column]) * 1000
        except (IndexError, ValueError):
            stop("instances", f"{path} line {number} cannot be read: {line[:80]}")
    print(f"power file {path}: {sum(instance_mw.values()):.3f} mW over {len(instance_mw)} instances")

# The sign-off adds the configuration's power for each macro instance to the
# macro's own, so the same figures are read and added here.
macro_mw = {}
limits = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", f"{block_name}.limits.toml")
try:
    with open(limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
except (OSError, tomllib.TOMLDecodeError) as error:
    stop("limits", f"cannot read {limits}: {error}")
for master_name, milliwatts in macro_mw.items():
    print(f"{milliwatts} mW added to each {master_name} from the block's limits")

# supply wires


class Grid:
    def __init__(self, net):
        self.net = net
        self.wires = []
        self.buckets = {}
        self.points = []
        self.pads = {}
        self.vias = []
        self.faults = []

    def add_wire(self, layer, rect, owner=None):
        x0, y0, x1, y1 = rect
        if x1 - x0 >= y1 - y0:
            wire = (layer, 0, x0, x1, (y0 + y1) // 2, y1 - y0, rect, owner)
        else:
            wire = (layer, 1, y0, y1, (x0 + x1) // 2, x1 - x0, rect, owner)
        index = len(self.wires)
        self.wires.append(wire)
        for bx in range(x0 // bucket, x1 // bucket + 1):
            for by in range(y0 // bucket, y1 // bucket + 1):
                self.buckets.setdefault((layer, bx, by), []).append(index)
        return index

    def find(self, layer, x, y):
        for index in self.buckets.get((layer, x // bucket, y // bucket), ()):
            x0, y0, x1, y1 = self.wires[index][6]
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    def point(self, wire, x, y):
        layer, axis, low, high = self.wires[wire][:4]
        position = x if axis == 0 else y
        position = min(max(position, low), high)
        position = min(high, low + round((position - low) / quantum) * quantum)
        self.points.append((wire, position))
        return len(self.points) - 1

    def pad(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.pads:
            self.pads[key] = len(self.pads)
        return ("pad", self.pads[key])


grids = {net: Grid(net) for net in NETS}
for net_name in NETS:
    if block.findNet(net_name) is None:
        stop("grid", f"no net {net_name}")

for net_name, grid in grids.items():
    net = block.findNet(net_name)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                cuts = {}
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                if len(cuts) != 1 or routing_order.get(top, 0) != routing_order.get(bottom, -1) + 1:
                    grid.faults.append(f"via {via.getName()} from {bottom} to {top} with cuts {cuts}")
                    continue
                cut, count = next(iter(cuts.items()))
                if cut not in resistance:
                    grid.faults.append(f"via {via.getName()} on {cut}, which has no resistance")
                    continue
                # Rail vias run the whole length of the rails' overlap, so long
                # arrays are cut into pieces of a micron at most.
                span = max(box.getDX(), box.getDY())
                pieces = max(1, math.ceil(um(span) / PIN_STEP_UM)) if um(span) > 2 * PIN_STEP_UM else 1
                if pieces == 1:
                    x, y = box.getViaXY()
                    grid.vias.append((bottom, top, x, y, count / resistance[cut]))
                    continue
                for piece in range(pieces):
                    if box.getDX() >= box.getDY():
                        x = box.xMin() + round((piece + 0.5) * box.getDX() / pieces)
                        y = (box.yMin() + box.yMax()) // 2
                    else:
                        x = (box.xMin() + box.xMax()) // 2
                        y = box.yMin() + round((piece + 0.5) * box.getDY() / pieces)
                    grid.vias.append((bottom, top, x, y, count / pieces / resistance[cut]))
                continue
            layer = box.getTechLayer().getName()
            if layer not in resistance or box.getDirection() == odb.dbSBox.OCTILINEAR:
                grid.faults.append(f"wire on {layer} at {place(box.xMin(), box.yMin())}")
                continue
            grid.add_wire(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# block pins and cells
# The database escapes a slash in a flat name (clkbuf_3_7__f_u_lane0\/hold_clk),
# and the power file does not.

blocks = []
cells = []
unplaced = []
unsupplied = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    placed = inst.getPlacementStatus() not in ("NONE", "UNPLACED")
    if master.isBlock():
        pins = {net_name: [] for net_name in NETS}
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getName() not in NETS:
                unsupplied.append(f"{name}/{mterm.getName()}")
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getRoutingLevel() == 0:
                        continue
                    corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    wire = grids[net.getName()].add_wire(layer.getName(), (xs[0], ys[0], xs[1], ys[1]),
                                                         (name, mterm.getName()))
                    pins[net.getName()].append(wire)
        if master.getName() == target.get("tile"):
            milliwatts = tile_mw
            if instance_mw.get(name, 0.0) > 0:
                print(f"note: the power file gives {name} {instance_mw[name]:.3f} mW, the tile's {tile_mw:.3f} mW is used")
        else:
            milliwatts = instance_mw.get(name, 0.0) + macro_mw.get(master.getName(), 0.0)
        if milliwatts > 0 and not placed:
            unplaced.append(name)
        blocks.append((name, master.getName(), milliwatts, pins))
        continue
    milliwatts = instance_mw.get(name, 0.0)
    if milliwatts <= 0:
        continue
    if not placed:
        unplaced.append(name)
        continue
    box = inst.getBBox()
    center_x = (box.xMin() + box.xMax()) // 2
    taps = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getName() not in NETS:
            continue
        found = iterm.getAvgXY()
        rail = None
        if found[0]:
            rail = grids[net.getName()].find("M1", center_x, found[2])
        if rail is not None:
            taps[net.getName()] = grids[net.getName()].point(rail, center_x, found[2])
    if len(taps) != len(NETS):
        unsupplied.append(name)
        continue
    cells.append((name, milliwatts, taps, center_x, (box.yMin() + box.yMax()) // 2))

if "instances" in options:
    known = {inst.getName().replace("\\", "") for inst in block.getInsts()}
    missing = [name for name, milliwatts in instance_mw.items() if milliwatts > 0 and name not in known]
    if missing:
        stop("instances", f"{len(missing)} instances of the power file are not in the database, {missing[0]} first")
if unplaced:
    stop("placement", f"{len(unplaced)} instances with power are not placed, {unplaced[0]} first")
if unsupplied:
    stop("supply_pins", f"{len(unsupplied)} instances or pins meet no rail or net of their supply, {unsupplied[0]} first")
print(f"{len(blocks)} blocks, {len(cells)} cells with power, "
      f"{sum(milliwatts for _, milliwatts, *_ in cells):.3f} mW in cells, "
      f"{sum(entry[2] for entry in blocks):.3f} mW in blocks")

# one network for each net


def union_roots(count, first, second):
    parent = numpy.arange(count)
    while True:
        low = numpy.minimum(parent[first], parent[second])
        high = numpy.maximum(parent[first], parent[second])
        before = parent.copy()
        numpy.minimum.at(parent, high, low)
        while True:
            jumped = parent[parent]
            if numpy.array_equal(jumped, parent):
                break
            parent = jumped
        if numpy.array_equal(parent, before):
            return parent


def solve(conductance, first, second, load, fixed):
    count = len(load)
    free = ~fixed
    index = numpy.full(count, -1)
    index[free] = numpy.arange(free.sum())
    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)
    inner = free[first] & free[second]
    a, b, g = index[first[inner]], index[second[inner]], conductance[inner]
    size = int(free.sum())
    d = diagonal[free]
    rhs = load[free]

    def product(vector):
        return d * vector - numpy.bincount(a, g * vector[b], size) - numpy.bincount(b, g * vector[a], size)

    x = numpy.zeros(size)
    residual = rhs.copy()
    z = residual / d
    direction = z.copy()
    rz = residual @ z
    norm = numpy.linalg.norm(rhs)
    for iteration in range(1, MAX_ITERATIONS + 1):
        image = product(direction)
        step = rz / (direction @ image)
        x += step * direction
        residual -= step * image
        if numpy.linalg.norm(residual) <= TOLERANCE * norm:
            break
        z = residual / d
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    else:
        return None, iteration, numpy.linalg.norm(residual) / norm
    drop = numpy.zeros(count)
    drop[free] = x
    true_residual = numpy.linalg.norm(product(x) - rhs) / norm
    return drop, iteration, true_residual


def spread(grid, wires, amperes, label, loads, tags):
    total = sum(grid.wires[wire][3] - grid.wires[wire][2] for wire in wires)
    for wire in wires:
        layer, axis, low, high, across = grid.wires[wire][:5]
        length = high - low
        pieces = max(1, math.ceil(um(length) / PIN_STEP_UM))
        for piece in range(pieces):
            position = low + round((piece + 0.5) * length / pieces)
            x, y = (position, across) if axis == 0 else (across, position)
            request = grid.point(wire, x, y)
            loads.append((request, amperes * length / total / pieces))
            tags.append((request, label, layer, x, y))


bumps = None
if "bumps" in options:
    try:
        with open(options["bumps"], "rb") as handle:
            bumps = tomllib.load(handle).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop("bumps", f"cannot read {options['bumps']}: {error}")

own_ma = float(options["own-ma"]) if "own-ma" in options else None
limit_pct = target["limit_pct"]
for net_name, grid in grids.items():
    net_started = time.time()
    if grid.faults:
        stop(f"grid_{net_name}", f"{len(grid.faults)} supply shapes cannot be classified, {grid.faults[0]} first")

    # via ends
    links = []
    for bottom, top, x, y, conductance in grid.vias:
        ends = []
        for layer in (bottom, top):
            wire = grid.find(layer, x, y)
            ends.append(grid.pad(layer, x, y) if wire is None else grid.point(wire, x, y))
        links.append((ends[0], ends[1], conductance))

    # overlaps on one layer
    joins = []
    for index, wire in enumerate(grid.wires):
        layer, rect = wire[0], wire[6]
        seen = set()
        for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
            for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                for other in grid.buckets[(layer, bx, by)]:
                    if other <= index or other in seen:
                        continue
                    seen.add(other)
                    orect = grid.wires[other][6]
                    x0, y0 = max(rect[0], orect[0]), max(rect[1], orect[1])
                    x1, y1 = min(rect[2], orect[2]), min(rect[3], orect[3])
                    if x0 <= x1 and y0 <= y1:
                        x, y = (x0 + x1) // 2, (y0 + y1) // 2
                        joins.append((grid.point(index, x, y), grid.point(other, x, y)))

    # feed points
    feeds = []
    if bumps is not None:
        entries = bumps.get(net_name)
        if not isinstance(entries, list) or not entries:
            stop("bumps", f"{options['bumps']} gives no sources for {net_name}")
        for entry in entries:
            try:
                layer, x, y = entry[0], round(float(entry[1]) * dbu), round(float(entry[2]) * dbu)
            except (IndexError, TypeError, ValueError):
                stop("bumps", f"source {entry} of {net_name} cannot be read")
            wire = grid.find(layer, x, y)
            if wire is None:
                stop("bumps", f"source {entry} lies on no {net_name} wire")
            feeds.append(grid.point(wire, x, y))
        feed_text = f"{len(entries)} feed points of {options['bumps']}"
    else:
        pin_boxes = []
        for bterm in block.findNet(net_name).getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pin_boxes.append((box.getTechLayer().getRoutingLevel(), box.getTechLayer().getName(),
                                      (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        if not pin_boxes:
            stop("sources", f"{net_name} has neither block pins nor feed points")
        top_level = max(entry[0] for entry in pin_boxes)
        pin_layer = next(entry[1] for entry in pin_boxes if entry[0] == top_level)
        pin_rects = [entry[2] for entry in pin_boxes if entry[0] == top_level]
        feed_text = f"{len(pin_rects)} block pins on {pin_layer}"

    # loads
    loads = []
    tags = []
    for name, master_name, milliwatts, pins in blocks:
        if milliwatts <= 0:
            continue
        if not pins[net_name]:
            stop("supply_pins", f"{name} has no {net_name} pin")
        spread(grid, pins[net_name], milliwatts / 1000 / SUPPLY_V, f"{name} {net_name} pin", loads, tags)
    for name, milliwatts, taps, x, y in cells:
        loads.append((taps[net_name], milliwatts / 1000 / SUPPLY_V))
        tags.append((taps[net_name], f"cell {name}", "M1", x, y))
    if own_ma is not None:
        rails = [index for index, wire in enumerate(grid.wires) if wire[0] == "M1" and wire[7] is None]
        if not rails:
            stop("own_current", f"no M1 rails of {net_name} to carry the development current")
        spread(grid, rails, own_ma / 1000, "rail", loads, tags)

    # nodes
    point_wire = numpy.array([wire for wire, _ in grid.points], dtype=numpy.int64)
    point_position = numpy.array([position for _, position in grid.points], dtype=numpy.int64)
    order = numpy.lexsort((point_position, point_wire))
    keys = numpy.stack((point_wire[order], point_position[order]), axis=1)
    fresh = numpy.ones(len(order), dtype=bool)
    fresh[1:] = numpy.any(keys[1:] != keys[:-1], axis=1)
    node_of_sorted = numpy.cumsum(fresh) - 1
    point_node = numpy.empty(len(order), dtype=numpy.int64)
    point_node[order] = node_of_sorted
    wire_nodes = int(node_of_sorted[-1]) + 1 if len(order) else 0
    node_wire = keys[fresh, 0]
    node_position = keys[fresh, 1]
    count = wire_nodes + len(grid.pads)

    def node(handle):
        return wire_nodes + handle[1] if isinstance(handle, tuple) else int(point_node[handle])

    node_layer = [grid.wires[wire][0] for wire in node_wire] + [key[0] for key in grid.pads]
    node_x = numpy.array([position if grid.wires[wire][1] == 0 else grid.wires[wire][4]
                          for wire, position in zip(node_wire, node_position)] + [key[1] for key in grid.pads])
    node_y = numpy.array([grid.wires[wire][4] if grid.wires[wire][1] == 0 else position
                          for wire, position in zip(node_wire, node_position)] + [key[2] for key in grid.pads])

    # resistors
    first, second, conductance = [], [], []
    same_wire = numpy.flatnonzero(node_wire[1:] == node_wire[:-1])
    widths = numpy.array([wire[5] for wire in grid.wires], dtype=float)
    sheets = numpy.array([resistance[wire[0]] for wire in grid.wires])
    wire_of_segment = node_wire[same_wire]
    lengths = (node_position[same_wire + 1] - node_position[same_wire]).astype(float)
    first.append(same_wire)
    second.append(same_wire + 1)
    conductance.append(widths[wire_of_segment] / (sheets[wire_of_segment] * lengths))
    if links:
        first.append(numpy.array([node(link[0]) for link in links]))
        second.append(numpy.array([node(link[1]) for link in links]))
        conductance.append(numpy.array([link[2] for link in links]))
    first = numpy.concatenate(first)
    second = numpy.concatenate(second)
    conductance = numpy.concatenate(conductance)

    # merged overlaps
    if joins:
        merged = union_roots(count, numpy.array([node(join[0]) for join in joins]),
                             numpy.array([node(join[1]) for join in joins]))
        first, second = merged[first], merged[second]
    else:
        merged = numpy.arange(count)
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]

    load = numpy.zeros(count)
    if loads:
        numpy.add.at(load, merged[[node(request) for request, _ in loads]], [amperes for _, amperes in loads])
    fixed = numpy.zeros(count, dtype=bool)
    if bumps is not None:
        fixed[merged[[node(request) for request in feeds]]] = True
    else:
        on_pins = numpy.zeros(count, dtype=bool)
        layer_mask = numpy.array([layer == pin_layer for layer in node_layer])
        for x0, y0, x1, y1 in pin_rects:
            on_pins |= layer_mask & (node_x >= x0) & (node_x <= x1) & (node_y >= y0) & (node_y <= y1)
        fixed[merged[numpy.flatnonzero(on_pins)]] = True
    if not fixed.any():
        stop("sources", f"no node of {net_name} lies on its feed points or pins")
    # every merged node but the root is left out of the network
    represented = numpy.zeros(count, dtype=bool)
    represented[merged] = True

    # islands
    island = union_roots(count, first, second)
    fed = numpy.zeros(count, dtype=bool)
    fed[island[fixed]] = True
    loaded_islands = represented & ~fed[island] & (load > 0)
    if loaded_islands.any():
        stuck = numpy.flatnonzero(loaded_islands)
        worst = stuck[numpy.argmax(load[stuck])]
        stop(f"grid_{net_name}", f"{len(stuck)} loaded nodes ({load[stuck].sum() * 1000:.3f} mA) have no path to a feed, "
             f"{node_layer[worst]} {place(node_x[worst], node_y[worst])} first")
    floating = represented & ~fed[island]
    pad_ends = numpy.bincount(numpy.concatenate((first, second)), minlength=count)[wire_nodes:]
    open_pads = int((pad_ends[represented[wire_nodes:]] < 2).sum())
    if open_pads:
        pad = int(numpy.flatnonzero(represented[wire_nodes:] & (pad_ends < 2))[0]) + wire_nodes
        stop(f"grid_{net_name}", f"{open_pads} vias end on no {net_name} shape, "
             f"{node_layer[pad]} {place(node_x[pad], node_y[pad])} first")
    active = represented & fed[island]
    inside = active[first] & active[second]
    first, second, conductance = first[inside], second[inside], conductance[inside]
    unknown = active & ~fixed
    print(f"grid {net_name}: {len(grid.wires)} shapes, {len(grid.vias)} vias, {int(active.sum())} nodes, "
          f"{len(conductance)} resistors, {feed_text} ({int(fixed.sum())} fixed nodes), "
          f"{int(floating.sum())} nodes without a feed and without load")

    # solve
    drop, iterations, relative = solve(conductance, first, second, numpy.where(unknown, load, 0.0), ~unknown)
    if drop is None:
        stop(f"solve_{net_name}", f"not converged after {iterations} iterations, relative residual {relative:.2e}")
    fed_current = float(numpy.sum(conductance * numpy.abs(numpy.where(fixed[first], drop[second], 0.0)
                                                          + numpy.where(fixed[second], drop[first], 0.0))
                                  * (fixed[first] ^ fixed[second])))
    drawn = float(load[represented].sum())
    print(f"solve {net_name}: {iterations} iterations, relative residual {relative:.1e}, "
          f"fed {fed_current * 1000:.3f} mA for {drawn * 1000:.3f} mA drawn, {time.time() - net_started:.1f} s")
    if relative > 10 * TOLERANCE or abs(fed_current - drawn) > 1e-6 * max(drawn, 1e-9):
        stop(f"solve_{net_name}", f"the solution does not hold: residual {relative:.1e}, "
             f"fed {fed_current * 1000:.4f} mA against {drawn * 1000:.4f} mA")

    # results
    drops = [(drop[merged[node(request)]], label, layer, x, y) for request, label, layer, x, y in tags]
    by_block = {}
    for entry in drops:
        if entry[1].endswith(" pin") and entry[0] > by_block.get(entry[1], (-1,))[0]:
            by_block[entry[1]] = entry
    for label in sorted(by_block):
        value, label, layer, x, y = by_block[label]
        print(f"  {label:20s} {value * 1000:7.3f} mV {value / SUPPLY_V * 100:6.3f}%  at {layer} {place(x, y)}")
    own = [entry for entry in drops if not entry[1].endswith(" pin")]
    if own:
        value, label, layer, x, y = max(own, key=lambda entry: entry[0])
        print(f"  own cells, {net_name:9s} {value * 1000:7.3f} mV {value / SUPPLY_V * 100:6.3f}%  at {label} {layer} {place(x, y)}")
    if not drops:
        stop(f"drop_{net_name}", "nothing draws current")
    value, label, layer, x, y = max(drops, key=lambda entry: entry[0])
    percent = value / SUPPLY_V * 100
    report(f"drop_{net_name}", percent <= limit_pct, f"{percent:.3f}%",
           f"{value * 1000:.2f} mV at {label}, {layer} {place(x, y)}, at most {limit_pct}%")

if own_ma is not None:
    report("own_current", False, f"{own_ma} mA",
           "development run: the own cells' current is a total from the command line, spread evenly over the M1 rails")
finish()
