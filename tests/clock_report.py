#!/usr/bin/env python3
"""Clock tree report"""

import argparse
import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/ihp-sg13g2/psi/base")
SCRIPT = os.path.join(ROOT, "tests/clock_report.tcl")
CORNERS = ["slow", "fast"]
LIMITS = {"clocks": ["clk_smp", "clk_host"], "max_fanout": 8}
BAD_CASES = {"tests/cases/clock_limits_tight.toml": "is above",
             "tests/cases/clock_limits_missing.toml": "is not defined"}
TIMEOUT = 1800
CLOCK_FIGURES = ["registers", "insertion_min", "insertion_mean", "insertion_max", "skew", "skew_98",
                 "nets", "fanout", "slew"]


printed = []


def say(text):
    printed.append(text)
    print(f"clock_report: {text}", flush=True)


def read_limits(path):
    limits = dict(LIMITS)
    if path:
        with open(path, "rb") as source:
            given = tomllib.load(source)
        unknown = sorted(set(given) - set(LIMITS))
        if unknown:
            raise ValueError(f"{path}: unknown keys {unknown}")
        limits.update(given)
    if not limits["clocks"] or not isinstance(limits["max_fanout"], int):
        raise ValueError(f"unusable limits {limits}")
    return limits


def run_corner(corner, args, limits, log_path):
    environment = dict(os.environ, CLOCK_ODB=args.odb, CLOCK_SDC=args.sdc, CLOCK_CORNER=corner,
                       CLOCK_NAMES=" ".join(limits["clocks"]), CLOCK_MAX_FANOUT=str(limits["max_fanout"]),
                       CLOCK_SPEF=args.spef or "")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", SCRIPT]
    say(f"{corner}: openroad, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       env=environment)
            lines = []
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("clock_report:"):
                    printed.append(line.rstrip())
                    print(f"  {line.rstrip()}", flush=True)
            status = process.wait(timeout=TIMEOUT)
    except FileNotFoundError:
        say("FAIL openroad is not on the PATH")
        return 1, []
    except subprocess.TimeoutExpired:
        process.kill()
        say(f"FAIL {corner}: no result after {TIMEOUT} s")
        return 1, []
    return status, lines


def parse(lines, corner):
    """Figures of one corner, or a list of what could not be read"""
    figures = {}
    problems = []
    for line in lines:
        if not line.startswith("figure "):
            continue
        fields = line.split()
        try:
            clock, name = fields[1], fields[2]
            entry = figures.setdefault(clock, {"sram": {}, "port": {}})
            if name == "sram":
                entry["sram"][fields[3]] = (float(fields[4]), float(fields[5]))
            elif name == "port":
                entry["port"][fields[3]] = (int(fields[4]), *map(float, fields[5:8]))
            elif name in ("fanout", "slew"):
                entry[name] = float(fields[3])
                entry[name + "_where"] = fields[4]
            elif name in CLOCK_FIGURES:
                entry[name] = float(fields[3])
            else:
                problems.append(f"{corner}: unknown figure in '{line}'")
        except (IndexError, ValueError):
            problems.append(f"{corner}: unparsed line '{line}'")
    return figures, problems


def print_tables(results, limits):
    print()
    print(f"{'Clock':<9} {'Corner':<6} {'Regs':>6} {'Min':>7} {'Mean':>7} {'Max':>7} {'Skew':>7} "
          f"{'Skew98':>7} {'Fanout':>6} {'Slew':>7}")
    for clock in limits["clocks"]:
        for corner, figures in results.items():
            entry = figures.get(clock)
            if not entry or any(name not in entry for name in CLOCK_FIGURES):
                print(f"{clock:<9} {corner:<6} not measured")
                continue
            print(f"{clock:<9} {corner:<6} {entry['registers']:>6.0f} {entry['insertion_min']:>7.3f} "
                  f"{entry['insertion_mean']:>7.3f} {entry['insertion_max']:>7.3f} {entry['skew']:>7.3f} "
                  f"{entry['skew_98']:>7.3f} {entry['fanout']:>6.0f} {entry['slew']:>7.3f}")
    print("Times in ns: arrival at register clock pins (late, rising), skew over all and over the middle 98%.")

    # SRAM clock pins
    print()
    corners = list(results)
    print(f"{'SRAM clock pin':<36} {'Clock':<9} " + " ".join(f"{c + ' (ns)':>18}" for c in corners))
    rows = {}
    for corner, figures in results.items():
        for clock, entry in figures.items():
            for inst, (arrival, offset) in entry["sram"].items():
                rows.setdefault((inst, clock), {})[corner] = f"{arrival:.3f} ({offset:+.3f})"
    for (inst, clock), values in sorted(rows.items()):
        print(f"{inst.replace('.u_macro', ''):<36} {clock:<9} " +
              " ".join(f"{values.get(c, '-'):>18}" for c in corners))
    print("Arrival at A_CLK, and in parentheses against the registers' mean.")

    # Port registers
    print()
    print(f"{'Interface':<10} {'Clock':<9} {'Corner':<6} {'Regs':>5} {'Min':>7} {'Mean':>7} {'Max':>7}")
    for clock in limits["clocks"]:
        for corner, figures in results.items():
            entry = figures.get(clock)
            if not entry:
                continue
            for side, (count, low, mean, high) in entry["port"].items():
                reference = entry["insertion_mean"]
                print(f"{side:<10} {clock:<9} {corner:<6} {count:>5} {low - reference:>+7.3f} "
                      f"{mean - reference:>+7.3f} {high - reference:>+7.3f}")
    print("Port register arrival in ns against the registers' mean of its clock.")
    print()


def report(args, limits_path):
    try:
        limits = read_limits(limits_path)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"FAIL cannot read limits: {error}")
        return 1
    say(f"clocks {' '.join(limits['clocks'])}, fanout limit {limits['max_fanout']}"
        + (f", limits from {limits_path}" if limits_path else ""))
    for path in (args.odb, args.sdc) + ((args.spef,) if args.spef else ()):
        if not os.path.isfile(path):
            say(f"FAIL no file {path}")
            return 1
    os.makedirs(args.out, exist_ok=True)

    failures = 0
    results = {}
    for corner in args.corners:
        status, lines = run_corner(corner, args, limits, os.path.join(args.out, f"{corner}.log"))
        figures, problems = parse(lines, corner)
        for problem in problems:
            say(f"FAIL {problem}")
        failures += len(problems)
        for clock in limits["clocks"]:
            missing = [name for name in CLOCK_FIGURES if name not in figures.get(clock, {})]
            if missing:
                say(f"FAIL {corner}: {clock} gave no {' '.join(missing)}")
                failures += 1
        if status != 0:
            say(f"FAIL {corner}: openroad exited with {status}")
            failures += 1
        results[corner] = figures

    print_tables(results, limits)
    if failures:
        say(f"FAIL ({failures} items)")
        return 1
    say("PASS")
    return 0


def self_test(args):
    """Each bad case must fail for its own reason"""
    failures = 0
    for case, reason in BAD_CASES.items():
        say(f"self-test: {case} must fail with '{reason}'")
        printed.clear()
        status = report(args, os.path.join(ROOT, case))
        if status != 0 and any(reason in line for line in printed):
            say(f"self-test: {case} failed as it must")
        else:
            say(f"self-test: FAIL {case} gave exit {status} without '{reason}'")
            failures += 1
    if failures:
        say("self-test: FAIL")
        return 1
    say("self-test: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(RESULTS, "4_cts.odb"), help="database after the clock tree")
    parser.add_argument("--sdc", help="constraints written with the database (default: beside it, same stem)")
    parser.add_argument("--spef", help="parasitics to read instead of the placement estimate")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--limits", help="TOML with clocks and max_fanout, e.g. a bad case from tests/cases/")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/clock_report"), help="folder for the logs")
    parser.add_argument("--selftest", action="store_true", help="run the bad cases, which must fail")
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)
    args.sdc = os.path.abspath(args.sdc or os.path.splitext(args.odb)[0] + ".sdc")

    if args.selftest:
        return self_test(args)
    return report(args, args.limits)


if __name__ == "__main__":
    sys.exit(main())
