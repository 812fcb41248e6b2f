#!/usr/bin/env python3
"""Supply grid current density"""

import argparse
import collections
import csv
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TECH_LEF = os.path.join(ROOT, "build/platform/ihp-sg13g2/lef/sg13g2_tech.lef")
DATABASE = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/psi/base/6_final.odb")
SIGNOFF_OUT = os.path.join(ROOT, "build/signoff/psi")
NETS = ["VDD", "VSS"]
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BAD_CASE = "tests/cases/em_over_limit.csv"
BIN_UM = 10.0
SNAP_UM = 0.001

# The kit rates these limits for 11 years at 105 C and gives no derating for the slow
# corner's 125 C, so they are applied as the LEF states them.
RATING = "DCCURRENTDENSITY AVERAGE of the technology LEF (kit rating: 11 years at 105 C, no derating applied)"

DUMP_TCL = r"""
read_db $::env(EM_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc put {kind net layer extra x1 y1 x2 y2} {
  global dbu
  puts [format "%s %s %s %s %.4f %.4f %.4f %.4f" $kind $net $layer $extra \
    [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
}

# Supply pins of the macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { continue }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      put pin [$net getName] [$layer getName] - [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

# Grid wires and vias with their cuts
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        put wire [$net getName] [[$box getTechLayer] getName] - [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      set cuts {}
      foreach cut [$via getBoxes] {
        set layer [$cut getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { dict incr cuts [$layer getName] }
      }
      dict for {layer count} $cuts {
        put via [$net getName] $layer $count [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "dump_end"
"""


printed = []


def say(text):
    printed.append(text)
    print(f"check_em: {text}", flush=True)


class CheckError(Exception):
    pass


def read_technology(path):
    """Current limits, minimum widths and the cut layer between each pair of metals"""
    if not os.path.isfile(path):
        raise CheckError(f"no technology LEF at {path}")
    layers = []
    layer = None
    for line in open(path):
        fields = line.split("#")[0].replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2 and layer is None:
            layer = {"name": fields[1], "type": None, "limit": None, "width": None}
        elif layer is None:
            continue
        elif fields[0] == "TYPE":
            layer["type"] = fields[1]
        elif fields[0] == "WIDTH" and len(fields) == 2:
            layer["width"] = float(fields[1])
        elif fields[0] == "DCCURRENTDENSITY":
            if len(fields) != 3 or fields[1] != "AVERAGE":
                raise CheckError(f"{path}: unread current limit of {layer['name']}: {line.strip()}")
            layer["limit"] = float(fields[2])
        elif fields[0] == "END" and fields[1:2] == [layer["name"]]:
            layers.append(layer)
            layer = None
    stack = [entry for entry in layers if entry["type"] in ("ROUTING", "CUT") and entry["limit"] is not None]
    if not stack:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    metals = {entry["name"]: entry for entry in stack if entry["type"] == "ROUTING"}
    cuts = {entry["name"]: entry for entry in stack if entry["type"] == "CUT"}
    between = {}
    for lower, cut, upper in zip(stack, stack[1:], stack[2:]):
        if lower["type"] == "ROUTING" and cut["type"] == "CUT" and upper["type"] == "ROUTING":
            between[(lower["name"], upper["name"])] = cut["name"]
    return metals, cuts, between


