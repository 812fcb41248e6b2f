#!/usr/bin/env python3
"""Floorplan and scan targets on the placed database"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Target figures
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.05
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 3.0
FACING_GAP = 90.0
BACK_GAP = 20.0
SNAP_ALLOWANCE = 6.9 + 0.1
KEEPOUT = 10.0
HALO = 40.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]

# SRAM wrapper paths and their orientations
MACROS = {
    "u_record_buffer.u_rb_lo_0": "R0",
    "u_record_buffer.u_rb_lo_1": "MX",
    "u_record_buffer.u_rb_hi_0": "R0",
    "u_record_buffer.u_rb_hi_1": "MX",
    "u_index_memory.u_leaf_0": "R0",
    "u_index_memory.u_leaf_1": "MX",
    "u_index_memory.u_upper": "MX",
    "u_segment_table.u_hdr_lo": "R0",
    "u_segment_table.u_hdr_hi": "MX",
}

# Pairs whose pin edges face across a channel, upper macro first, with the channel's
# minimum width. The record buffer's channels hold each half's record FIFO and output
# registers as well (the specification's macro-column rules).
RECORD_GAP = 140.0
FACING = [
    ("u_record_buffer.u_rb_lo_0", "u_record_buffer.u_rb_lo_1", RECORD_GAP),
    ("u_record_buffer.u_rb_hi_0", "u_record_buffer.u_rb_hi_1", RECORD_GAP),
    ("u_index_memory.u_leaf_0", "u_index_memory.u_leaf_1", FACING_GAP),
    ("u_segment_table.u_hdr_lo", "u_segment_table.u_hdr_hi", FACING_GAP),
]
BACK_TO_BACK = [("u_record_buffer.u_rb_lo_1", "u_record_buffer.u_rb_hi_0")]

# Pin sides
PIN_SIDES = [
    ("west", ["smp_*", "clk_smp", "rst_smp_n"]),
    ("east", ["rec_*"]),
    ("north", ["hin_*", "hout_*", "clk_host", "rst_host_n"]),
    ("south", ["rule_hit*", "scan_*"]),
]

SETTINGS = ["PLATFORM_DIR", "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "PSI_SCAN", "GPL_TIMING_DRIVEN", "CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES"]

DUMP_TCL = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_text {box dbu} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts "die [box_text [$block getDieArea] $dbu]"
puts "core [box_text [$block getCoreArea] $dbu]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {[$master isBlock]} {
    puts "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box_text [$inst getBBox] $dbu]"
  } elseif {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
    continue
  } else {
    puts "cell [$inst getPlacementStatus] [box_text [$inst getBBox] $dbu]"
  }
}
foreach blockage [$block getBlockages] {
  puts "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_text [$blockage getBBox] $dbu]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts "pin [$bterm getName] [$bterm getSigType] [$bpin getPlacementStatus] [[$box getTechLayer] getName] [box_text $box $dbu]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts "supply_layer [$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_targets {net} {
  set targets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sg13g2_sdf*" $master] && $pin eq "SCD"} {
      lappend targets [list flop [$inst getName] [[$inst findITerm Q] getNet]]
    } elseif {[regexp {^sg13g2_buf_[0-9]+$} $master] && $pin eq "A"} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend targets {*}[scan_targets $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend targets [list port [$bterm getName] NULL]
    }
  }
  return $targets
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan_flops $scan_flops"
for {set index 0} {$index < 64} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} { break }
  set net [$port getNet]
  set flops {}
  set end "none"
  while {$net ne "NULL"} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set end "branch_[llength $targets]"
      break
    }
    lassign [lindex $targets 0] kind name next
    if {$kind eq "port"} {
      set end $name
      break
    }
    if {[llength $flops] > 100000} { set end "loop"; break }
    lappend flops $name
    set net $next
  }
  puts "chain $index $end [llength $flops]"
  foreach flop $flops {
    puts "chain_flop $index $flop"
  }
}
"""


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def read_settings(config):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("check_floorplan: FLOW_HOME is not set")
    command = ["make", "-s", "--no-print-directory", "-C", flow_home,
               f"DESIGN_CONFIG={os.path.abspath(config)}", "WORK_HOME=/tmp/check_floorplan"]
    command += [f"print-{name}" for name in SETTINGS]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read settings from {config}:\n{result.stderr}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in SETTINGS:
            settings[name] = value.strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: settings not reported: {' '.join(missing)}")
    return settings


