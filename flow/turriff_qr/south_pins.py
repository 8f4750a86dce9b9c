# usage: openroad -python -no_init -exit flow/turriff_qr/south_pins.py DATABASE.odb OUTPUT
import os
import re
import sys

import odb

DATA = re.compile(r"^(mat_in|res_out)_data\[(\d+)\]$")
STREAMS = ("mat_in", "res_out")
WORD_BITS = 32


def fail(message):
    print(f"south_pins: {message}")
    sys.stdout.flush()
    os._exit(1)


if len(sys.argv) != 3:
    fail("usage: south_pins.py DATABASE.odb OUTPUT")
database, output = sys.argv[1:3]
if not os.path.isfile(database):
    fail(f"{database} does not exist")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None or block.getName() != "turriff_qr":
    fail(f"{database} holds no turriff_qr")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# pins on the south edge
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"{bterm.getName()} is not placed")
    if min(box.yMin() for box in boxes) > die.yMin():
        continue
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    if len(layers) != 1:
        fail(f"{bterm.getName()} has shapes on {', '.join(layers)}")
    x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
    y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
    pins.append((x, y, bterm.getName(), layers[0]))
pins.sort()

# scratchpad order
words = []
for x, y, name, layer in pins:
    match = DATA.match(name)
    if not match:
        continue
    word = (match.group(1), int(match.group(2)) // WORD_BITS)
    if not words or words[-1][0] != word:
        words.append([word, 0])
    words[-1][1] += 1
count = len(words) // 2
expected = [(stream, word) for word in range(count) for stream in STREAMS]
if not words or [word for word, _ in words] != expected or any(bits != WORD_BITS for _, bits in words):
    fail("the south data pins do not alternate mat_in and res_out words of 32 from word 0 at the west end")

lines = [
    "# written by flow/turriff_qr/south_pins.py from the placed turriff_qr (make turriff_qr-south-pins)",
    "# south-edge pins from west to east, pin centres in um",
    "order pin layer x y",
]
for order, (x, y, name, layer) in enumerate(pins):
    lines.append(f"{order} {name} {layer} {x / dbu:.3f} {y / dbu:.3f}")
temporary = output + ".new"
with open(temporary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
os.replace(temporary, output)
print(f"south_pins: {len(pins)} pins, {len(words)} words of {WORD_BITS} bits, written to {output}")
sys.stdout.flush()
os._exit(0)
