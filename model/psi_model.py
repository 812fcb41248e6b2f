#!/usr/bin/env python3
"""Sebastopol-PSI reference model"""

import argparse
import sys
from dataclasses import dataclass, field

SAT24 = 0xFFFFFF
SEQ_MASK = (1 << 20) - 1
TIME_MASK = (1 << 52) - 1
COUNT_SAT = 32767
LEAVES = 1024
ON_CHIP = 1024

FLAG_DROP = 0x01
FLAG_LOST = 0x02
FLAG_WIDTH_SAT = 0x04
FLAG_NO_PREV = 0x08
FLAG_INTERVAL_SAT = 0x10

REG_ID = 0x000
REG_STATUS = 0x001
REG_RULE_ENABLE = 0x002
REG_INDEX_SHIFT = 0x003
REG_LEVELS = 0x100
REG_WIDTH_MIN = 0x101
REG_WIDTH_MAX = 0x102
REG_AMPLITUDE = 0x103
REG_INTERVAL_MIN = 0x104
REG_INTERVAL_MAX = 0x105


# Register addresses
def rule_reg(base, rule):
    return base + 16 * rule


# Configuration
@dataclass
class RuleConfig:
    level_lo: int = 0
    level_hi: int = 0
    polarity: int = 0
    width_min: int = 0
    width_max: int = SAT24
    amp_min: int = 0
    amp_max: int = 0xFF
    interval_min: int = 0
    interval_max: int = SAT24

    def register_writes(self, rule):
        return [
            (rule_reg(REG_LEVELS, rule),
             self.level_lo | self.level_hi << 8 | self.polarity << 16),
            (rule_reg(REG_WIDTH_MIN, rule), self.width_min),
            (rule_reg(REG_WIDTH_MAX, rule), self.width_max),
            (rule_reg(REG_AMPLITUDE, rule), self.amp_min | self.amp_max << 8),
            (rule_reg(REG_INTERVAL_MIN, rule), self.interval_min),
            (rule_reg(REG_INTERVAL_MAX, rule), self.interval_max),
        ]


@dataclass
class Config:
    rules: dict = field(default_factory=dict)
    enable: int = 0
    index_shift: int = 0

    def rule(self, number):
        return self.rules.setdefault(number, RuleConfig())

    def write(self, addr, data):
        if addr == REG_RULE_ENABLE:
            self.enable = data & 0xFFFF
            return
        if addr == REG_INDEX_SHIFT:
            self.index_shift = data & 0x1F
            return
        if addr < 0x100:
            return
        rule, offset = (addr - 0x100) >> 4, (addr - 0x100) & 0xF
        cfg = self.rule(rule)
        if offset == 0:
            cfg.level_lo = data & 0xFF
            cfg.level_hi = data >> 8 & 0xFF
            cfg.polarity = data >> 16 & 1
        elif offset == 1:
            cfg.width_min = data & SAT24
        elif offset == 2:
            cfg.width_max = data & SAT24
        elif offset == 3:
            cfg.amp_min = data & 0xFF
            cfg.amp_max = data >> 8 & 0xFF
        elif offset == 4:
            cfg.interval_min = data & SAT24
        elif offset == 5:
            cfg.interval_max = data & SAT24

    def register_writes(self):
        writes = []
        for number in sorted(self.rules):
            writes += self.rules[number].register_writes(number)
        if self.index_shift:
            writes.append((REG_INDEX_SHIFT, self.index_shift))
        writes.append((REG_RULE_ENABLE, self.enable))
        return writes


def parse_config(lines):
    config = Config()
    for line in lines:
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        config.write(value >> 32 & 0xFFF, value & 0xFFFFFFFF)
    return config


def format_config(config):
    return ["%03x%08x" % (addr, data) for addr, data in config.register_writes()]


# Sample words
@dataclass
class Word:
    valid: int
    seg: int
    samples: list

    def data(self):
        value = 0
        for k, x in enumerate(self.samples):
            value |= (x & 0xFF) << (8 * k)
        return value


