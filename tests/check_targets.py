#!/usr/bin/env python3
"""Targets that neither sign-off nor check_floorplan.py measures"""

import argparse
import collections
import glob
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
ITEMS = ["rules", "cells_estimate", "sram_shapes", "grid_layers", "full_scan"]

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


def check_full_scan(check, data):
    scan = [name for name, master in data["registers"] if SCAN_FLOP.fullmatch(master)]
    other = [f"{name} ({master})" for name, master in data["registers"] if not SCAN_FLOP.fullmatch(master)]
    gates = sum(count for master, count in data["masters"].items() if CLOCK_GATE.fullmatch(master))
    check.item("full_scan", scan and not other,
               f"{len(scan)} scan flops, {len(other)} other flops or latches {other[:3]}; {gates} clock gates")


def evaluate(data, targets, items, quiet=False):
    check = Checker(quiet)
    if "rules" in items:
        check_rules(check, data, targets)
    if "cells_estimate" in items:
        check_cells(check, data, targets)
    if "sram_shapes" in items:
        check_srams(check, data, targets)
    if "grid_layers" in items:
        check_grid_layers(check, data, targets)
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

    check = evaluate(data, targets, items)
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
            outcome = evaluate(data, wrong, [item for item in items if item in named], quiet=True)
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
