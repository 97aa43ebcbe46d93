"""The tile's pin map in the integration notes against its layout and its LEF.

Usage: python3 checks/layout/pin_map.py NOTES DEF LEF

NOTES is doc/integration.rst: its outline ("a rectangle of X x Y um") and its
table "Pin map". DEF is the tile's final DEF and LEF the tile's abstract from
the view stage. For every signal pin the check asks that

- one row of the map names it, and each row's pin count is the DEF's;
- it lies on the row's edge, 0.240 um deep, on one of the row's layers;
- its centre along the edge lies in the row's range, or at the listed
  positions, and the pins stand in the row's order (ports as listed, each
  bus from its lowest bit), rising along the edge;
- its centre lies on an even track of its layer (the DEF's TRACKS);
- the LEF has the same signal pins, each with one shape on the same layer and
  the same rectangle, and the LEF's size is the DEF's die, which is the
  outline in the notes.

A missing file, table or section, or a line it cannot read, fails the check.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import Verdict  # noqa: E402

DEPTH_UM = 0.240
TOLERANCE_UM = 0.0005

verdict = Verdict()
if len(sys.argv) != 4:
    verdict.missing("input", "usage: pin_map.py NOTES DEF LEF")
notes_path, def_path, lef_path = sys.argv[1:]
for path in (notes_path, def_path, lef_path):
    if not os.path.isfile(path):
        verdict.missing("input", f"{path} does not exist")


# THE NOTES
def read_notes(path):
    with open(path) as stream:
        text = stream.read()
    outline = re.search(r"rectangle of ([0-9.]+) x ([0-9.]+) um", text)
    if not outline:
        verdict.missing("notes", "no outline ('a rectangle of X x Y um') in the notes")
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.startswith(".. list-table:: Pin map")), None)
    if start is None:
        verdict.missing("notes", "no list-table 'Pin map' in the notes")
    rows = []
    cell = None
    for line in lines[start + 1:]:
        if line.strip() == "":
            if rows and cell is not None and len(rows[-1]) == 5:
                # A blank line after a complete row ends the table only if
                # the next line is not indented; checked below.
                pass
            continue
        if not line.startswith("   "):
            break
        stripped = line.strip()
        if stripped.startswith(":"):
            continue
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
            cell = rows[-1]
        elif stripped.startswith("- "):
            if cell is None:
                verdict.missing("notes", f"pin map line outside a row: {stripped}")
            cell.append(stripped[2:])
        elif cell is not None:
            cell[-1] += " " + stripped
        else:
            verdict.missing("notes", f"pin map line not understood: {stripped}")
    if len(rows) < 2 or any(len(row) != 5 for row in rows):
        verdict.missing("notes", f"pin map rows do not all have five columns: {[len(row) for row in rows]}")
    header, body = rows[0], rows[1:]
    if [column.lower() for column in header] != ["ports", "pins", "edge", "range (um)", "layers"]:
        verdict.missing("notes", f"pin map header not understood: {header}")
    return (float(outline.group(1)), float(outline.group(2))), [parse_row(row) for row in body]


def expand(token):
    bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+):(\d+)\]", token)
    if bus:
        name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
        if high < low:
            verdict.missing("notes", f"bus {token} is not written high to low")
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
        return [token]
    verdict.missing("notes", f"port {token} not understood")


def parse_row(row):
    ports_text, count_text, edge, range_text, layers_text = row
    tokens = re.findall(r"``([^`]+)``", ports_text)
    rest = re.sub(r"``[^`]+``", "", ports_text).replace("then", "").replace(",", "").strip()
    if not tokens or rest:
        verdict.missing("notes", f"ports not understood: {ports_text}")
    names = [name for token in tokens for name in expand(token)]
    if not re.fullmatch(r"[0-9,]+", count_text):
        verdict.missing("notes", f"pin count not understood: {count_text}")
    if edge not in ("south", "west", "east", "north"):
        verdict.missing("notes", f"edge not understood: {edge}")
    span = re.fullmatch(r"([xy]) ([0-9.]+) to ([0-9.]+)", range_text)
    listed = re.fullmatch(r"([xy]) ([0-9., ]+)", range_text)
    if span:
        axis, low, high, positions = span.group(1), float(span.group(2)), float(span.group(3)), None
    elif listed:
        axis = listed.group(1)
        positions = [float(value) for value in listed.group(2).split(",")]
        low, high = min(positions), max(positions)
    else:
        verdict.missing("notes", f"range not understood: {range_text}")
    if axis != ("x" if edge in ("south", "north") else "y"):
        verdict.missing("notes", f"range {range_text} does not run along the {edge} edge")
    layers = [layer.strip() for layer in layers_text.split(",")]
    if not all(re.fullmatch(r"M\d", layer) for layer in layers):
        verdict.missing("notes", f"layers not understood: {layers_text}")
    return {"text": ports_text, "names": names, "count": int(count_text.replace(",", "")),
            "edge": edge, "axis": axis, "low": low, "high": high, "positions": positions,
            "layers": layers}


# THE DEF
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        verdict.missing("def", "no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis.lower()), (int(start), int(count), int(step)))
    found = {}
    entries = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        verdict.missing("def", f"PINS says {pins.group(1)} pins, {len(entries)} read")
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if len(shapes) != 1 or not placed:
            verdict.missing("def", f"pin {name}: {len(shapes)} shapes, placed {bool(placed)}")
        if placed.group(3) != "N":
            verdict.missing("def", f"pin {name}: orientation {placed.group(3)} not read")
        layer, x1, y1, x2, y2 = shapes[0]
        px, py = int(placed.group(1)), int(placed.group(2))
        found[name] = (layer, (px + int(x1), py + int(y1), px + int(x2), py + int(y2)))
    return dbu, tuple(int(value) for value in die.groups()), tracks, found


# THE LEF
def read_lef(path, dbu):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        verdict.missing("lef", "no MACRO")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", macro.group(2), re.M)
    if not size:
        verdict.missing("lef", "no SIZE")
    found = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(2), re.M | re.S):
        name, body = pin.groups()
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = re.findall(r"RECT\s+(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) ;", body)
        if len(layers) != 1 or len(rects) != 1:
            found[name] = (None, None)
            continue
        found[name] = (layers[0], tuple(round(float(value) * dbu) for value in rects[0]))
    return tuple(round(float(value) * dbu) for value in size.groups()), found


outline, rows = read_notes(notes_path)
dbu, die, tracks, pins = read_def(def_path)
lef_size, lef_pins = read_lef(lef_path, dbu)

# OUTLINE
die_um = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
verdict.check("outline", die[0] == 0 and die[1] == 0 and
              all(abs(a - b) < TOLERANCE_UM for a, b in zip(die_um, outline)),
              f"DEF die {die_um[0]:.3f} x {die_um[1]:.3f} um from the origin, notes {outline[0]:.3f} x {outline[1]:.3f} um")
verdict.check("lef_size", lef_size == (die[2] - die[0], die[3] - die[1]),
              f"LEF size {lef_size[0] / dbu:.3f} x {lef_size[1] / dbu:.3f} um")

# COVERAGE
named = [name for row in rows for name in row["names"]]
twice = sorted({name for name in named if named.count(name) > 1})
verdict.check("rows_disjoint", not twice, f"{len(twice)} pins in more than one row {twice[:5]}")
unmapped = sorted(set(pins) - set(named))
absent = sorted(set(named) - set(pins))
verdict.check("every_pin_mapped", not unmapped, f"{len(pins)} signal pins in the DEF, {len(unmapped)} in no row {unmapped[:5]}")
verdict.check("every_row_pin_exists", not absent, f"{len(named)} pins named by the map, {len(absent)} not in the DEF {absent[:5]}")
wrong_counts = [row["text"] for row in rows if row["count"] != len(row["names"])]
verdict.check("row_counts", not wrong_counts,
              f"{len(rows)} rows, {len(wrong_counts)} whose pin count differs from their ports {wrong_counts[:3]}")


# PLACEMENT AGAINST EACH ROW
def on_even_track(layer, axis, centre):
    if (layer, axis) not in tracks:
        return False
    start, count, step = tracks[(layer, axis)]
    index, remainder = divmod(centre - start, step)
    return remainder == 0 and 0 <= index < count and index % 2 == 0


depth = round(DEPTH_UM * dbu)
for row in rows:
    wrong = []
    previous = None
    for order, name in enumerate(row["names"]):
        if name not in pins:
            continue
        layer, (x1, y1, x2, y2) = pins[name]
        edge_ok = {"south": y1 == die[1] and y2 - y1 == depth,
                   "north": y2 == die[3] and y2 - y1 == depth,
                   "west": x1 == die[0] and x2 - x1 == depth,
                   "east": x2 == die[2] and x2 - x1 == depth}[row["edge"]]
        centre = (x1 + x2) // 2 if row["axis"] == "x" else (y1 + y2) // 2
        centre_um = centre / dbu
        if row["positions"] is not None:
            place_ok = abs(centre_um - row["positions"][order]) < TOLERANCE_UM
        else:
            place_ok = row["low"] - TOLERANCE_UM <= centre_um <= row["high"] + TOLERANCE_UM
        order_ok = previous is None or centre > previous
        previous = centre
        problems = [label for label, ok in (("edge or depth", edge_ok), ("layer", layer in row["layers"]),
                                            ("range", place_ok), ("order", order_ok),
                                            ("track", on_even_track(layer, row["axis"], centre))) if not ok]
        if problems:
            wrong.append(f"{name} ({', '.join(problems)}; {layer} at {centre_um:.3f})")
    ends = [pins[name][1] for name in (row["names"][0], row["names"][-1]) if name in pins]
    span = ""
    if len(ends) == 2:
        index = 0 if row["axis"] == "x" else 1
        span = f", {(ends[0][index] + ends[0][index + 2]) / 2 / dbu:.3f} to {(ends[1][index] + ends[1][index + 2]) / 2 / dbu:.3f} um"
    verdict.check(f"row {row['names'][0]}", not wrong,
                  f"{len(row['names'])} pins on the {row['edge']} edge{span}, {len(wrong)} off the map {wrong[:3]}")

# LEF AGAINST DEF
lef_missing = sorted(set(pins) - set(lef_pins))
lef_extra = sorted(set(lef_pins) - set(pins))
differ = sorted(name for name in set(pins) & set(lef_pins) if lef_pins[name] != pins[name])
verdict.check("lef_pins", not lef_missing and not lef_extra and not differ,
              f"{len(lef_pins)} LEF signal pins: {len(lef_missing)} missing {lef_missing[:3]}, {len(lef_extra)} extra "
              f"{lef_extra[:3]}, {len(differ)} with another layer or shape {differ[:3]}")
verdict.finish()
