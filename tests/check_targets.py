#!/usr/bin/env python3
"""Targets that neither sign-off nor check_floorplan.py measures"""

import argparse
import collections
import csv
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/psi/base")
PLATFORM = os.path.join(ROOT, "build/platform")
TECH_LEF = os.path.join(PLATFORM, "ihp-sg13g2/lef/sg13g2_tech.lef")
TIME_LIMIT = 1800
ITEMS = ["rules", "cells_estimate", "sram_shapes", "grid_layers", "grid_current", "full_scan"]

# Cells that the size estimate leaves out: buffers, delay cells, ties and physical cells
NOT_LOGIC = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|tiehi|tielo|fill_\d+|decap_\d+|antennanp)")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")

# Fields of each kind of line that the dump writes
DUMP_FIELDS = {"port": 3, "macro": 3, "master": 4, "wire": 8, "via": 8, "pin_shape": 7, "register": 3}

DUMP_TCL = r"""
foreach lef $::env(TARGETS_LEFS) { read_lef $lef }
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }

# Ports
foreach bterm [$block getBTerms] {
  puts "port [$bterm getName] [$bterm getIoType]"
}

# Cells by master and placement, macros by instance
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts "macro [$inst getName] [$master getName]"
  } else {
    dict incr counts "[$master getName] [$inst getPlacementStatus]"
  }
}
dict for {key count} $counts {
  puts "master $key $count"
}

# Supply wires, via cuts and macro supply pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set cuts {}
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getType] eq "CUT"} { dict incr cuts [[$shape getTechLayer] getName] }
        }
        dict for {layer count} $cuts {
          puts "via $name $layer [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $count"
        }
      } else {
        puts "wire $name [[$box getTechLayer] getName] [$box getWireShapeType] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { continue }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts "pin_shape $name [$layer getName] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
    }
  }
}

# Registers by kind
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    puts "register [$inst getName] $master"
  }
}
puts "dump_done"
"""

CURRENT_TCL = r"""
foreach lef $::env(TARGETS_LEFS) { read_lef $lef }
foreach lib $::env(TARGETS_LIBS) { read_liberty $lib }
read_db $::env(TARGETS_ODB)
foreach {port period} $::env(TARGETS_CLOCKS) {
  create_clock -name $port -period $period [get_ports $port]
}
set_power_activity -input -activity $::env(TARGETS_ACTIVITY)
report_power
foreach net $::env(TARGETS_NETS) {
  analyze_power_grid -net $net -enable_em -em_outfile $::env(TARGETS_OUT)/$net.current.csv
}
puts "current_done"
"""


def say(message):
    print(f"check_targets: {message}", flush=True)


