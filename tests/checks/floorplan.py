# usage: openroad -python -no_init tests/checks/floorplan.py BLOCK DATABASE.odb CONFIG
import os
import re
import sys
from collections import defaultdict

import odb

TARGETS = {
    "qr_tile": {
        "utilization": 53.0,
        "max_routing_layer": "M5",
        "macro": "fakeram_256x64",
        "chains": {"clk": 2},
        "through_tiles": 0,
    },
    "turriff_qr": {
        "max_routing_layer": "M7",
        "tile": "qr_tile",
        "chains": {"clk": 4, "axi_aclk": 1},
        "through_tiles": 16,
        "tile_channel": 12.0,
        "aspect": 2.0,
        "strip": 26.0,
        "strip_utilization": 50.0,
        "channel_density": 20.0,
    },
}

# allowed distance from the utilization target, in points
UTILIZATION_TOLERANCE = 3.0
STRIP_TOLERANCE = 1.0
STRIP_UTILIZATION_TOLERANCE = 5.0
ASPECT_TOLERANCE = 0.1

STORAGE = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
# Hold repair in shift puts up to 15 buffers and gates between two stages of
# the top's routed chains, against 6 after placement, and 16 allows for the
# buffer at each scan pin.
MAX_PASS_THROUGH = 16
# scan pins gated with scan_en, data on either input after pin swapping
SCAN_OUT_GATE = re.compile(r"^AND2x")

results = []