def read_database(odb):
    if not os.path.isfile(odb):
        sys.exit(f"check_floorplan: no database at {odb}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    try:
        environment = dict(os.environ, CHECK_ODB=os.path.abspath(odb))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 script.name], capture_output=True, text=True, env=environment)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.exit(f"check_floorplan: cannot read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    data = {"macros": {}, "cells": [], "blockages": [], "pins": [], "supply_layers": set(),
            "chains": []}
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("die", "core"):
            data[kind] = tuple(map(float, fields[1:5]))
        elif kind == "macro":
            data["macros"][fields[1]] = {"master": fields[2], "orient": fields[3],
                                         "status": fields[4], "box": tuple(map(float, fields[5:9]))}
        elif kind == "cell":
            data["cells"].append((fields[1], tuple(map(float, fields[2:6]))))
        elif kind == "blockage":
            data["blockages"].append((fields[1], tuple(map(float, fields[2:6]))))
        elif kind == "pin":
            data["pins"].append({"name": fields[1], "type": fields[2], "status": fields[3],
                                 "layer": fields[4], "box": tuple(map(float, fields[5:9]))})
        elif kind == "supply_layer":
            data["supply_layers"].add(fields[2])
        elif kind == "scan_flops":
            data["scan_flops"] = int(fields[1])
        elif kind == "chain":
            data["chains"].append({"index": int(fields[1]), "end": fields[2],
                                   "length": int(fields[3]), "flops": []})
        elif kind == "chain_flop":
            data["chains"][-1]["flops"].append(fields[2])
    for key in ("die", "core", "scan_flops"):
        if key not in data:
            sys.exit(f"check_floorplan: {odb} gave no {key}")
    return data


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def covered(region, boxes):
    """True when the union of the boxes covers the region, tested on a 1 um lattice"""
    x = region[0] + 0.5
    while x < region[2]:
        y = region[1] + 0.5
        while y < region[3]:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
            y += 1.0
        x += 1.0
    return True


def find_macro(data, path):
    found = [name for name in data["macros"] if name == f"{path}.u_macro"]
    return data["macros"][found[0]] if len(found) == 1 else None


def macro_regions(macro, core):
    """Pin keep-out and halo bands around a macro, clipped to the core"""
    x1, y1, x2, y2 = macro["box"]
    pins_south = macro["orient"] == "R0"
    bands = {
        "pin keep-out": (x1, y1 - KEEPOUT, x2, y1) if pins_south else (x1, y2, x2, y2 + KEEPOUT),
        "back halo": (x1, y2, x2, y2 + HALO) if pins_south else (x1, y1 - HALO, x2, y1),
        "west halo": (x1 - HALO, y1, x1, y2),
        "east halo": (x2, y1, x2 + HALO, y2),
    }
    clipped = {}
    for name, band in bands.items():
        band = (max(band[0], core[0]), max(band[1], core[1]), min(band[2], core[2]), min(band[3], core[3]))
        if band[2] - band[0] > 0.01 and band[3] - band[1] > 0.01:
            clipped[name] = band
    return clipped


def check_outline(check, data):
    die, core = data["die"], data["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    check.item("outline", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
               f"die {width:.2f} x {height:.2f} um, ratio {ratio:.3f} against 4:3 within "
               f"{ASPECT_TOLERANCE:.0%}")
    unplaced = sum(1 for status, _ in data["cells"] if status not in ("PLACED", "FIRM", "LOCKED"))
    check.item("placement", unplaced == 0 and data["cells"],
               f"{len(data['cells'])} cells, {unplaced} unplaced")
    placed = 100.0 * (sum(area(box) for _, box in data["cells"]) +
                      sum(area(m["box"]) for m in data["macros"].values())) / area(core)
    print(f"check_floorplan: placed utilization {placed:.1f}%, after repair buffers")


def check_utilization(check, start):
    core = start["core"]
    cell_area = sum(area(box) for _, box in start["cells"])
    macro_area = sum(area(m["box"]) for m in start["macros"].values())
    utilization = 100.0 * (cell_area + macro_area) / area(core)
    check.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
               f"{utilization:.1f}% at the floorplan ({cell_area:.0f} um2 of cells after scan and "
               f"{macro_area:.0f} um2 of SRAMs over {area(core):.0f} um2 of core), target "
               f"{UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


