#!/usr/bin/env python3
"""Sebastopol-PSI reference model self-test"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import psi_model as model  # noqa: E402
from psi_model import Config, RuleConfig, Word  # noqa: E402

failures = []


def check(name, got, expected):
    if got == expected:
        print(f"PASS {name}")
    else:
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")
        failures.append(name)


def word(values, valid=1, seg=0):
    return Word(valid, seg, list(values) + [values[-1]] * (16 - len(values)))


def one_rule(**fields):
    config = Config()
    config.rules[0] = RuleConfig(**fields)
    config.enable = 1
    return config


def fake_record(end_clock, width, sample=0, segment=0):
    return model.Record(end_time=end_clock << 8 | sample << 4, width=width, peak=200,
                        interval=100, rule=0, segment=segment, flags=0).pack()


# Interpolation
def test_fractions():
    check("lead q clamps at y = H", model.lead_fraction(120, 119, 120), 15)
    check("lead q 16*50/60", model.lead_fraction(120, 70, 130), 13)
    check("lead q zero", model.lead_fraction(120, 119, 255), 0)
    check("trail q 16*50/70", model.trail_fraction(80, 130, 60), 11)
    check("trail q zero at y = L", model.trail_fraction(80, 80, 0), 0)
    check("trail q 16*175/176", model.trail_fraction(80, 255, 79), 15)


# Width float
def test_width_float():
    check("width 1023 exact", model.width_float(1023, True), 1023)
    check("width 1024 min", model.width_float(1024, False), 1 << 10 | 512)
    check("width 1025 max rounds up", model.width_float(1025, True), 1 << 10 | 513)
    check("width 1025 min rounds down", model.width_float(1025, False), 1 << 10 | 512)
    check("width 2047 max carries", model.width_float(2047, True), 2 << 10 | 512)
    check("width 0xFFFFFF max", model.width_float(0xFFFFFF, True), 15 << 10 | 512)
    check("width 0xFFFFFF min", model.width_float(0xFFFFFF, False), 14 << 10 | 1023)


# One pulse, worked by hand
def test_single_pulse():
    config = one_rule(level_lo=80, level_hi=120)
    words = [word([70, 70, 130, 130, 130, 60, 70]), word([70])]
    result = model.run_stream(config, words)
    check("single pulse count", len(result.records), 1)
    rec = result.records[0]
    check("single pulse end time", rec.end_time, 16 * 5 + 11)
    check("single pulse width", rec.width, 46)
    check("single pulse peak", rec.peak, 130)
    check("single pulse NO_PREV", (rec.interval, rec.flags), (0xFFFFFF, model.FLAG_NO_PREV))
    check("single pulse packed", model.format_record(rec.pack()),
          "08000ffffff8200002e000000000005b")
    check("single pulse hits", result.hits, [1, 0])

    # shift the same pulse to clock count 5
    shifted = model.run_stream(config, words, t0=5).records[0]
    check("t0 offset", shifted.end_time, 5 * 256 + 91)


# Negative polarity
def test_negative():
    config = one_rule(level_lo=60, level_hi=100, polarity=1)
    result = model.run_stream(config, [word([70, 50, 20, 45, 90, 101, 70])])
    rec = result.records[0]
    check("negative lead and end", (rec.end_time - rec.width, rec.end_time),
          (24, 16 * 5 + 14))
    check("negative peak is the smallest x", rec.peak, 20)


# Lost crossings
def test_lost():
    config = one_rule(level_lo=80, level_hi=120)
    words = [word([70, 130, 70, 130, 70, 130, 70]), word([70, 70, 130, 70])]
    result = model.run_stream(config, words)
    check("third pulse gives no record", len(result.records), 3)
    check("LOST on the next record", [rec.flags for rec in result.records],
          [model.FLAG_NO_PREV, 0, model.FLAG_LOST])
    check("interval skips the lost pulse",
          result.records[2].interval, 16 * 17 - 16 * 2)
    check("lost counter", result.lost, {0: 1})


# Windows
def test_windows():
    config = one_rule(level_lo=80, level_hi=120, width_min=46, width_max=46,
                      interval_max=0xFFFFFE)
    result = model.run_stream(config, [word([70, 70, 130, 130, 130, 60, 70])])
    check("NO_PREV fails interval_max below 0xFFFFFF", len(result.records), 0)
    config = one_rule(level_lo=80, level_hi=120, width_min=46, width_max=46)
    result = model.run_stream(config, [word([70, 70, 130, 130, 130, 60, 70])])
    check("width on both bounds qualifies", len(result.records), 1)


# Invalid words and sample 0
def test_invalid_words():
    config = one_rule(level_lo=80, level_hi=120)
    words = [word([70] * 15 + [150]), word([0], valid=0), word([0], valid=0),
             word([70])]
    rec = model.run_stream(config, words).records[0]
    check("sample 0 crossing after a gap", rec.end_time, 16 * (16 * 3) + 14)
    check("width over the gap", rec.width, 16 * (16 * 3) + 14 - (16 * 15 + 10))


# Segments
def test_segments():
    config = one_rule(level_lo=80, level_hi=120)
    words = [word([70]), word([70]), word([70], seg=1),
             word([70, 130, 70], seg=1), word([70]), word([70, 130, 70], seg=1)]
    result = model.run_stream(config, words)
    check("marker right after a marker is ignored",
          [rec.segment for rec in result.records], [1, 2])
    check("MARKER_IGNORED", result.marker_ignored, True)
    check("segment triggers", result.segments, [(0, 0), (1, 2), (2, 5)])

    records = [(seq, rec.pack()) for seq, rec in enumerate(result.records)]
    headers = model.segment_headers(result.segments, records)
    check("empty segment 0 header", headers[0], 0 | 0 << 48 | 0 << 68)
    check("segment 2 header", headers[2], 5 | 1 << 48 | 1 << 68)

    # a pulse, 256 empty segments, then a pulse in segment 257, which reuses number 1
    words = [word([70, 130, 70], seg=1)]
    for _ in range(256):
        words += [word([70], seg=1), word([70])]
    words += [word([70, 130, 70], seg=1)]
    result = model.run_stream(config, words)
    records = [(seq, rec.pack()) for seq, rec in enumerate(result.records)]
    headers = model.segment_headers(result.segments, records)
    check("segment 257 takes number 1", [rec.segment for rec in result.records], [1, 1])
    check("segment 257 header", headers[1], 513 | 1 << 48 | 1 << 68)
    check("empty segment 256 header", headers[0], 511 | 1 << 48 | 0 << 68)


# Builder order
def test_order():
    config = Config()
    config.rules[0] = RuleConfig(level_lo=80, level_hi=120)
    config.rules[1] = RuleConfig(level_lo=80, level_hi=120)
    config.enable = 3
    words = [word([70, 130, 130, 130, 130, 70, 130, 70]), word([70])]
    result = model.run_stream(config, words)
    check("order by rule, then sample",
          [(rec.rule, rec.sample) for rec in result.records],
          [(0, 5), (0, 7), (1, 5), (1, 7)])
    check("one strobe for two pulses", result.hits[0], 3)


# Summary tree
def test_index():
    records = [(0, fake_record(90, 50)), (1, fake_record(100, 2000)),
               (2, fake_record(103, 10)), (3, fake_record(104, 30)),
               (4, fake_record(100 + 4 * 1024, 7)), (5, fake_record(100, 7))]
    index = model.build_index(records, 100, 2)
    leaf0, leaf1 = index.levels[0][0], index.levels[0][1]
    check("record before A is not indexed", (leaf0.first, leaf0.count), (1, 2))
    check("leaf 1", (leaf1.first, leaf1.count), (3, 1))
    check("INDEX_FULL stops the index", index.full, True)
    check("level 1 sums leaves", index.levels[1][0].count, 3)
    words = model.node_words(records, 100, 2)
    expected = (1 | 2 << 20 | 1 << 35 | 10 << 36
                | model.width_float(2000, True) << 50)
    check("leaf 0 node word", words[0][0], expected)
    check("empty node word", words[0][2], 0)

    saturated = [(seq, fake_record(100, 40)) for seq in range(32770)]
    check("count saturates", model.build_index(saturated, 100, 2).levels[0][0].count,
          32767)


# Pulse table
def test_query():
    records = [(seq, fake_record(1000 + seq // 4, 64, sample=seq % 4))
               for seq in range(1030)]
    result = model.run_query(records, 1000, 1, 1000 << 8, 1002 << 8, 0)
    check("zoom 0 rows", [row[0] >> 28 for row in result.rows], [0xE, 0xE, 0x7])
    check("OFFCHIP payload", result.rows[-1][1:], [0, 8 << 16 | 6])
    check("RECORD header", result.rows[0][0], 0xE4000006)

    nodes = model.run_query(records, 1000, 1, 1000 << 8, 1002 << 8, 1)
    check("zoom 1 one leaf", [row[0] for row in nodes.rows], [0xD2000000])
    upper = model.run_query(records, 1000, 1, 0, 1 << 52, 3)
    check("zoom 3 node", [row[0] for row in upper.rows], [0xD2020000, 0xD2020001, 0xD2020002])


# Committed cases
def test_cases():
    folder = os.path.join(ROOT, "tests", "cases")
    names = ["qualifier", "windows", "stream", "saturation", "segments",
             "workload", "dense"]
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isdir(path):
            check(f"case {name} present", False, True)
            continue
        config, words = model.load_case(path)
        files, _ = model.case_files(config, words)
        for file_name in ("records.hex", "hits.hex", "counts.hex"):
            got = model.read_lines(os.path.join(path, file_name))
            check(f"case {name} {file_name}", got == files[file_name], True)


# Deliberate wrong expectation
def test_bad():
    check("deliberately wrong: lead q without the clamp",
          model.lead_fraction(120, 119, 120), 16)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest-bad", action="store_true",
                        help="add a check that must fail")
    args = parser.parse_args()

    tests = [test_fractions, test_width_float, test_single_pulse, test_negative,
             test_lost, test_windows, test_invalid_words, test_segments,
             test_order, test_index, test_query, test_cases]
    if args.selftest_bad:
        tests.append(test_bad)
    for test in tests:
        print(f"-- {test.__name__}", flush=True)
        try:
            test()
        except Exception as error:
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
            failures.append(test.__name__)

    if failures:
        print(f"{len(failures)} check(s) FAILED")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
