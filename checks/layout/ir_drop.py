import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from common import Verdict

LEVELS = (
    ("afft_coset", 0.5, ("VDD", "VSS")),
    ("afft_tile", 1.5, ("VDD", "VSS", "VDDA")),
)
BUMP_LIMIT_MW = 3.5
BALANCE = 0.02                 # bump currents must add up to the rail's current within this share


def read_report(verdict, level, run):
    path = Path(run) / "report.json"
    if not path.is_file():
        verdict.check(f"ir_{level}", False, f"{path} does not exist")
        return None
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        verdict.check(f"ir_{level}", False, f"{path} is not readable JSON: {error}")
        return None
    section = report.get("checks", {}).get("ir")
    if not section:
        verdict.check(f"ir_{level}", False, f"{path} has no ir section (not run: {', '.join(report.get('not_run', []))})")
        return None
    return section


def log_figure(path, label):
    """A figure such as 'Supply voltage   : 7.00e-01 V' from the solver's report in a log."""
    if not path.is_file():
        return None
    found = re.findall(rf"^{label}\s*:\s*([-+\d.eE]+)", path.read_text(), re.MULTILINE)
    return float(found[-1]) if found else None


verdict = Verdict()
coset_run, tile_run, bumps_path = sys.argv[1], sys.argv[2], Path(sys.argv[3])
runs = {"afft_coset": coset_run, "afft_tile": tile_run}

# DROP PER RAIL
# Each level is judged against its own share of the 2% per rail.
sections = {}
for level, limit, nets in LEVELS:
    section = read_report(verdict, level, runs[level])
    if section is None:
        continue
    sections[level] = section
    items = {item["name"]: item for item in section.get("items", [])}
    for net in nets:
        item = items.get(f"drop/{net}")
        if item is None:
            verdict.check(f"ir_{level}_{net}", False, f"the ir section has no drop/{net} (status {section.get('status')})")
            continue
        match = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or match is None:
            verdict.check(f"ir_{level}_{net}", False, f"no figure: {item.get('text')}")
            continue
        share = float(match.group(1))
        where = item["text"].split(", ", 1)[1] if ", " in item["text"] else ""
        verdict.check(f"ir_{level}_{net}", share <= limit, f"{share:.3f}% static drop, at most {limit}%; {where}")

# BUMP PLAN
bumps = defaultdict(list)
if bumps_path.is_file():
    with open(bumps_path) as stream:
        for row in csv.DictReader(stream):
            bumps[row["net"]].append((row["layer"], float(row["x_um"]), float(row["y_um"])))
verdict.check("bump_plan", all(bumps.get(net) for net in ("VDD", "VSS", "VDDA")),
              f"{bumps_path}: " + (", ".join(f"{net} {len(points)}" for net, points in sorted(bumps.items())) or "missing or empty"))

# The sign-off run must have fed each rail at exactly these bumps.
tile = sections.get("afft_tile")
if tile is not None:
    notes = " ".join(tile.get("notes", []))
    fed = {net: int(count) for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", notes)}
    by_pins = re.findall(r"(\w+) over its \d+ pin shapes", notes)
    wrong = [f"{net} fed at {fed.get(net, 'its pins' if net in by_pins else 'no stated point')} against "
             f"{len(bumps.get(net, []))} bumps" for net in ("VDD", "VSS", "VDDA")
             if fed.get(net) != len(bumps.get(net, [])) or not bumps.get(net)]
    verdict.check("ir_afft_tile_sources", not wrong, "every rail fed at the bump plan's sites" if not wrong else "; ".join(wrong))

# CURRENT PER BUMP
# The run reports no current per source, so it is taken from the solver's
# current in every segment. A bump feeds the nodes of its M9 strap within a
# square of the strap's width about its point, or the nearest node when none
# lies there. Its current is the sum over the segments that leave that group,
# since no node is above the supply (or below ground) and nothing draws current
# on M9, so every such segment carries current away from the bump. The sum over
# all bumps must match the rail's current, which catches a group that misses a
# fed node.
STRAP_WIDTH = 1.6              # um, vertical M9 straps
folder = Path(tile_run) / "ir"
supply = log_figure(folder / "VDD.log", "Supply voltage")
for net in ("VDD", "VSS", "VDDA"):
    points = bumps.get(net, [])
    currents = folder / f"{net}.current.csv"
    volts = log_figure(folder / f"{net}.log", "Supply voltage") if net != "VSS" else supply
    power = log_figure(folder / f"{net}.log", "Total power")
    if not points or not currents.is_file() or not volts or power is None:
        verdict.check(f"bump_power_{net}", False,
                      f"needs the bump plan, {currents} and the supply and total power in {folder / (net + '.log')}; "
                      f"found {len(points)} bumps, current file {'present' if currents.is_file() else 'missing'}, "
                      f"supply {volts}, power {power}")
        continue

    layer = points[0][0]
    with open(currents) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        top = {(float(row[i + 1]), float(row[i + 2])) for row in rows for i in (0, 3) if row[i] == layer}
    feeds = {}
    for index, (_, x, y) in enumerate(points):
        group = {node for node in top if abs(node[0] - x) <= STRAP_WIDTH and abs(node[1] - y) <= STRAP_WIDTH / 2 + 1e-4}
        if not group and top:
            group = {min(top, key=lambda node: math.dist(node, (x, y)))}
        for node in group:
            feeds[node] = index
    drawn = [0.0] * len(points)
    with open(currents) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            ends = [feeds.get((float(row[i + 1]), float(row[i + 2]))) if row[i] == layer else None for i in (0, 3)]
            if ends[0] != ends[1]:
                for end in ends:
                    if end is not None:
                        drawn[end] += abs(float(row[6]))
    grouped = len(set(feeds.values()))

    rail = power / volts
    found = sum(drawn)
    watts = [current * volts for current in drawn]
    worst = max(range(len(points)), key=lambda index: watts[index])
    balanced = grouped == len(points) and abs(found - rail) <= BALANCE * rail
    print(f"INFO bump_power_{net}: per bump from the segment currents in {currents} at the nodes each bump feeds; "
          f"the average, {1e3 * power / len(points):.3f} mW (rail power over {len(points)} bumps), is for comparison only")
    verdict.check(f"bump_power_{net}", balanced and watts[worst] <= BUMP_LIMIT_MW * 1e-3,
                  f"worst {1e3 * watts[worst]:.3f} mW at ({points[worst][1]:.3f}, {points[worst][2]:.3f}), "
                  f"at most {BUMP_LIMIT_MW} mW; {1e3 * found:.3f} mA through {grouped} of {len(points)} bumps "
                  f"against the rail's {1e3 * rail:.3f} mA ({1e3 * power:.3f} mW at {volts:.3f} V), "
                  f"to agree within {100 * BALANCE:.0f}%")

verdict.finish()