def check_macros(check, data):
    core = data["core"]
    check.item("macro count", len(data["macros"]) == len(MACROS),
               f"{len(data['macros'])} SRAMs, {len(MACROS)} expected")
    for path, orient in MACROS.items():
        macro = find_macro(data, path)
        if macro is None:
            check.item(f"macro {path}", False, "not found")
            continue
        x1, y1, x2, y2 = macro["box"]
        inside = x1 >= core[0] - 1e-3 and y1 >= core[1] - 1e-3 and x2 <= core[2] + 1e-3 and y2 <= core[3] + 1e-3
        check.item(f"macro {path}", macro["orient"] == orient and macro["status"] in ("FIRM", "LOCKED") and inside,
                   f"{macro['orient']} (expected {orient}), {macro['status']}, at ({x1:.2f}, {y1:.2f}), "
                   f"{'inside' if inside else 'outside'} the core")
        distances = [x1 - core[0], y1 - core[1], core[2] - x2, core[3] - y2]
        clear = all(d < 0.01 or d >= HALO for d in distances)
        check.item(f"edges {path}", clear,
                   "core edge distances " + ", ".join(f"{d:.2f}" for d in distances) +
                   f" um, each flush or at least {HALO:.0f}")
    names = list(data["macros"])
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(data["macros"][first]["box"], data["macros"][second]["box"]):
                check.item("macro overlap", False, f"{first} overlaps {second}")
    for upper_path, lower_path, target in FACING:
        upper, lower = find_macro(data, upper_path), find_macro(data, lower_path)
        if upper is None or lower is None:
            continue
        gap = upper["box"][1] - lower["box"][3]
        facing = upper["orient"] == "R0" and lower["orient"] == "MX"
        check.item(f"channel {upper_path.split('.')[-1]}/{lower_path.split('.')[-1]}",
                   facing and target <= gap <= target + SNAP_ALLOWANCE,
                   f"pin edges {'face' if facing else 'do not face'}, {gap:.2f} um apart "
                   f"(target {target:.0f})")
    for upper_path, lower_path in BACK_TO_BACK:
        upper, lower = find_macro(data, upper_path), find_macro(data, lower_path)
        if upper is None or lower is None:
            continue
        gap = upper["box"][1] - lower["box"][3]
        check.item(f"gap {upper_path.split('.')[-1]}/{lower_path.split('.')[-1]}",
                   BACK_GAP <= gap <= BACK_GAP + SNAP_ALLOWANCE,
                   f"back to back, {gap:.2f} um apart (target {BACK_GAP:.0f})")


def check_keepouts(check, data):
    core = data["core"]
    hard = [box for kind, box in data["blockages"] if kind == "hard"]
    macro_boxes = [m["box"] for m in data["macros"].values()]
    for path in MACROS:
        macro = find_macro(data, path)
        if macro is None:
            continue
        regions = macro_regions(macro, core)
        blocked = all(covered(band, hard + macro_boxes) for band in regions.values())
        intruders = sum(1 for _, cell in data["cells"] for band in regions.values() if overlaps(cell, band))
        check.item(f"keep-out {path}", blocked and intruders == 0,
                   f"{len(regions)} bands ({', '.join(regions)}), "
                   f"{'all' if blocked else 'not all'} under hard blockages, {intruders} cells inside")


def pin_side(pin, die):
    x1, y1, x2, y2 = pin["box"]
    distances = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distances, key=distances.get)


def check_pins(check, data):
    die = data["die"]
    signal_pins = [p for p in data["pins"] if p["type"] not in ("POWER", "GROUND")]
    unplaced = sorted({p["name"] for p in signal_pins if p["status"] not in ("PLACED", "FIRM", "LOCKED")})
    check.item("pins placed", not unplaced, f"{len(signal_pins)} signal pin shapes, {len(unplaced)} unplaced")
    assigned = set()
    for side, patterns in PIN_SIDES:
        pins = [p for p in signal_pins if any(re.fullmatch(re.escape(q).replace(r"\*", ".*"), p["name"])
                                              for q in patterns)]
        wrong = sorted(p["name"] for p in pins if pin_side(p, die) != side)
        assigned.update(p["name"] for p in pins)
        check.item(f"pins {side}", pins and not wrong,
                   f"{len(pins)} pins ({' '.join(patterns)}), {len(wrong)} elsewhere {wrong[:5]}")
    stray = sorted({p["name"] for p in signal_pins} - assigned)
    check.item("pins sided", not stray, f"{len(stray)} pins have no side {stray[:5]}")
    layers = sorted({p["layer"] for p in signal_pins})
    check.item("pin layers", all(layer in SIGNAL_LAYERS for layer in layers),
               f"signal pins on {' '.join(layers)}")