def counted(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


def report(name, passed, figure, reason=""):
    results.append(passed)
    if passed:
        print(f"PASS {name} {figure}" + (f" ({reason})" if reason else ""))
    else:
        print(f"FAIL {name} {figure} {reason}")


def finish():
    sys.stdout.flush()
    os._exit(0 if results and all(results) else 1)


def read_make_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            match = pattern.match(line)
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in settings:
                continue
            settings[name] = value
    return settings


def setting(name, *sources):
    for source in sources:
        if name in source:
            value = source[name]
            if "$(" in value:
                raise ValueError(f"{name} = {value} needs make to expand")
            return value
    raise KeyError(f"{name} is not set")


def um(value, dbu):
    return value / dbu


def box_tuple(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def union_area(boxes):
    boxes = [b for b in boxes if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def crashed(kind, value, trace):
    print(f"FAIL crash - {kind.__name__}: {value}")
    sys.stdout.flush()
    os._exit(1)


sys.excepthook = crashed

# inputs

if len(sys.argv) < 4:
    print("FAIL arguments - usage: floorplan.py BLOCK DATABASE.odb CONFIG")
    finish()

block_name, database, config_path = sys.argv[1:4]
if len(sys.argv) > 4:
    print(f"FAIL arguments - unknown argument {sys.argv[4]}")
    finish()

if block_name not in TARGETS:
    print(f"FAIL arguments - no targets for block {block_name}")
    finish()
target = TARGETS[block_name]

try:
    config = read_make_settings(config_path)
except OSError as error:
    print(f"FAIL config - cannot read {config_path}: {error}")
    finish()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform_dir = os.path.join(flow_home, "platforms", config.get("PLATFORM", "asap7"))
try:
    platform = read_make_settings(os.path.join(platform_dir, "config.mk"))
except OSError as error:
    print(f"FAIL config - cannot read the platform settings: {error}")
    finish()

if not os.path.isfile(database):
    print(f"FAIL database - {database} does not exist")
    finish()

db = odb.dbDatabase.create()
odb.read_db(db, database)

chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    print(f"FAIL database - {database} holds no block")
    finish()
if block.getName() != block_name:
    report("database", False, block.getName(), f"the database holds {block.getName()}, not {block_name}")

tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = box_tuple(block.getDieArea())
core = box_tuple(block.getCoreArea())

macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    else:
        cells.append(inst)
logic_cells = [
    inst for inst in cells
    if not PHYSICAL.match(inst.getMaster().getName())
    and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
    and not inst.getMaster().getType().startswith("ENDCAP")
]
placed_cells = [inst for inst in cells if inst.getPlacementStatus() not in ("NONE", "UNPLACED")]
unplaced = len(cells) - len(placed_cells)
stage = "floorplan" if len(placed_cells) < len(logic_cells) / 2 else "placement"

# outline

try:
    die_setting = [round(float(v) * dbu) for v in setting("DIE_AREA", config).split()]
    core_setting = [round(float(v) * dbu) for v in setting("CORE_AREA", config).split()]
    width = um(die[2] - die[0], dbu)
    height = um(die[3] - die[1], dbu)
    figure = f"{width:.2f}x{height:.2f}um"
    problems = []
    if tuple(die_setting) != die:
        problems.append("die differs from DIE_AREA")
    if tuple(core_setting) != core:
        problems.append("core differs from CORE_AREA")
    if "aspect" in target and abs(width / height - target["aspect"]) > ASPECT_TOLERANCE * target["aspect"]:
        problems.append(f"aspect {width / height:.2f}, target about {target['aspect']:.0f}:1")
    report("outline", not problems, figure, "; ".join(problems))
except (KeyError, ValueError) as error:
    report("outline", False, "-", f"config: {error}")

# keep-outs

try:
    halo_x = round(float(setting("MACRO_ROWS_HALO_X", config)) * dbu)
    halo_y = round(float(setting("MACRO_ROWS_HALO_Y", config)) * dbu)
except (KeyError, ValueError) as error:
    halo_x = halo_y = None
    report("keepouts", False, "-", f"config: {error}")

keepouts = []
if halo_x is not None:
    for inst in macros:
        extra = inst.getTransformedHalo() if inst.getHalo() else None
        box = box_tuple(inst.getBBox())
        keepout = grow(box, halo_x, halo_y)
        if extra is not None:
            keepout = (min(keepout[0], box[0] - extra.xMin()), min(keepout[1], box[1] - extra.yMin()),
                       max(keepout[2], box[2] + extra.xMax()), max(keepout[3], box[3] + extra.yMax()))
        keepouts.append((inst, box, keepout))

    problems = []
    if halo_x <= 0 or halo_y <= 0:
        problems.append("the config gives no macro halo")
    for inst, box, keepout in keepouts:
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            problems.append(f"{inst.getName()} is not placed")
            continue
        rows = [row for row in block.getRows() if overlap(box_tuple(row.getBBox()), keepout)]
        if rows:
            problems.append(f"{counted(len(rows), 'row')} in the halo of {inst.getName()}")
        hits = [cell for cell in placed_cells if overlap(box_tuple(cell.getBBox()), keepout)]
        if hits:
            problems.append(f"{counted(len(hits), 'cell')} on {inst.getName()} or its halo, "
                            f"first {hits[0].getName()}")
    note = f"halo {um(halo_x, dbu):g}x{um(halo_y, dbu):g}um, {len(macros)} macros"
    if unplaced:
        note += f", {unplaced} cells not placed yet"
    report("keepouts", not problems, len(problems), note if not problems else "; ".join(problems[:4]))

# utilization

if "utilization" in target:
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic_cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if not logic_cells:
        report("utilization", False, "-", "the database holds no standard cells")
    elif halo_x is None:
        report("utilization", False, "-", "no halo to take off the core")
    else:
        # the blockages over the macro channels belong to the keep-outs, so the
        # figure is that of the logic band below the macros
        reserved = union_area([clip(keepout, core) for _, _, keepout in keepouts])
        blockages = [box_tuple(blockage.getBBox()) for blockage in block.getBlockages()]
        band = core_area - union_area([clip(k, core) for _, _, k in keepouts] + [clip(b, core) for b in blockages])
        value = 100.0 * cell_area / band if band > 0 else 100.0
        note = (f"{stage}, {um(um(cell_area, dbu), dbu):.0f} um2 of cells over "
                f"{um(um(band, dbu), dbu):.0f} um2 outside macros, halos and blockages")
        if blockages:
            note += f", {100.0 * cell_area / (core_area - reserved):.1f}% counting the blocked channels as free"
        passed = abs(value - target["utilization"]) <= UTILIZATION_TOLERANCE
        if not passed:
            note = f"target {target['utilization']:g} +- {UTILIZATION_TOLERANCE:g} points; " + note
        report("utilization", passed, f"{value:.1f}%", note)

# pins

try:
    max_layer_name = setting("MAX_ROUTING_LAYER", config)
    min_layer_name = setting("MIN_ROUTING_LAYER", config, platform)
    horizontal_name = setting("IO_PLACER_H", config, platform)
    vertical_name = setting("IO_PLACER_V", config, platform)
    layer_settings = True
except (KeyError, ValueError) as error:
    layer_settings = False
    report("routing_layers", False, "-", f"config: {error}")


def level(name):
    layer = tech.findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        raise ValueError(f"{name} is no routing layer")
    return layer.getRoutingLevel()


signal_pins = []
unplaced_pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getFirstPinPlacementStatus() == "NONE" or not boxes:
        unplaced_pins.append(bterm.getName())
        continue
    outline = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
               max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    layers = {box.getTechLayer().getName() for box in boxes}
    sides = []
    if outline[1] <= die[1]:
        sides.append("south")
    if outline[3] >= die[3]:
        sides.append("north")
    if outline[0] <= die[0]:
        sides.append("west")
    if outline[2] >= die[2]:
        sides.append("east")
    signal_pins.append((bterm.getName(), outline, layers, sides))


def wanted_side(name):
    if block_name == "qr_tile":
        return "south"
    if name.startswith(("mat_in_", "res_out_")):
        return "south"
    if name.startswith(("s_axi_", "scan_")) or name in ("irq", "clk", "rst_n", "axi_aclk", "axi_aresetn"):
        return "west"
    return None


problems = []
if unplaced_pins:
    problems.append(f"{len(unplaced_pins)} pins not placed (first {unplaced_pins[0]})")
for name, outline, layers, sides in signal_pins:
    side = wanted_side(name)
    if side is None:
        problems.append(f"{name} has no edge in the plan")
    elif sides != [side]:
        problems.append(f"{name} on {'/'.join(sides) or 'no edge'}, not {side}")
if not signal_pins and not unplaced_pins:
    problems.append("the block has no signal pins")
report("pin_sides", not problems, f"{len(signal_pins)}/{len(signal_pins) + len(unplaced_pins)}",
       "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else ""))

if layer_settings:
    problems = []
    try:
        allowed = {"south": vertical_name, "north": vertical_name, "west": horizontal_name, "east": horizontal_name}
        lowest = level(min_layer_name)
        highest = level(max_layer_name)
        for name in (horizontal_name, vertical_name):
            if not lowest <= level(name) <= highest:
                problems.append(f"pin layer {name} lies outside {min_layer_name} to {max_layer_name}")
        for name, outline, layers, sides in signal_pins:
            if len(sides) == 1 and layers != {allowed[sides[0]]}:
                problems.append(f"{name} on {'/'.join(sorted(layers))}, not {allowed[sides[0]]}")
    except ValueError as error:
        problems.append(str(error))
    if not signal_pins:
        problems.append("no placed signal pin to judge")
    report("pin_layers", not problems, len(problems), "; ".join(problems[:4]) or
           f"{horizontal_name} on west and east, {vertical_name} on south and north")

    problems = []
    if max_layer_name != target["max_routing_layer"]:
        problems.append(f"MAX_ROUTING_LAYER is {max_layer_name}, the target is {target['max_routing_layer']}")
    try:
        highest = level(target["max_routing_layer"])
        for name, outline, layers, sides in signal_pins:
            above = [layer for layer in layers if level(layer) > highest]
            if above:
                problems.append(f"{name} on {above[0]}")
        db_max = block.getMaxRoutingLayer()
        if db_max and db_max > 0 and db_max != level(max_layer_name):
            problems.append(f"the database routes up to level {db_max}")
    except ValueError as error:
        problems.append(str(error))
    report("routing_layers", not problems, max_layer_name, "; ".join(problems[:4]))

# stream pin order

if block_name == "turriff_qr":
    data = re.compile(r"^(mat_in|res_out)_data\[(\d+)\]$")
    found = []
    for name, outline, layers, sides in signal_pins:
        match = data.match(name)
        if match and sides == ["south"]:
            found.append(((outline[0] + outline[2]) / 2, match.group(1), int(match.group(2)) // 32))
    runs = []
    for _, stream, word in sorted(found):
        if runs and runs[-1][0] == (stream, word):
            runs[-1][1] += 1
        else:
            runs.append([(stream, word), 1])
    words = max((word for _, _, word in found), default=-1) + 1
    expected = [(stream, word) for word in range(words) for stream in ("mat_in", "res_out")]
    problems = []
    if not found:
        problems.append("no stream data pin on the south edge")
    for index, ((label, count), wanted) in enumerate(zip(runs, expected)):
        if label != wanted or count != 32:
            problems.append(f"run {index} from the west is {label[0]} word {label[1]} with {count} pins, "
                            f"expected {wanted[0]} word {wanted[1]} with 32")
            break
    if not problems and len(runs) != len(expected):
        problems.append(f"{len(runs)} word runs, expected {len(expected)}")
    report("pin_order", not problems, len(runs), "; ".join(problems) or
           "word runs of 32 pins, mat_in and res_out alternating from the west end")

# macros

grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
problems = []
for inst in macros:
    x, y = inst.getLocation()
    box = box_tuple(inst.getBBox())
    if x % grid or y % grid or any(value % grid for value in box):
        problems.append(f"{inst.getName()} at ({um(x, dbu)}, {um(y, dbu)})")
if not macros:
    problems.append("no macros")
report("macro_grid", not problems, len(problems),
       "; ".join(problems[:4]) or f"{len(macros)} macros on the {um(grid, dbu):g} um grid")


def pin_edge(inst):
    box = box_tuple(inst.getBBox())
    counts = defaultdict(int)
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = box_tuple(iterm.getBBox())
        if pin[0] <= box[0]:
            counts["west"] += 1
        elif pin[2] >= box[2]:
            counts["east"] += 1
        elif pin[1] <= box[1]:
            counts["south"] += 1
        elif pin[3] >= box[3]:
            counts["north"] += 1
        else:
            counts["inside"] += 1
    if len(counts) != 1:
        return "mixed"
    return next(iter(counts))


if block_name == "qr_tile":
    memories = [inst for inst in macros if inst.getMaster().getName() == target["macro"]]
    problems = []
    others = [inst.getName() for inst in macros if inst not in memories]
    if others:
        problems.append(f"other macros {', '.join(others[:3])}")
    rows = defaultdict(list)
    for inst in memories:
        rows[inst.getBBox().yMin()].append(inst)
    levels = sorted(rows)
    layout = "x".join(str(len(rows[y])) for y in levels)
    if len(memories) != 10 or len(levels) != 2 or any(len(rows[y]) != 5 for y in levels):
        problems.append(f"{len(memories)} {target['macro']} in rows of {layout}, expected two rows of five")
    else:
        south, north = (sorted(rows[y], key=lambda inst: inst.getBBox().xMin()) for y in levels)
        # Across the north part means no strip wider than two halos is left
        # above the north row or between the rows.
        above = core[3] - max(inst.getBBox().yMax() for inst in north)
        between = north[0].getBBox().yMin() - max(inst.getBBox().yMax() for inst in south)
        if halo_y is not None and (above > 2 * halo_y or not 0 <= between <= 2 * halo_y):
            problems.append(f"the macro rows leave {um(above, dbu):g} um above them and "
                            f"{um(between, dbu):g} um between them")
        singles = []
        channels = []
        for row in (south, north):
            edges = [pin_edge(inst) for inst in row]
            used = set()
            for left in range(4):
                right = left + 1
                if left in used or edges[left] != "east" or edges[right] != "west":
                    continue
                gap = row[right].getBBox().xMin() - row[left].getBBox().xMax()
                if gap > 0:
                    used.update((left, right))
                    channels.append(gap)
            alone = [index for index in range(5) if index not in used]
            if len(alone) != 1:
                problems.append(f"the row at y {um(row[0].getBBox().yMin(), dbu):g} holds "
                                f"{counted((5 - len(alone)) // 2, 'mirrored pair')} facing a channel, not 2")
            else:
                singles.append(row[alone[0]])
        if len(singles) == 2:
            lower, upper = singles
            if lower.getBBox().xMin() != upper.getBBox().xMin() or pin_edge(lower) != pin_edge(upper):
                problems.append(f"the fifth macros {lower.getName()} and {upper.getName()} do not stand one "
                                "above the other with their pins to one side")
            elif pin_edge(lower) in ("west", "east"):
                row = south
                index = row.index(lower)
                side = pin_edge(lower)
                if side == "west":
                    gap = lower.getBBox().xMin() - (row[index - 1].getBBox().xMax() if index else core[0])
                else:
                    gap = (row[index + 1].getBBox().xMin() if index < 4 else core[2]) - lower.getBBox().xMax()
                channels.append(gap)
            else:
                problems.append(f"the fifth macros have their pins on the {pin_edge(lower)} edge")
        if halo_x is not None and channels and min(channels) <= 2 * halo_x:
            problems.append(f"a pin channel of {um(min(channels), dbu):g} um leaves no room inside the halos")
        if channels:
            layout += f", channels {um(min(channels), dbu):g} to {um(max(channels), dbu):g} um"
    report("macro_arrangement", not problems, layout, "; ".join(problems[:4]))

if block_name == "turriff_qr":
    tiles = [inst for inst in macros if inst.getMaster().getName() == target["tile"]]
    rows = defaultdict(list)
    for inst in tiles:
        rows[inst.getBBox().yMin()].append(inst)
    levels = sorted(rows)
    layout = "x".join(str(len(rows[y])) for y in levels) or "0"
    shape_ok = len(tiles) == 8 and len(levels) == 2 and all(len(rows[y]) == 4 for y in levels)
    report("tile_rows", shape_ok, layout, "" if shape_ok else f"{len(tiles)} tiles, expected two rows of four")

    gaps = []
    for y in levels:
        row = sorted(rows[y], key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(row, row[1:]):
            gaps.append((right.getBBox().xMin() - left.getBBox().xMax(), f"{left.getName()}-{right.getName()}"))
    if len(levels) == 2:
        for near in rows[levels[0]]:
            for far in rows[levels[1]]:
                if overlap((near.getBBox().xMin(), 0, near.getBBox().xMax(), 1),
                           (far.getBBox().xMin(), 0, far.getBBox().xMax(), 1)):
                    gaps.append((far.getBBox().yMin() - near.getBBox().yMax(), f"{near.getName()}-{far.getName()}"))
    limit = round(target["tile_channel"] * dbu)
    bad = [f"{pair} {um(gap, dbu):g} um" for gap, pair in gaps if gap <= 0 or gap > limit]
    widest = um(max(gap for gap, _ in gaps), dbu) if gaps else 0
    if not gaps:
        bad.append("no channel between tiles to measure")
    report("tile_channels", not bad, f"{widest:g}um",
           f"limit {target['tile_channel']:g} um; " + "; ".join(bad[:4]) if bad else f"{len(gaps)} channels")

    # strip and channels
    if len(levels) != 2 or halo_y is None:
        report("strip", False, "-", "no near row of tiles or no halo to measure from")
        report("channel_blockage", False, "-", "no near row of tiles or no halo to measure from")
    else:
        strip_top = levels[0] - halo_y
        strip_area = (core[2] - core[0]) * (strip_top - core[1])
        height = um(levels[0] - die[1], dbu)
        inside = []
        outside = []
        for inst in logic_cells:
            if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            middle = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2
            (inside if middle < strip_top else outside).append(inst)
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in inside)
        problems = []
        if abs(height - target["strip"]) > STRIP_TOLERANCE:
            problems.append(f"strip {height:g} um, target about {target['strip']:g} um")
        note = f"{height:g} um to the near row, {stage}"
        if stage == "placement":
            value = 100.0 * area / strip_area if strip_area > 0 else 100.0
            note += f", {value:.1f}% of {um(um(strip_area, dbu), dbu):.0f} um2 holds {len(inside)} cells"
            if abs(value - target["strip_utilization"]) > STRIP_UTILIZATION_TOLERANCE:
                problems.append(f"utilization {value:.1f}%, target {target['strip_utilization']:g} "
                                f"+- {STRIP_UTILIZATION_TOLERANCE:g} points")
        report("strip", not problems, f"{height:g}um", "; ".join(problems) if problems else note)

        above = (core[0], strip_top, core[2], core[3])
        channel_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in outside)
        figure = f"{len(outside)} cells above the strip"
        note = f"{um(um(channel_area, dbu), dbu):.0f} um2"
        problems = []
        if stage == "floorplan":
            # the blockage that global placement honours
            over = [blockage for blockage in block.getBlockages()
                    if overlap(box_tuple(blockage.getBBox()), above)]
            covered = union_area([clip(box_tuple(blockage.getBBox()), above) for blockage in over])
            densities = [blockage.getMaxDensity() if 0 < blockage.getMaxDensity() < 100 else 0 for blockage in over]
            if covered < (above[2] - above[0]) * (above[3] - above[1]):
                problems.append("placement blockages leave part of the core above the strip open")
            elif max(densities) > target["channel_density"]:
                problems.append(f"blockage density {max(densities):g}%, at most {target['channel_density']:g}%")
            if over:
                note += f", {len(over)} blockages at {'% and '.join(f'{d:g}' for d in sorted(set(densities)))}%"
        else:
            # The flow removes the blockage after global placement, since
            # detailed placement would take it as full, so a placed database
            # is held to the density of the cells over the channels.
            tiles_above = [clip(grow(box_tuple(inst.getBBox()), halo_x, halo_y), above) for inst in tiles]
            free = (above[2] - above[0]) * (above[3] - above[1]) - union_area(tiles_above)
            density = 100.0 * channel_area / free if free > 0 else 100.0
            note += f", {density:.1f}% of {um(um(free, dbu), dbu):.0f} um2 of channels"
            if density > target["channel_density"]:
                problems.append(f"cells over the channels at {density:.1f}%, at most {target['channel_density']:g}%")
        report("channel_blockage", not problems, figure, "; ".join(problems) if problems else note)

# scan


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def root_port(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


storage = [inst for inst in cells if STORAGE.match(inst.getMaster().getName())]
plain = [inst for inst in storage if not SCAN_FLOP.match(inst.getMaster().getName())]
scan_flops = [inst for inst in storage if SCAN_FLOP.match(inst.getMaster().getName())]
tiles = [inst for inst in macros if inst.getMaster().getName() == "qr_tile"]
if not storage and not tiles:
    report("scan_flops", False, 0, "the database holds no flip-flops")
else:
    report("scan_flops", not plain, f"{len(scan_flops)}/{len(storage)}",
           f"{counted(len(plain), 'flip-flop')} without scan, first {plain[0].getName()} ({plain[0].getMaster().getName()})"
           if plain else "")

problems = []
enables = [inst for inst in cells if SCAN_FLOP.match(inst.getMaster().getName())
           or inst.getMaster().getName().startswith("ICG")]
for inst in enables:
    iterm = inst.findITerm("SE")
    if iterm is None or root_port(iterm.getNet()) != "scan_en":
        problems.append(inst.getName())
for inst in tiles:
    iterm = inst.findITerm("scan_en")
    if iterm is None or root_port(iterm.getNet()) != "scan_en":
        problems.append(inst.getName())
report("scan_enable", not problems and bool(enables or tiles), f"{len(enables) + len(tiles) - len(problems)}/"
       f"{len(enables) + len(tiles)}",
       f"{counted(len(problems), 'scan enable')} not driven from scan_en, first {problems[0]}" if problems else "")


# The next scan input after a net, looking through buffers and inverters. A
# flop's output also feeds its own logic, so only scan inputs and scan_out
# ports count as the chain's next step.
def next_stages(net, depth=0):
    stages = [("port", bterm.getName(), None) for bterm in net.getBTerms()
              if bterm.getName().startswith("scan_out[")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if SCAN_FLOP.match(master.getName()) and pin == "SI":
            stages.append(("flop", inst, inst.findITerm("QN") or inst.findITerm("Q")))
        elif master.isBlock() and pin.startswith("scan_in["):
            stages.append(("tile", inst, inst.findITerm(pin.replace("scan_in", "scan_out"))))
        elif PASS_THROUGH.match(master.getName()) and pin == "A" and depth < MAX_PASS_THROUGH:
            output = inst.findITerm("Y").getNet()
            if output is not None:
                stages += next_stages(output, depth + 1)
        elif (SCAN_OUT_GATE.match(master.getName()) and pin in ("A", "B") and depth < MAX_PASS_THROUGH
              and root_port(inst.findITerm("B" if pin == "A" else "A").getNet()) == "scan_en"):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                stages += next_stages(output, depth + 1)
    return stages


try:
    pairs = setting("SCAN_CHAINS", config).split()
    if len(pairs) % 2:
        raise ValueError("SCAN_CHAINS needs clock and index pairs")
    own = {int(index): clock for clock, index in zip(pairs[0::2], pairs[1::2])}
except (KeyError, ValueError) as error:
    own = None
    report("scan_chains", False, "-", f"config: {error}")

if own is not None:
    problems = []
    counts = defaultdict(int)
    for clock in own.values():
        counts[clock] += 1
    if dict(counts) != target["chains"]:
        problems.append(f"SCAN_CHAINS gives {dict(counts)}, the specification {target['chains']}")
    chains = {index: ("tile", None) for index in range(target["through_tiles"])}
    chains.update({index: ("own", clock) for index, clock in own.items()})

    seen = set()
    domain_problems = []
    unstitched = []
    lengths = []
    own_lengths = []
    for index in sorted(chains):
        kind, clock = chains[index]
        port = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if port is None or end is None:
            problems.append(f"no scan_in[{index}] or scan_out[{index}] port")
            continue
        net = port.getNet()
        flops = []
        through = []
        reached = False
        stopped = None
        for _ in range(200000):
            if net is None:
                break
            stages = next_stages(net)
            if len(stages) != 1:
                if len(stages) > 1:
                    stopped = f"chain {index} branches at net {net.getName()}"
                break
            step, inst, output = stages[0]
            if step == "port":
                reached = inst == f"scan_out[{index}]"
                if not reached:
                    stopped = f"chain {index} ends at {inst}"
                break
            if step == "flop":
                if inst.getName() in seen:
                    stopped = f"{inst.getName()} is on two chains or in a loop"
                    break
                seen.add(inst.getName())
                flops.append(inst)
            else:
                through.append(inst)
            net = output.getNet() if output is not None else None
        if not reached:
            if stopped:
                problems.append(stopped)
            elif not flops and not through:
                unstitched.append(str(index))
            else:
                problems.append(f"chain {index} stops after {counted(len(flops), 'flop')}")
            continue
        lengths.append(len(flops))
        if kind == "own":
            own_lengths.append(len(flops))

        if kind == "tile":
            wanted = f"u_tile{index // 2}"
            if len(through) != 1 or flops:
                problems.append(f"chain {index} passes {len(through)} tiles and {len(flops)} top flops")
            elif through[0].getName() != wanted:
                problems.append(f"chain {index} passes {through[0].getName()}, expected {wanted}")
            domains = {root_port(tile.findITerm("clk").getNet()) for tile in through}
            expected_domain = "clk"
        else:
            if through:
                problems.append(f"chain {index} passes a tile")
            if not flops:
                problems.append(f"chain {index} holds no flops")
            domains = {root_port(flop.findITerm("CLK").getNet()) for flop in flops}
            expected_domain = clock
        if domains - {expected_domain}:
            domain_problems.append(f"chain {index} on {'/'.join(sorted(str(d) for d in domains))}, "
                                   f"expected {expected_domain}")

    if unstitched:
        problems.append(f"chain{'s' if len(unstitched) > 1 else ''} {', '.join(unstitched)} "
                        f"{'are' if len(unstitched) > 1 else 'is'} not stitched"
                        + (" (the flow stitches them after global placement)" if stage == "floorplan" else ""))
    left_out = len(scan_flops) - len(seen)
    if left_out > 0 and not unstitched:
        problems.append(f"{left_out} scan flops are on no chain")
    note = "; ".join(problems[:4])
    if not problems and own_lengths:
        note = f"{min(own_lengths)} to {max(own_lengths)} flops on each of the block's own chains"
    report("scan_chains", not problems, f"{len(lengths)}/{len(chains)}", note)
    if lengths:
        report("scan_domains", not domain_problems, len(domain_problems), "; ".join(domain_problems[:4]))
    else:
        report("scan_domains", False, "-", "no stitched chain to judge")


# committed south-edge pin order


def compare_south_pins(block, config_path):
    path = os.path.join(os.path.dirname(config_path), "south_pins.txt")
    dbu = block.getDbUnitsPerMicron()
    bottom = block.getDieArea().yMin()
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        report("south_pins", False, "-", f"cannot read {path}: {error}")
        return
    if not lines or "south_pins.py" not in lines[0]:
        report("south_pins", False, "-", f"{path} does not name its generator on its first line")
        return
    listed = []
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line == "order pin layer x y":
            continue
        fields = line.split()
        try:
            order, name, layer, x, y = fields
            listed.append((int(order), name, layer, round(float(x) * dbu), round(float(y) * dbu)))
        except ValueError:
            report("south_pins", False, "-", f"{path} line {number} cannot be read: {line}")
            return
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes or min(box.yMin() for box in boxes) > bottom:
            continue
        layer = "/".join(sorted({box.getTechLayer().getName() for box in boxes}))
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        found.append((x, y, bterm.getName(), layer))
    found.sort()
    problems = []
    if [entry[0] for entry in listed] != list(range(len(listed))):
        problems.append(f"{path} is not numbered from 0 in order")
    if len(found) != len(listed):
        problems.append(f"{len(found)} pins on the south edge, {len(listed)} in {os.path.basename(path)}")
    for place, ((x, y, name, layer), (_, wanted, wanted_layer, wanted_x, wanted_y)) in enumerate(zip(found, listed)):
        if name != wanted:
            problems.append(f"place {place} from the west holds {name}, the file {wanted}")
        elif layer != wanted_layer or abs(round(x) - wanted_x) > 1 or abs(round(y) - wanted_y) > 1:
            problems.append(f"{name} on {layer} at ({x / dbu:.3f}, {y / dbu:.3f}), the file gives "
                            f"{wanted_layer} at ({wanted_x / dbu:.3f}, {wanted_y / dbu:.3f})")
    report("south_pins", not problems, f"{len(found)}/{len(listed)}",
           "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
           if problems else f"name, layer and place of every south pin as in {os.path.basename(path)}")


if block_name == "turriff_qr":
    compare_south_pins(block, config_path)

finish()