class Checker:
    def __init__(self, quiet=False):
        self.results = {}
        self.quiet = quiet

    def item(self, name, ok, detail):
        self.results[name] = self.results.get(name, True) and bool(ok)
        if not self.quiet:
            print(f"check_targets: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def lef_files():
    lefs = [TECH_LEF, os.path.join(PLATFORM, "ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "sg13g2_sram/lef/*.lef")))
    missing = [lef for lef in lefs[:2] if not os.path.isfile(lef)]
    if missing or len(lefs) < 3:
        sys.exit(f"check_targets: FAIL, the platform copy is missing LEFs ({' '.join(missing) or 'SRAMs'}); "
                 "run make platform")
    return lefs


def run_openroad(script_text, out, name, environment, marker):
    script = os.path.join(out, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(script_text)
    environment = dict(os.environ, **environment)
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                    stdout=handle, stderr=subprocess.STDOUT, text=True, env=environment,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return None, f"openroad ran past {TIME_LIMIT} s, see {log}"
        except FileNotFoundError:
            return None, "openroad is not installed"
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or marker not in text:
        return None, f"openroad stopped (exit {result.returncode}), see {log}: " + " | ".join(
            line for line in text.splitlines() if "ERROR" in line or "Error" in line)[:600]
    return text, None


def read_dump(text):
    data = {"ports": {}, "macros": {}, "masters": collections.Counter(), "unplaced": 0, "wires": [], "vias": [],
            "pin_shapes": [], "registers": [], "unread": []}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] not in DUMP_FIELDS:
            continue
        kind = fields[0]
        if len(fields) != DUMP_FIELDS[kind]:
            data["unread"].append(line)
        elif kind == "port":
            data["ports"][fields[1]] = fields[2]
        elif kind == "macro":
            data["macros"][fields[1]] = fields[2]
        elif kind == "master":
            data["masters"][fields[1]] += int(fields[3])
            if fields[2] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                data["unplaced"] += int(fields[3])
        elif kind == "wire":
            data["wires"].append((fields[1], fields[2], fields[3], tuple(map(float, fields[4:8]))))
        elif kind == "via":
            data["vias"].append((fields[1], fields[2], tuple(map(float, fields[3:7])), int(fields[7])))
        elif kind == "pin_shape":
            data["pin_shapes"].append((fields[1], fields[2], tuple(map(float, fields[3:7]))))
        elif kind == "register":
            data["registers"].append((fields[1], fields[2]))
    return data


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer (mA per um of width, or per cut), with layer types, order and widths"""
    limits, kinds, order, widths = {}, {}, [], {}
    layer = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                order.append(layer)
                continue
            if layer is None:
                continue
            match = re.match(r"TYPE\s+(\w+)", line)
            if match:
                kinds[layer] = match.group(1)
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line)
            if match:
                limits[layer] = float(match.group(1))
            match = re.match(r"WIDTH\s+([\d.]+)\s*;", line)
            if match:
                widths[layer] = float(match.group(1))
            if re.match(rf"END\s+{re.escape(layer)}\s*$", line):
                layer = None
    return limits, kinds, order, widths


def check_rules(check, data, targets):
    bits = [name for name in data["ports"] if re.fullmatch(r"rule_hit\[\d+\]", name)]
    low, high = targets["rules"]["min"], targets["rules"]["max"]
    check.item("rules", low <= len(bits) <= high,
               f"{len(bits)} rule slices (rule_hit width), {low} to {high} accepted")


def check_cells(check, data, targets):
    logic = sum(count for master, count in data["masters"].items() if not NOT_LOGIC.fullmatch(master))
    others = sum(count for master, count in data["masters"].items() if NOT_LOGIC.fullmatch(master))
    planned = targets["cells_estimate"]["planned"]
    tolerance = targets["cells_estimate"]["tolerance_pct"]
    ratio = 100.0 * (logic - planned) / planned
    check.item("cells_estimate", abs(ratio) <= tolerance,
               f"{logic} logic cells ({others} buffers, delay, tie and physical cells aside), "
               f"{ratio:+.0f}% against the planned {planned} within {tolerance}%")


def check_srams(check, data, targets):
    claimed = set()
    for entry in targets["sram"]:
        unit = entry["unit"]
        found = {name: master for name, master in data["macros"].items()
                 if name == unit or name.startswith(unit + ".") or name.startswith(unit + "_")}
        claimed.update(found)
        masters = collections.Counter(found.values())
        ok = len(found) == entry["count"] and set(masters) == {entry["master"]}
        shown = ", ".join(f"{count} x {master}" for master, count in sorted(masters.items())) or "none"
        check.item("sram_shapes", ok, f"{unit}: {shown}, {entry['count']} x {entry['master']} expected")
    stray = sorted(set(data["macros"]) - claimed)
    check.item("sram_shapes", not stray, f"{len(data['macros'])} macros, {len(stray)} outside the listed units {stray[:4]}")


def check_grid_layers(check, data, targets):
    grid = targets["grid"]
    for net in grid["nets"]:
        layers = collections.defaultdict(set)
        for wire_net, layer, shape, _ in data["wires"]:
            if wire_net == net:
                layers[layer].add(shape)
        rails = layers.get(grid["rail_layer"], set())
        allowed = {grid["rail_layer"], *grid["strap_layers"]}
        straps = [layer for layer in grid["strap_layers"] if "STRIPE" in layers.get(layer, set())]
        stray = sorted(set(layers) - allowed)
        ok = "FOLLOWPIN" in rails and len(straps) == len(grid["strap_layers"]) and not stray
        shown = "; ".join(f"{layer} {'/'.join(sorted(shapes))}" for layer, shapes in sorted(layers.items()))
        check.item("grid_layers", ok, f"{net}: {shown or 'no wires'}; rails on {grid['rail_layer']} and straps on "
                   f"{' and '.join(grid['strap_layers'])} expected")


class ShapeIndex:
    """Shapes of one net bucketed on a coarse lattice, to find those that hold a point"""

    STEP = 20.0

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, key, box, value):
        for ix in range(int(box[0] // self.STEP), int(box[2] // self.STEP) + 1):
            for iy in range(int(box[1] // self.STEP), int(box[3] // self.STEP) + 1):
                self.buckets[(key, ix, iy)].append((box, value))

    def holding(self, key, *points):
        x, y = points[0]
        return [(box, value) for box, value in self.buckets.get((key, int(x // self.STEP), int(y // self.STEP)), [])
                if all(inside(box, point) for point in points)]


def inside(box, point, tolerance=1e-3):
    return box[0] - tolerance <= point[0] <= box[2] + tolerance and box[1] - tolerance <= point[1] <= box[3] + tolerance


def grid_currents(data, targets, args, odb):
    """Current report of each net, sign-off's or an estimate made here, with its source or the error"""
    nets = targets["grid"]["nets"]
    if args.ir_report:
        reports = {net: os.path.join(args.ir_report, f"{net}.current.csv") for net in nets}
        missing = [path for path in reports.values() if not os.path.isfile(path)]
        if missing:
            return None, f"no current report {' '.join(missing)}"
        return reports, f"sign-off's IR report in {args.ir_report}"
    if data["unplaced"]:
        return None, f"{data['unplaced']} cells are not placed in this database, so no current can be estimated"
    settings = targets["grid_current"]
    corner = settings["corner"]
    libraries = [os.path.join(PLATFORM, f"ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib")]
    libraries += [os.path.join(PLATFORM, f"ihp-sg13g2/lib/{master}_{corner}.lib")
                  for master in sorted(set(data["macros"].values()))]
    missing = [lib for lib in libraries if not os.path.isfile(lib)]
    if missing:
        return None, f"missing Liberty {' '.join(missing)}"
    with open(os.path.join(ROOT, "design.json")) as handle:
        clocks = [f"{clock['port']} {clock['period_ns']}" for clock in json.load(handle)["clocks"]]
    say(f"estimating the grid current at {corner} with input activity {settings['input_activity']} "
        "(openroad, about a minute)")
    text, error = run_openroad(CURRENT_TCL, args.out, "grid_current", {
        "TARGETS_LEFS": " ".join(lef_files()), "TARGETS_LIBS": " ".join(libraries),
        "TARGETS_ODB": os.path.abspath(odb), "TARGETS_CLOCKS": " ".join(clocks),
        "TARGETS_ACTIVITY": str(settings["input_activity"]), "TARGETS_NETS": " ".join(nets),
        "TARGETS_OUT": os.path.abspath(args.out)}, "current_done")
    if error:
        return None, error
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    power = f", {float(total.group(4)) * 1000:.0f} mW" if total else ""
    return ({net: os.path.join(args.out, f"{net}.current.csv") for net in nets},
            f"estimate at {corner}, input activity {settings['input_activity']}{power}, fed at every TopMetal1 pin")


def check_grid_current(check, data, targets, reports, source):
    limits, kinds, order, minimum_widths = read_limits(TECH_LEF)
    routing = [layer for layer in order if kinds.get(layer) == "ROUTING"]
    cut_between = {}
    for index, layer in enumerate(order):
        if kinds.get(layer) == "CUT" and 0 < index < len(order) - 1:
            below = [name for name in order[:index] if kinds.get(name) == "ROUTING"]
            above = [name for name in order[index + 1:] if kinds.get(name) == "ROUTING"]
            if below and above:
                cut_between[frozenset((below[-1], above[0]))] = layer
    maximum = targets["grid_current"]["max_pct"]

    for net, report in reports.items():
        shapes = ShapeIndex()
        for wire_net, layer, _, box in data["wires"]:
            if wire_net == net:
                shapes.add(layer, box, None)
        for pin_net, layer, box in data["pin_shapes"]:
            if pin_net == net:
                shapes.add(layer, box, None)
        for via_net, layer, box, cuts in data["vias"]:
            if via_net == net:
                shapes.add(layer, box, cuts)

        # Judge each segment as a share of its limit
        worst = {}
        unmatched = collections.Counter()
        segments = 0
        try:
            with open(report) as handle:
                rows = csv.reader(handle)
                header = next(rows)
                if len(header) != 7 or "Current" not in header[6]:
                    check.item("grid_current", False, f"{report}: unexpected header {header}")
                    return
                for row in rows:
                    layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                        float(row[5])
                    current = abs(float(row[6])) * 1000.0
                    segments += 1
                    if current == 0.0:
                        continue
                    if layer0 == layer1:
                        layer = layer0
                        horizontal = abs(y0 - y1) < abs(x0 - x1)
                        sizes = [(box[3] - box[1]) if horizontal else (box[2] - box[0])
                                 for box, _ in shapes.holding(layer, (x0, y0), (x1, y1))]
                    else:
                        layer = cut_between.get(frozenset((layer0, layer1)), f"{layer0}-{layer1}")
                        sizes = [value for _, value in shapes.holding(layer, (x0, y0)) + shapes.holding(layer, (x1, y1))]

                    # Take a segment outside the grid's shapes at the minimum width or one cut
                    key = layer
                    if not sizes:
                        key = f"{layer} outside the grid"
                        unmatched[layer] += 1
                        sizes = [minimum_widths.get(layer, 0.0) if layer0 == layer1 else 1]
                    capacity = limits.get(layer, 0.0) * max(sizes)
                    share = 100.0 * current / capacity if capacity > 0 else float("inf")
                    if share > worst.get(key, (-1.0,))[0]:
                        worst[key] = (share, current, x0, y0)
        except (OSError, ValueError, IndexError, StopIteration) as error:
            check.item("grid_current", False, f"cannot read {report}: {error}")
            return

        no_limit = sorted(key for key in worst if key.split()[0] not in limits)
        over = sorted(layer for layer, (share, _, _, _) in worst.items() if share > maximum)
        ok = segments > 0 and worst and not no_limit and not over
        table = ", ".join(f"{layer} {share:.0f}% ({current:.3f} mA at {x:.1f} {y:.1f})"
                          for layer, (share, current, x, y) in sorted(worst.items(), key=lambda entry: entry[0]))
        detail = f"{net}: worst share of the DC limit by layer: {table or 'none'}"
        if unmatched:
            detail += ("; segments on no grid shape, judged at the minimum width or one cut (on Metal1 they are "
                       "the cells' own supply pins): "
                       f"{', '.join(f'{layer} {count}' for layer, count in sorted(unmatched.items()))}")
        if no_limit:
            detail += f"; no limit in the LEF for {' '.join(no_limit)}"
        check.item("grid_current", ok, f"{detail}; {segments} segments, {source}, at most {maximum}%")


def check_full_scan(check, data):
    scan = [name for name, master in data["registers"] if SCAN_FLOP.fullmatch(master)]
    other = [f"{name} ({master})" for name, master in data["registers"] if not SCAN_FLOP.fullmatch(master)]
    gates = sum(count for master, count in data["masters"].items() if CLOCK_GATE.fullmatch(master))
    check.item("full_scan", scan and not other,
               f"{len(scan)} scan flops, {len(other)} other flops or latches {other[:3]}; {gates} clock gates")


def evaluate(data, targets, items, reports, source, quiet=False):
    check = Checker(quiet)
    if "rules" in items:
        check_rules(check, data, targets)
    if "cells_estimate" in items:
        check_cells(check, data, targets)
    if "sram_shapes" in items:
        check_srams(check, data, targets)
    if "grid_layers" in items:
        check_grid_layers(check, data, targets)
    if "grid_current" in items:
        if reports:
            check_grid_current(check, data, targets, reports, source)
        else:
            check.item("grid_current", False, source)
    if "full_scan" in items:
        check_full_scan(check, data)
    return check


def read_targets(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_targets: FAIL, cannot read targets {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"),
                        help="database to measure (default: the final one; 2_floorplan.odb and 3_place.odb serve too)")
    parser.add_argument("--targets", default=os.path.join(ROOT, "tests/targets.toml"), help="targets file")
    parser.add_argument("--ir-report", help="sign-off's ir folder, whose NET.current.csv replace the estimate")
    parser.add_argument("--only", help=f"comma-separated items to check, of {','.join(ITEMS)}")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/check_targets"), help="work folder")
    parser.add_argument("--selftest", action="store_true",
                        help="also check that each tests/cases/targets_*.toml fails the items that it names")
    args = parser.parse_args()

    items = ITEMS if not args.only else args.only.split(",")
    unknown = [item for item in items if item not in ITEMS]
    if unknown:
        sys.exit(f"check_targets: FAIL, unknown items {' '.join(unknown)}")
    if items != ITEMS:
        say(f"only {', '.join(items)}; the other items are not run")
    targets = read_targets(args.targets)
    os.makedirs(args.out, exist_ok=True)

    # Read the database
    if not os.path.isfile(args.odb):
        say(f"FAIL, no database at {args.odb}")
        return 1
    say(f"targets {args.targets}")
    say(f"reading {args.odb}")
    text, error = run_openroad(DUMP_TCL, args.out, "dump", {
        "TARGETS_LEFS": " ".join(lef_files()), "TARGETS_ODB": os.path.abspath(args.odb)}, "dump_done")
    if error:
        say(f"FAIL, {error}")
        return 1
    data = read_dump(text)
    if data["unread"]:
        say(f"FAIL, {len(data['unread'])} lines of the dump cannot be read, first: {data['unread'][0]}")
        return 1
    say(f"{sum(data['masters'].values())} cells, {len(data['macros'])} macros, {len(data['wires'])} supply wire "
        f"shapes, {len(data['registers'])} flops and latches")

    # Current reports, made once for the targets and the cases
    reports, source = None, None
    if "grid_current" in items:
        reports, source = grid_currents(data, targets, args, args.odb)
    check = evaluate(data, targets, items, reports, source)
    failed = sorted(name for name, ok in check.results.items() if not ok)
    missing = [item for item in items if item not in check.results]
    if missing:
        failed += missing
        say(f"FAIL, items without a result: {' '.join(missing)}")

    # Each case must turn the items that it names from pass to fail
    problems = []
    if args.selftest:
        cases = sorted(glob.glob(os.path.join(ROOT, "tests/cases/targets_*.toml")))
        if not cases:
            problems.append("no targets_*.toml in tests/cases")
        for case in cases:
            wrong = read_targets(case)
            named = wrong.get("must_fail", [])
            outcome = evaluate(data, wrong, [item for item in items if item in named], reports, source, quiet=True)
            for name in named:
                if name not in check.results:
                    problems.append(f"{os.path.basename(case)}: {name} was not run")
                elif not check.results[name]:
                    problems.append(f"{os.path.basename(case)}: {name} fails with the real targets too, "
                                    "so the case shows nothing")
                elif outcome.results.get(name, True):
                    problems.append(f"{os.path.basename(case)}: {name} still passes")
                else:
                    say(f"self-test: {os.path.basename(case)} fails {name}, as it must")
            if not named:
                problems.append(f"{os.path.basename(case)} names no item in must_fail")
        for problem in problems:
            say(f"self-test FAIL: {problem}")
        if not problems:
            say(f"self-test passed on {len(cases)} case(s)")

    if failed or problems:
        say(f"FAIL ({len(failed)} of {len(items)} items: {' '.join(failed)}"
            f"{f'; {len(problems)} self-test problems' if problems else ''})")
        return 1
    say(f"PASS ({len(items)} items)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
