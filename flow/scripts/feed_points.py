#!/usr/bin/env python3
"""Power feed points for the IR check"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
NETS = ["VDD", "VSS"]
PIN_LAYER = "TopMetal1"
SECTION = "Strap pitch and feed points"
MARKER = "# Power feed points"
POINTS_PER_LINE = 4

# Keep the TopVia2 array of a crossing inside the pin's ends
END_MARGIN = 1.0

DUMP_TCL = r"""
read_db $::env(FEED_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts [format "pin %s %s %.3f %.3f %.3f %.3f" [[$bterm getNet] getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}
"""


def fail(message):
    print(f"feed_points: FAIL {message}")
    sys.exit(1)


def read_table(notes):
    """Rows of the first list-table in the section, as dictionaries by header"""
    if not os.path.isfile(notes):
        fail(f"no integration notes at {notes}")
    lines = open(notes).read().splitlines()
    starts = [i for i, line in enumerate(lines[:-1]) if line.strip() == SECTION and
              re.fullmatch(r"[\^=\-~]{3,}", lines[i + 1].strip())]
    if len(starts) != 1:
        fail(f"{notes} has {len(starts)} sections named '{SECTION}', one expected")
    body = []
    for line in lines[starts[0] + 2:]:
        if body and re.fullmatch(r"[\^=\-~]{3,}", line.strip()):
            body.pop()
            break
        body.append(line)
    rows = []
    in_table = False
    for line in body:
        if line.startswith(".. list-table::"):
            if in_table:
                break
            in_table = True
            continue
        if not in_table:
            continue
        if line.strip() and not line[0].isspace():
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped == "-" and rows:
            rows[-1].append("")
        elif stripped and rows and not stripped.startswith(":"):
            rows[-1][-1] += " " + stripped
    if len(rows) < 2:
        fail(f"no strap table in section '{SECTION}' of {notes}")
    header = rows[0]
    return [dict(zip(header, [cell.strip("` ") for cell in row])) for row in rows[1:]]


def read_straps(notes):
    straps = {}
    for row in read_table(notes):
        try:
            net = row["Net"]
            straps[net] = {"layer": row["Chip layer"], "pitch": float(row["Pitch (um)"]),
                           "first": float(row["First strap (um)"]),
                           "count": int(row["Feed points"].replace(",", ""))}
        except (KeyError, ValueError) as error:
            fail(f"unreadable strap row {row} in {notes}: {error}")
    if sorted(straps) != NETS:
        fail(f"strap table names {sorted(straps)}, expected {NETS}")
    for net, strap in straps.items():
        if strap["pitch"] <= 0 or strap["layer"] != "TopMetal2":
            fail(f"{net} strap row has pitch {strap['pitch']} on {strap['layer']}")
    return straps


def read_pins(odb):
    if not os.path.isfile(odb):
        fail(f"no database at {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        environment = dict(os.environ, FEED_ODB=os.path.abspath(odb))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True, env=environment)
    except FileNotFoundError:
        fail("openroad is not on the PATH")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        fail(f"cannot read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    die = None
    pins = {net: [] for net in NETS}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["die"]:
            die = tuple(map(float, fields[1:5]))
        elif fields[:1] == ["pin"]:
            net, layer = fields[1], fields[2]
            box = tuple(map(float, fields[3:7]))
            if net not in pins or layer != PIN_LAYER:
                fail(f"supply pin of {net} on {layer}, only {' '.join(NETS)} on {PIN_LAYER} expected")
            if box[2] - box[0] >= box[3] - box[1]:
                fail(f"{net} pin at x {box[0]:.3f} is not a vertical strap")
            pins[net].append(box)
    if die is None:
        fail(f"{odb} gave no die area")
    for net in NETS:
        if not pins[net]:
            fail(f"{odb} has no {PIN_LAYER} pin on {net}")
    return die, pins


def crossings(die, pins, strap):
    """Each crossing of the chip straps of one net with its block pins"""
    levels = []
    y = die[1] + strap["first"]
    while y <= die[3]:
        levels.append(y)
        y = die[1] + strap["first"] + len(levels) * strap["pitch"]
    points = []
    for y in levels:
        for box in sorted(pins, key=lambda box: (box[0], box[1])):
            if box[1] + END_MARGIN <= y <= box[3] - END_MARGIN:
                points.append((round((box[0] + box[2]) / 2, 3), round(y, 3)))
    return levels, points


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if "." in text else text + ".0"


def power_table(points):
    lines = [
        MARKER,
        "# Generated by flow/scripts/feed_points.py from the TopMetal2 strap pitch in the integration",
        "# notes, one point for each crossing of a chip strap with a TopMetal1 pin of the same net.",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        items = [f'["{PIN_LAYER}", {number(x)}, {number(y)}]' for x, y in points[net]]
        for start in range(0, len(items), POINTS_PER_LINE):
            lines.append("  " + ", ".join(items[start:start + POINTS_PER_LINE]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def merged(config_text, table):
    lines = config_text.splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.rstrip("\n") == MARKER]
    if len(starts) != 1:
        fail(f"the configuration has {len(starts)} lines '{MARKER}', one expected")
    if any(line.strip() == "[power]" for line in lines[:starts[0]]):
        fail("the configuration has a [power] table above the feed points")
    return "".join(lines[:starts[0]]) + table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/psi/base/2_floorplan.odb"),
                        help="database with the block's grid")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/psi.toml"))
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc/integration.rst"))
    parser.add_argument("--check", action="store_true", help="compare, and write nothing")
    args = parser.parse_args()

    # Read the chip straps and the block pins
    print(f"feed_points: strap pitch from {args.notes}")
    straps = read_straps(args.notes)
    print(f"feed_points: pins from {args.odb}")
    die, pins = read_pins(args.odb)

    # Cross each net's straps with its pins
    points = {}
    failures = 0
    for net in NETS:
        strap = straps[net]
        levels, points[net] = crossings(die, pins[net], strap)
        print(f"feed_points: {net}: {len(levels)} straps at {strap['pitch']:.2f} um from y = {strap['first']:.2f}, "
              f"{len(pins[net])} pins, {len(points[net])} feed points")
        fed = {x for x, _ in points[net]}
        unfed = [box for box in pins[net] if round((box[0] + box[2]) / 2, 3) not in fed]
        if unfed:
            print(f"feed_points: FAIL {net}: {len(unfed)} pins without a feed point, first at x = {unfed[0][0]:.3f}")
            failures += 1
        if len(points[net]) != strap["count"]:
            print(f"feed_points: FAIL {net}: the notes give {strap['count']} feed points")
            failures += 1

    # Write or compare the [power] table
    if not os.path.isfile(args.config):
        fail(f"no configuration at {args.config}")
    current = open(args.config).read()
    wanted = merged(current, power_table(points))
    if args.check:
        if wanted != current:
            print(f"feed_points: FAIL {args.config} is not up to date, run flow/scripts/feed_points.py")
            failures += 1
        else:
            print(f"feed_points: {args.config} is up to date")
    elif wanted != current:
        with open(args.config, "w") as out:
            out.write(wanted)
        print(f"feed_points: wrote {args.config}")
    else:
        print(f"feed_points: {args.config} unchanged")

    if failures:
        print(f"feed_points: FAIL ({failures} items)")
        return 1
    print("feed_points: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