class ShapeIndex:
    """Rectangles binned on a coarse lattice"""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, key, box, payload):
        for ix in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for iy in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(key, ix, iy)].append((box, payload))

    def overlapping(self, key, area):
        seen = set()
        for ix in range(int(area[0] // BIN_UM), int(area[2] // BIN_UM) + 1):
            for iy in range(int(area[1] // BIN_UM), int(area[3] // BIN_UM) + 1):
                for box, payload in self.bins.get((key, ix, iy), ()):
                    if box in seen:
                        continue
                    seen.add(box)
                    if box[0] - SNAP_UM <= area[2] and area[0] <= box[2] + SNAP_UM and \
                            box[1] - SNAP_UM <= area[3] and area[1] <= box[3] + SNAP_UM:
                        yield box, payload

    def containing(self, key, x, y):
        for box, payload in self.bins.get((key, int(x // BIN_UM), int(y // BIN_UM)), ()):
            if box[0] - SNAP_UM <= x <= box[2] + SNAP_UM and box[1] - SNAP_UM <= y <= box[3] + SNAP_UM:
                yield box, payload


def read_grid(odb):
    if not os.path.isfile(odb):
        raise CheckError(f"no database at {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        environment = dict(os.environ, EM_ODB=os.path.abspath(odb))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                capture_output=True, text=True, env=environment, timeout=1800)
    except FileNotFoundError:
        raise CheckError("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"no grid from {odb} after 1800 s")
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "dump_end" not in lines:
        raise CheckError(f"cannot read the grid of {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    wires = ShapeIndex()
    vias = ShapeIndex()
    counts = collections.Counter()
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("wire", "pin", "via"):
            continue
        kind, net, layer, extra = fields[:4]
        box = tuple(map(float, fields[4:8]))
        if kind == "via":
            vias.add((net, layer), box, int(extra))
        else:
            wires.add((net, layer), box, kind)
        counts[kind] += 1
    if not counts["wire"] or not counts["via"]:
        raise CheckError(f"{odb} has no supply wires or vias")
    say(f"grid of {odb}: {counts['wire']} wires, {counts['via']} vias, {counts['pin']} macro pin shapes")
    return wires, vias


def read_currents(path):
    """Rows of a current file, in amperes"""
    if not os.path.isfile(path):
        raise CheckError(f"no current file at {path}")
    rows = []
    with open(path, newline="") as source:
        reader = csv.reader(source)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header}, expected {HEADER}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields")
                rows.append((fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                              float(fields[5]), float(fields[6])))
            except ValueError as error:
                raise CheckError(f"{path} line {number}: unparsed ({error}): {','.join(fields)}")
    if not rows:
        raise CheckError(f"{path} has no segment")
    return rows


def judge_segment(row, net, metals, cuts, between, wires, vias):
    """Class, size, limit in mA and place of one segment, or None where the grid has no such segment"""
    layer0, x0, y0, layer1, x1, y1, _ = row
    if layer0 == layer1:
        if layer0 not in metals:
            return None
        metal = metals[layer0]
        widths = []
        for box, kind in wires.containing((net, layer0), x0, y0):
            if box[0] - SNAP_UM <= x1 <= box[2] + SNAP_UM and box[1] - SNAP_UM <= y1 <= box[3] + SNAP_UM:
                if abs(y1 - y0) < SNAP_UM and abs(x1 - x0) >= SNAP_UM:
                    widths.append(box[3] - box[1])
                elif abs(x1 - x0) < SNAP_UM and abs(y1 - y0) >= SNAP_UM:
                    widths.append(box[2] - box[0])
                else:
                    widths.append(min(box[2] - box[0], box[3] - box[1]))
        place = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
        # A tap from the grid into a cell's own pin lies in no grid shape. Judge it at the
        # layer's minimum width, which no pin is narrower than.
        if not widths:
            return "cell tap", metal["width"], metal["width"] * metal["limit"], place
        width = max(widths)
        return "wire", width, width * metal["limit"], place
    pair = (layer0, layer1) if (layer0, layer1) in between else (layer1, layer0)
    if pair not in between:
        return None
    cut = between[pair]
    upper = {box: count for box, count in vias.containing((net, cut), x1, y1)}
    lower = {box: count for box, count in vias.containing((net, cut), x0, y0)}
    found = [upper[box] for box in upper if box in lower] or list(upper.values()) or list(lower.values())
    # The solver's nodes can stand just outside the via that joins them
    if not found:
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        found = [count for _, count in vias.overlapping((net, cut), span)]
    if not found:
        return None
    count = min(found)
    return "via", count, count * cuts[cut]["limit"], f"({x1:.3f}, {y1:.3f})"


def check_net(net, path, technology, wires, vias):
    metals, cuts, between = technology
    say(f"{net}: reading {path}")
    rows = read_currents(path)
    say(f"{net}: {len(rows)} segments")
    worst = {}
    over = []
    unmatched = []
    for row in rows:
        judged = judge_segment(row, net, metals, cuts, between, wires, vias)
        if judged is None:
            unmatched.append(row)
            continue
        kind, size, limit, place = judged
        current = abs(row[6]) * 1000.0
        ratio = current / limit
        key = (cuts_name(row, between) if kind == "via" else row[0], kind)
        if key not in worst or ratio > worst[key][3]:
            worst[key] = (current, size, limit, ratio, place)
        if ratio > 1.0:
            over.append((key, current, size, limit, ratio, place))
    return worst, over, unmatched


def cuts_name(row, between):
    pair = (row[0], row[3]) if (row[0], row[3]) in between else (row[3], row[0])
    return between[pair]


def report(args, files):
    try:
        technology = read_technology(args.lef)
        say(f"limits: {RATING}")
        say(f"reading the grid of {args.odb}")
        wires, vias = read_grid(args.odb)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    failures = 0
    print(f"\n{'Net':<4} {'Layer':<10} {'Kind':<9} {'Current mA':>11} {'Size':>7} {'Limit mA':>9} {'Ratio':>7}  Place")
    for net, path in files.items():
        try:
            worst, over, unmatched = check_net(net, path, technology, wires, vias)
        except CheckError as error:
            say(f"FAIL {error}")
            failures += 1
            continue
        for (layer, kind), (current, size, limit, ratio, place) in sorted(worst.items()):
            size_text = f"{size} cut" if kind == "via" else f"{size:.2f} um"
            print(f"{net:<4} {layer:<10} {kind:<9} {current:>11.4f} {size_text:>7} {limit:>9.3f} {ratio:>7.3f}  {place}")
        for key, current, size, limit, ratio, place in over:
            say(f"FAIL {net} {key[0]} {key[1]} at {place}: {current:.4f} mA is over its limit of {limit:.3f} mA")
        for row in unmatched[:5]:
            say(f"FAIL {net}: segment {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]}) "
                f"matches no supply shape of {os.path.basename(args.odb)}")
        if len(unmatched) > 5:
            say(f"FAIL {net}: {len(unmatched) - 5} more segments match no supply shape")
        failures += len(over) + len(unmatched)
        say(f"{net}: {len(over)} segments over their limit, {len(unmatched)} unmatched")
    print()

    if failures:
        say(f"FAIL ({failures} items)")
        return 1
    say("PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=SIGNOFF_OUT, help="sign-off output folder that holds ir/NET.current.csv")
    parser.add_argument("--csv", action="append", default=[], metavar="NET=FILE",
                        help="a current file to read instead, e.g. VDD=tests/cases/em_over_limit.csv")
    parser.add_argument("--odb", default=DATABASE, help="database that the IR analysis read")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF with the current limits")
    parser.add_argument("--selftest", action="store_true", help="run the bad case, which must fail")
    args = parser.parse_args()

    if args.selftest:
        say(f"self-test: {BAD_CASE} must fail on its over-limit segment")
        printed.clear()
        status = report(args, {"VDD": os.path.join(ROOT, BAD_CASE)})
        if status != 0 and any("over its limit" in line for line in printed):
            say("self-test: the bad case failed as it must")
            say("self-test: PASS")
            return 0
        say(f"self-test: FAIL the bad case gave exit {status} without a segment over its limit")
        return 1

    files = {}
    for entry in args.csv:
        net, separator, path = entry.partition("=")
        if not separator or not net or not path:
            say(f"FAIL --csv takes NET=FILE, not {entry}")
            return 1
        files[net] = path
    if not files:
        files = {net: os.path.join(args.out, "ir", f"{net}.current.csv") for net in NETS}
    return report(args, files)


if __name__ == "__main__":
    sys.exit(main())