def format_word(word):
    return "%x%032x" % (word.seg << 1 | word.valid, word.data())


def parse_word(line):
    value = int(line.strip(), 16)
    data = value & ((1 << 128) - 1)
    samples = [data >> (8 * k) & 0xFF for k in range(16)]
    return Word(value >> 128 & 1, value >> 129 & 1, samples)


# Records
@dataclass
class Record:
    end_time: int
    width: int
    peak: int
    interval: int
    rule: int
    segment: int
    flags: int
    word: int = 0
    sample: int = 0
    clock: int = 0
    segment_index: int = 0

    def pack(self):
        return (self.end_time & TIME_MASK
                | (self.width & SAT24) << 52
                | (self.peak & 0xFF) << 76
                | (self.interval & SAT24) << 84
                | (self.rule & 0xF) << 108
                | (self.segment & 0xFF) << 112
                | (self.flags & 0xFF) << 120)

    def end_clock(self):
        return self.end_time >> 8


def unpack_record(value):
    return Record(end_time=value & TIME_MASK,
                  width=value >> 52 & SAT24,
                  peak=value >> 76 & 0xFF,
                  interval=value >> 84 & SAT24,
                  rule=value >> 108 & 0xF,
                  segment=value >> 112 & 0xFF,
                  flags=value >> 120 & 0xFF)


def format_record(value):
    return "%032x" % value