def check_grid(check, data):
    supply_pins = [p for p in data["pins"] if p["type"] in ("POWER", "GROUND")]
    layers = sorted({p["layer"] for p in supply_pins})
    nets = sorted({p["name"] for p in supply_pins})
    check.item("supply pins", layers == [SUPPLY_PIN_LAYER] and nets == ["VDD", "VSS"],
               f"{' '.join(nets)} on {' '.join(layers) or 'nothing'}")
    grid_layers = sorted(data["supply_layers"])
    check.item("grid layers", "TopMetal2" not in grid_layers and SUPPLY_PIN_LAYER in grid_layers,
               f"grid on {' '.join(grid_layers)}, TopMetal2 left to the chip")


def check_scan(check, data, settings):
    scan_on = settings["PSI_SCAN"] == "1"
    check.item("scan setting", scan_on, f"PSI_SCAN = {settings['PSI_SCAN']}")
    chains = data["chains"]
    complete = [c for c in chains if c["end"] == f"scan_out[{c['index']}]" and c["length"] > 0]
    flops = [f for c in chains for f in c["flops"]]
    lengths = " ".join(f"{c['index']}:{c['length']}" for c in chains)
    check.item("scan chains", len(chains) == SCAN_CHAINS and len(complete) == SCAN_CHAINS,
               f"{len(complete)} of {len(chains)} chains run from scan_in to scan_out, "
               f"{SCAN_CHAINS} expected (lengths {lengths})")
    check.item("scan flops", data["scan_flops"] > 0 and len(flops) == len(set(flops)) == data["scan_flops"],
               f"{len(set(flops))} flops on chains, {data['scan_flops']} scan flops in the design")


def check_settings(check, data, settings):
    expected_platform = os.path.join(ROOT, "build", "platform", "ihp-sg13g2")
    check.item("platform copy", os.path.normpath(settings["PLATFORM_DIR"]) == expected_platform,
               f"PLATFORM_DIR = {settings['PLATFORM_DIR']}")
    for name, key in (("DIE_AREA", "die"), ("CORE_AREA", "core")):
        values = [float(v) for v in settings[name].split()]
        match = len(values) == 4 and all(abs(a - b) < 0.01 for a, b in zip(values, data[key]))
        check.item(f"setting {name}", match,
                   f"{settings[name]} against the database's {' '.join(f'{v:.2f}' for v in data[key])}")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check.item("routing layers", low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
               f"signals on {low} to {high}, Metal1 to Metal5 allowed, Metal5 the top")
    check.item("placer", settings["GPL_TIMING_DRIVEN"] == "0",
               f"GPL_TIMING_DRIVEN = {settings['GPL_TIMING_DRIVEN']}, off with scan on IHP")
    corners = settings["CORNERS"].split()
    libraries = all(any(f"/{sram}_" in lib for lib in settings[key].split())
                    for sram in SRAMS for key in ("SLOW_LIB_FILES", "FAST_LIB_FILES"))
    check.item("corners", corners == ["slow", "fast"] and libraries,
               f"CORNERS = {' '.join(corners)}, SRAM Liberty in both sets: {'yes' if libraries else 'no'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/psi/base/3_place.odb"),
                        help="placed database")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"),
                        help="flow settings to hold to the targets, e.g. a wrong case from tests/cases/")
    args = parser.parse_args()

    print(f"check_floorplan: settings from {args.config}")
    settings = read_settings(args.config)
    print(f"check_floorplan: database {args.odb}")
    data = read_database(args.odb)

    # Judge the starting utilization on the floorplan beside the placed database
    floorplan = os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    print(f"check_floorplan: floorplan database {floorplan}")
    start = read_database(floorplan)

    check = Checker()
    check_settings(check, data, settings)
    check_outline(check, data)
    check_utilization(check, start)
    check_macros(check, data)
    check_keepouts(check, data)
    check_pins(check, data)
    check_grid(check, data)
    check_scan(check, data, settings)

    if check.failures:
        print(f"check_floorplan: FAIL ({check.failures} items)")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