# Interpolation
def lead_fraction(high, y_prev, y_now):
    # A zero denominator only occurs with H = 0 on the first sample. Return 0
    # rather than fail, since no case programs such a level.
    denominator = y_now - y_prev
    if denominator <= 0:
        return 0
    return min(15, 16 * (high - y_prev) // denominator)


def trail_fraction(low, y_prev, y_now):
    denominator = y_prev - y_now
    if denominator <= 0:
        return 0
    return min(15, 16 * (y_prev - low) // denominator)


# Rule slice
class RuleSlice:
    def __init__(self, number, cfg):
        self.number = number
        self.cfg = cfg
        if cfg.polarity:
            self.high = 255 - cfg.level_lo
            self.low = 255 - cfg.level_hi
        else:
            self.high = cfg.level_hi
            self.low = cfg.level_lo
        self.active = False
        self.y_prev = 0
        self.lead_time = None
        self.lead_lost = False
        self.peak_y = 0
        self.prev_lead = None
        self.lost_pending = False
        self.lost_pulses = 0

    def qualifies(self, width, peak, interval):
        cfg = self.cfg
        return (cfg.width_min <= width <= cfg.width_max
                and cfg.amp_min <= peak <= cfg.amp_max
                and cfg.interval_min <= interval <= cfg.interval_max)

    def run_word(self, clock, samples):
        """Return (sample, pulse) for each pulse that qualifies in this word."""
        leads = trails = 0
        ended = []
        for k, x in enumerate(samples):
            y = 255 - x if self.cfg.polarity else x
            was_active = self.active
            if y >= self.high:
                self.active = True
            elif y < self.low:
                self.active = False
            time_base = 16 * (16 * clock + k)

            # open a pulse
            if self.active and not was_active:
                leads += 1
                q = lead_fraction(self.high, self.y_prev, y)
                self.lead_time = time_base + q
                self.lead_lost = leads > 2
                self.peak_y = y

            # close the pulse
            elif was_active and not self.active:
                trails += 1
                q = trail_fraction(self.low, self.y_prev, y)
                pulse = self.close(time_base + q, trails > 2)
                if pulse is not None:
                    ended.append((k, pulse))

            if self.active:
                self.peak_y = max(self.peak_y, y)
            self.y_prev = y
        return ended

    def close(self, end_time, trail_lost):
        if self.lead_lost or trail_lost:
            self.lost_pending = True
            self.lost_pulses += 1
            return None
        flags = 0
        width = end_time - self.lead_time
        if width > SAT24:
            width = SAT24
            flags |= FLAG_WIDTH_SAT
        if self.prev_lead is None:
            interval = SAT24
            flags |= FLAG_NO_PREV
        else:
            interval = self.lead_time - self.prev_lead
            if interval > SAT24:
                interval = SAT24
                flags |= FLAG_INTERVAL_SAT
        self.prev_lead = self.lead_time
        peak = 255 - self.peak_y if self.cfg.polarity else self.peak_y
        if not self.qualifies(width, peak, interval):
            return None
        # Attach LOST to the next qualifying pulse. A later drop of that pulse
        # is the testbench's concern.
        if self.lost_pending:
            flags |= FLAG_LOST
            self.lost_pending = False
        return dict(end_time=end_time, width=width, peak=peak,
                    interval=interval, flags=flags)


# Stream
@dataclass
class StreamResult:
    records: list
    hits: list
    segments: list
    marker_ignored: bool
    lost: dict


def run_stream(config, words, t0=0):
    """Run the rule slices over the words; word n has clock count t0 + n."""
    slices = [RuleSlice(r, config.rule(r))
              for r in range(16) if config.enable >> r & 1]
    records = []
    hits = [0] * len(words)
    segments = [(0, 0)]
    segment = 0
    segment_index = 0
    last_opened = False
    marker_ignored = False

    for n, word in enumerate(words):
        if not word.valid:
            continue
        clock = t0 + n

        # take the segment marker
        if word.seg and not last_opened:
            segment = (segment + 1) & 0xFF
            segment_index += 1
            segments.append((segment, clock))
            last_opened = True
        else:
            if word.seg:
                marker_ignored = True
            last_opened = False

        for rule_slice in slices:
            for k, pulse in rule_slice.run_word(clock, word.samples):
                hits[n] |= 1 << rule_slice.number
                records.append(Record(rule=rule_slice.number,
                                      segment=segment, word=n, sample=k,
                                      clock=clock,
                                      segment_index=segment_index, **pulse))

    # Sort by end clock count, which is the word that holds the crossing
    records.sort(key=lambda rec: (rec.clock, rec.rule, rec.sample))
    lost = {rule_slice.number: rule_slice.lost_pulses for rule_slice in slices}
    return StreamResult(records, hits, segments, marker_ignored, lost)


# Record builder estimate
def builder_drops(records, words, phase, places=2):
    """Count drops with the builder taking one pulse every second cycle.

    The estimate is pessimistic: a pulse is dropped when its rule's places are
    full before the builder takes one in the same cycle.
    """
    arrivals = {}
    for rec in records:
        arrivals.setdefault(rec.word, []).append(rec)
    queues = {}
    drops = 0
    for cycle in range(words + 8 * places + 64):
        for rec in arrivals.get(cycle, []):
            queue = queues.setdefault(rec.rule, [])
            if len(queue) >= places:
                drops += 1
            else:
                queue.append((cycle, rec))
        if cycle % 2 == phase:
            heads = [(queue[0][1].clock, rule, queue[0][1].sample)
                     for rule, queue in queues.items()
                     if queue and queue[0][0] < cycle]
            if heads:
                queues[min(heads)[1]].pop(0)
    return drops


# Width float
def width_float(width, round_up):
    if width < 1024:
        return width
    exponent = width.bit_length() - 10
    mantissa = width >> exponent
    if round_up and width & ((1 << exponent) - 1):
        mantissa += 1
    if mantissa == 1024:
        exponent += 1
        mantissa = 512
    return exponent << 10 | mantissa


def width_value(encoded):
    return (encoded & 0x3FF) << (encoded >> 10)


# Summary tree
@dataclass
class Node:
    first: int = 0
    count: int = 0
    width_min: int = 0
    width_max: int = 0

    def add(self, seq, width):
        if self.count == 0:
            self.first = seq
            self.width_min = width
            self.width_max = width
        self.count = min(self.count + 1, COUNT_SAT)
        self.width_min = min(self.width_min, width)
        self.width_max = max(self.width_max, width)

    def word(self, epoch):
        if self.count == 0:
            return 0
        return (self.first & SEQ_MASK
                | self.count << 20
                | (epoch & 1) << 35
                | width_float(self.width_min, False) << 36
                | width_float(self.width_max, True) << 50)


@dataclass
class Index:
    arm_count: int
    shift: int
    levels: list
    full: bool

    def span(self, level, number):
        leaves = 8 ** level
        start = self.arm_count + (number * leaves << self.shift)
        return start, start + (leaves << self.shift)


def build_index(records, arm_count, shift):
    """records: (seq, packed record) in acceptance order"""
    levels = [[Node() for _ in range(LEAVES >> (3 * level))] for level in range(3)]
    full = False
    for seq, value in records:
        if full:
            break
        rec = unpack_record(value)
        clock = rec.end_clock()
        if clock < arm_count:
            continue
        leaf = (clock - arm_count) >> shift
        if leaf >= LEAVES:
            full = True
            break
        for level in range(3):
            levels[level][leaf >> (3 * level)].add(seq, rec.width)
    return Index(arm_count, shift, levels, full)


def node_words(records, arm_count, shift, epoch=1):
    index = build_index(records, arm_count, shift)
    return [[node.word(epoch) for node in level] for level in index.levels]


def on_chip(seq, accepted):
    age = (accepted - seq) & SEQ_MASK
    return 1 <= age <= ON_CHIP


@dataclass
class QueryResult:
    rows: list
    node_reads: int
    record_reads: int
    offchip: int


def run_query(records, arm_count, shift, start, end, zoom,
              accepted=None, epoch=1):
    """Expected rows of a QUERY; each row is a list of 32-bit words.

    records are (seq, packed record) in acceptance order, and accepted is the
    sequence number that the next record will get at the time of the query.
    """
    index = build_index(records, arm_count, shift)
    by_seq = {seq & SEQ_MASK: value for seq, value in records}
    if accepted is None:
        accepted = (records[-1][0] + 1) & SEQ_MASK if records else 0
    target = max(zoom - 1, 0)
    rows = []
    node_reads = record_reads = offchip_total = 0

    def overlaps(level, number):
        span_start, span_end = index.span(level, number)
        return (span_start << 8) < end and (span_end << 8) > start

    # walk down the tree
    candidates = [n for n in range(16) if overlaps(2, n)]
    for level in (2, 1, 0):
        node_reads += len(candidates)
        live = [n for n in candidates if index.levels[level][n].count]
        if level == target:
            break
        candidates = [c for n in live for c in range(8 * n, 8 * n + 8)
                      if overlaps(level - 1, c)]

    for number in live:
        node = index.levels[target][number]
        if zoom:
            word = node.word(epoch)
            rows.append([0xD2000000 | target << 16 | number,
                         word >> 32, word & 0xFFFFFFFF])
            continue

        # read the records of one leaf
        span_start, span_end = index.span(0, number)
        missing = 0
        for offset in range(node.count):
            seq = (node.first + offset) & SEQ_MASK
            record_reads += 1
            value = by_seq.get(seq)
            clock = None if value is None else unpack_record(value).end_clock()
            if (value is None or not on_chip(seq, accepted)
                    or not span_start <= clock < span_end):
                missing += 1
                continue
            end_time = value & TIME_MASK
            if start <= end_time < end:
                rows.append([0xE4000000 | seq,
                             value >> 96 & 0xFFFFFFFF, value >> 64 & 0xFFFFFFFF,
                             value >> 32 & 0xFFFFFFFF, value & 0xFFFFFFFF])
        if missing:
            offchip_total += missing
            rows.append([0x72000000 | number, node.first & SEQ_MASK,
                         (node.count & 0x7FFF) << 16 | min(missing, 0xFFFF)])
    return QueryResult(rows, node_reads, record_reads, offchip_total)


# Segment headers
def segment_headers(segments, records):
    """Expected header of every segment opened, newest first use of a number.

    segments: (number, trigger clock count) in opening order.
    records: (seq, packed record) in acceptance order.
    """
    per_segment = [[] for _ in segments]
    current = 0
    for seq, value in records:
        record = unpack_record(value)

        # place the record in the newest segment opened at or before its word, since
        # the 8-bit number repeats every 256 segments
        while current + 1 < len(segments) and segments[current + 1][1] <= record.end_clock():
            current += 1
        if segments[current][0] != record.segment:
            raise ValueError("record %d carries segment %d, opened segment is %d"
                             % (seq, record.segment, segments[current][0]))
        per_segment[current].append(seq)

    headers = {}
    next_seq = records[0][0] if records else 0
    for (number, trigger), seqs in zip(segments, per_segment):
        first = seqs[0] if seqs else next_seq
        count = min(len(seqs), SAT24)
        if seqs:
            next_seq = (seqs[-1] + 1) & SEQ_MASK
        headers[number] = (trigger & ((1 << 44) - 1)
                           | (first & SEQ_MASK) << 48
                           | count << 68)
    return headers


def header_rows(number, header):
    return [0xC3000000 | number, header >> 64 & 0xFFFFFFFF,
            header >> 32 & 0xFFFFFFFF, header & 0xFFFFFFFF]


# Case files
def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.startswith("//")]


def load_case(folder):
    config = parse_config(read_lines(f"{folder}/config.hex"))
    words = [parse_word(line) for line in read_lines(f"{folder}/samples.hex")]
    return config, words


def case_files(config, words):
    result = run_stream(config, words)
    return {
        "config.hex": format_config(config),
        "samples.hex": [format_word(word) for word in words],
        "records.hex": [format_record(rec.pack()) for rec in result.records],
        "hits.hex": ["%03x" % hit for hit in result.hits],
        "counts.hex": ["%08x" % len(words), "%08x" % len(result.records)],
    }, result


def read_records(path, first_seq):
    return [((first_seq + n) & SEQ_MASK, int(line, 16))
            for n, line in enumerate(read_lines(path))]


# Command line
def main(argv=None):
    parser = argparse.ArgumentParser(description="Sebastopol-PSI reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    case = commands.add_parser("case", help="check a case folder")
    case.add_argument("folder")

    query = commands.add_parser("query", help="print the rows of a QUERY")
    query.add_argument("--records", required=True,
                       help="accepted records, one per line in sequence order")
    query.add_argument("--first-seq", type=lambda v: int(v, 0), default=0)
    query.add_argument("--accepted", type=lambda v: int(v, 0))
    query.add_argument("--arm", type=lambda v: int(v, 0), required=True)
    query.add_argument("--shift", type=int, required=True)
    query.add_argument("--start", type=lambda v: int(v, 0), required=True)
    query.add_argument("--end", type=lambda v: int(v, 0), required=True)
    query.add_argument("--zoom", type=int, required=True)
    query.add_argument("--epoch", type=int, default=1)

    headers = commands.add_parser("headers", help="print the segment headers")
    headers.add_argument("--records", required=True)
    headers.add_argument("--first-seq", type=lambda v: int(v, 0), default=0)
    headers.add_argument("--samples", required=True)
    headers.add_argument("--t0", type=lambda v: int(v, 0), default=0,
                         help="clock count of word 0")

    args = parser.parse_args(argv)

    if args.command == "case":
        config, words = load_case(args.folder)
        files, result = case_files(config, words)
        status = 0
        for name in ("records.hex", "hits.hex", "counts.hex"):
            if read_lines(f"{args.folder}/{name}") != files[name]:
                print(f"MISMATCH {name}")
                status = 1
        print(f"{args.folder}: {len(words)} words, {len(result.records)} records")
        return status

    records = read_records(args.records, args.first_seq)
    if args.command == "query":
        result = run_query(records, args.arm, args.shift, args.start, args.end,
                           args.zoom, args.accepted, args.epoch)
        for row in result.rows:
            print(" ".join("%08x" % word for word in row))
        print("# node_reads %d record_reads %d offchip %d"
              % (result.node_reads, result.record_reads, result.offchip))
        return 0

    words = [parse_word(line) for line in read_lines(args.samples)]
    opened = run_stream(Config(), words, args.t0).segments
    for number, header in segment_headers(opened, records).items():
        print(" ".join("%08x" % word for word in header_rows(number, header)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
