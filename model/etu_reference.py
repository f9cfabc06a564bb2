#!/usr/bin/env python3

import argparse
import pathlib
import random
import sys

TIME_BITS = 40
TIME_MASK = (1 << TIME_BITS) - 1
PERIOD_MAX = (1 << 39) - 1
CLOCKS = 12
LINKS = 8
LOCAL = 8
FRAME_LIMIT = 60
NO_COMMIT = (1 << 64) - 1


class Clock:
    def __init__(self, enable=False, high=0, low=0, phase=0):
        self.enable = bool(enable)
        self.high = high
        self.low = low
        self.phase = phase & TIME_MASK

    def copy(self):
        return Clock(self.enable, self.high, self.low, self.phase)


def before(a, b):
    """True when time a comes before time b, by the sign of the 40-bit difference."""
    return ((a - b) & TIME_MASK) >> (TIME_BITS - 1) == 1


class MergeEngine:
    def __init__(self, clocks=CLOCKS):
        self.clocks = clocks
        self.enabled = [False] * clocks
        self.next_time = [0] * clocks
        self.level = [0] * clocks
        self.high = [0] * clocks
        self.low = [0] * clocks

    def start(self, table):
        self.enabled = [False] * self.clocks
        self.switch(table)

    def switch(self, table):
        # enabled clocks start low at their phase, kept clocks keep level and next edge
        for i, clock in enumerate(table):
            if clock.enable and not self.enabled[i]:
                self.next_time[i] = clock.phase
                self.level[i] = 0
            self.enabled[i] = clock.enable
            self.high[i] = clock.high
            self.low[i] = clock.low

    def next_record(self):
        time = None
        for i in range(self.clocks):
            if self.enabled[i] and (time is None or before(self.next_time[i], time)):
                time = self.next_time[i]
        if time is None:
            return None
        mask = 0
        for i in range(self.clocks):
            if self.enabled[i] and self.next_time[i] == time:
                mask |= 1 << i
                step = self.high[i] if self.level[i] == 0 else self.low[i]
                self.next_time[i] = (self.next_time[i] + step) & TIME_MASK
                self.level[i] ^= 1
        return (mask << TIME_BITS) | time


def records(table, count, commit_target=None, commit_table=None, clocks=CLOCKS):
    engine = MergeEngine(clocks)
    engine.start(table)
    out = []
    for index in range(count):
        if commit_target is not None and index == commit_target:
            engine.switch(commit_table)
        record = engine.next_record()
        if record is None:
            break
        out.append(record)
    return out


def record_time(record):
    return record & TIME_MASK


def record_mask(record):
    return record >> TIME_BITS


# step protocol

class ActiveSets:
    """A(s): the links (bits 0 to 7) and the local bit (bit 8) in force for step s."""

    def __init__(self, first):
        self.changes = [(0, first)]

    def change(self, target, enables):
        self.changes.append((target, enables))
        self.changes.sort(key=lambda item: item[0])

    def at(self, step):
        if step < 0:
            return 0
        current = 0
        for target, enables in self.changes:
            if target <= step:
                current = enables
        return current

    def active(self, link, step):
        return (self.at(step) >> link) & 1 == 1

    def carries(self, link, step):
        """A link carries token s when it is in A(s-1) or A(s)."""
        return self.active(link, step - 1) or self.active(link, step)


def egress_sequence(link, core_frames, active, steps):
    """What link sends: token s, then the cores' frames of step s for it (at most 60), then token s+1.

    core_frames[s][link] lists the lane flits that the cores sent for the link in step s.
    """
    out = []
    for step in range(steps + 1):
        if active.carries(link, step):
            out.append(("token", step))
        if step < steps and active.active(link, step):
            for data in core_frames.get(step, {}).get(link, [])[:FRAME_LIMIT]:
                out.append(("frame", step, data))
    return out


def lane_sequence(lane, partner_frames, active, steps):
    """What local output lane j delivers: per step, link 2j then link 2j+1, each in arrival order.

    partner_frames[s][link] lists the frames that arrived on the link between its tokens s and s+1.
    Frames of a step in which their link is not active, and those over 60, are discarded.
    """
    out = []
    for step in range(steps):
        for side in (0, 1):
            link = 2 * lane + side
            if not active.active(link, step):
                continue
            for data in partner_frames.get(step, {}).get(link, [])[:FRAME_LIMIT]:
                out.append((side, step % 4, data))
    return out


def tokens_needed(active, step):
    """Links whose token s-1 the release of step s waits for, and whether it waits for the local mark."""
    if step == 0:
        return [], False
    links = [link for link in range(LINKS) if active.carries(link, step - 1)]
    return links, active.active(LOCAL, step - 1)


def edge_needs(active, step):
    """Links whose token s must have arrived before the edge beat of s (their frames of s-1 are complete)."""
    if step == 0:
        return []
    return [link for link in range(LINKS) if active.active(link, step - 1)]


# vectors

def random_table(rng, enabled, high_range, low_range, phase_range):
    table = []
    for i in range(CLOCKS):
        table.append(Clock(i in enabled, rng.randint(*high_range), rng.randint(*low_range), rng.randint(*phase_range)))
    return table


def case_basic(rng):
    table = random_table(rng, set(range(CLOCKS)) - {3, 9, 14}, (5, 400), (5, 400), (1000, 3000))
    table[5] = table[4].copy()
    table[6] = table[4].copy()
    table[11].high = table[11].low = 250
    return table, 1000, None, None


def case_wrap(rng):
    base = (1 << TIME_BITS) - 1200
    table = random_table(rng, set(range(CLOCKS)), (3, 40), (3, 40), (base, base + 600))
    # two clocks one step apart just below the wrap, both at high and low times of 2
    table[0] = Clock(True, 2, 2, (1 << TIME_BITS) - 2)
    table[1] = Clock(True, 2, 2, (1 << TIME_BITS) - 1)
    return table, 700, None, None


def case_commit(rng):
    target = 530
    first = random_table(rng, set(range(8)), (20, 200), (20, 200), (100, 500))
    engine = MergeEngine()
    engine.start(first)
    for _ in range(target):
        engine.next_record()
    now = max(engine.next_time[i] for i in range(CLOCKS) if engine.enabled[i])
    second = [clock.copy() for clock in first]
    second[2].enable = False
    second[5].enable = False
    for i in (0, 1, 3):
        second[i].high = rng.randint(20, 200)
        second[i].low = rng.randint(20, 200)
    second[4].phase = (second[4].phase + 77) & TIME_MASK
    for i in (8, 9, 10):
        second[i] = Clock(True, rng.randint(20, 200), rng.randint(20, 200), now + rng.randint(50, 300))
    # a new clock whose first edge meets a kept clock's next edge
    second[8].phase = engine.next_time[6]
    return first, 900, target, second


def case_ties(rng):
    table = []
    for group in range(CLOCKS // 4):
        high, low, phase = rng.randint(10, 90), rng.randint(10, 90), rng.randint(0, 100)
        table += [Clock(True, high, low, phase) for _ in range(4)]
    table[3] = Clock(True, PERIOD_MAX, 1, 5)
    table[7] = Clock(True, 1, PERIOD_MAX, 6)
    table[8] = Clock(True, 1, 2, 200)
    table[CLOCKS - 1] = Clock(True, PERIOD_MAX, PERIOD_MAX, 0)
    return table, 700, None, None


def case_carry(rng):
    base = (1 << 32) - 2000
    table = random_table(rng, set(range(8)), (30, 90), (30, 90), (base, base + 200))
    return table, 400, None, None


CASES = {
    "records_basic": (case_basic, 11),
    "records_wrap": (case_wrap, 12),
    "records_commit": (case_commit, 13),
    "records_ties": (case_ties, 14),
    "records_carry": (case_carry, 15),
}


def table_words(table):
    words = []
    for clock in table:
        words += [(int(clock.enable) << 63) | clock.phase, clock.high, clock.low]
    return words


def write_case(folder, name):
    builder, seed = CASES[name]
    first, count, target, second = builder(random.Random(seed))
    out = records(first, count, target, second)
    if len(out) != count:
        raise SystemExit(f"{name}: only {len(out)} records")
    words = [count, NO_COMMIT if target is None else target]
    words += table_words(first)
    words += table_words(second if second else [Clock() for _ in range(CLOCKS)])
    words += out
    lines = [f"// generated by model/etu_reference.py: python3 model/etu_reference.py vectors {folder}",
             f"// records, commit target, table A and table B (phase with enable in bit 63, high, low per clock), records"]
    lines += [f"{word:016x}" for word in words]
    path = pathlib.Path(folder) / f"{name}.hex"
    path.write_text("\n".join(lines) + "\n")
    return path


def read_case(path):
    words = [int(line, 16) for line in pathlib.Path(path).read_text().split("\n") if line and not line.startswith("//")]
    count, target = words[0], words[1]

    def table(offset):
        clocks = []
        for i in range(CLOCKS):
            phase, high, low = words[offset + 3 * i: offset + 3 * i + 3]
            clocks.append(Clock(phase >> 63, high, low, phase & TIME_MASK))
        return clocks

    first, second = table(2), table(2 + 3 * CLOCKS)
    return first, count, None if target == NO_COMMIT else target, second, words[2 + 6 * CLOCKS:]


# self-check of the order rules on a small enable change

def check():
    failures = []
    active = ActiveSets(0b1_0000_0011)
    active.change(3, 0b1_0000_0110)
    if not (active.carries(0, 3) and not active.carries(0, 4)):
        failures.append("a link disabled at 3 carries token 3 and no later one")
    if not (active.carries(2, 3) and not active.carries(2, 2)):
        failures.append("a link enabled at 3 carries token 3 first")
    frames = {step: {link: [f"c{step}.{link}.{i}" for i in range(2)] for link in range(3)} for step in range(5)}
    sequence = egress_sequence(0, frames, active, 5)
    if [item[0] for item in sequence] != ["token", "frame", "frame"] * 3 + ["token"]:
        failures.append(f"egress of link 0: {sequence}")
    sequence = egress_sequence(2, frames, active, 5)
    if sequence[0] != ("token", 3) or sequence[-1] != ("token", 5):
        failures.append(f"egress of link 2: {sequence}")
    partner = {step: {0: ["a"] * 61, 1: ["b"]} for step in range(3)}
    lane = lane_sequence(0, partner, active, 3)
    if len(lane) != 3 * 61 or lane[60] != (1, 0, "b") or lane[61][1] != 1:
        failures.append("lane 0 keeps link order and the limit of 60")
    if tokens_needed(active, 4) != ([0, 1, 2], True) or edge_needs(active, 4) != [1, 2]:
        failures.append(f"release and edge conditions of step 4: {tokens_needed(active, 4)} {edge_needs(active, 4)}")
    # R8: an unsigned minimum would pick the wrapped time
    engine = MergeEngine(2)
    engine.start([Clock(True, 2, 2, TIME_MASK - 1), Clock(True, 2, 2, TIME_MASK)])
    times = [record_time(engine.next_record()) for _ in range(4)]
    if times != [TIME_MASK - 1, TIME_MASK, 0, 1]:
        failures.append(f"records across the wrap: {times}")
    for name in CASES:
        path = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / f"{name}.hex"
        if path.exists():
            first, count, target, second, stored = read_case(path)
            if records(first, count, target, second) != stored:
                failures.append(f"{path.name} no longer matches the model")
    for failure in failures:
        print(f"error: {failure}")
    print(f"{7 + len(CASES) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors")
    vectors.add_argument("folder")
    commands.add_parser("check")
    show = commands.add_parser("show")
    show.add_argument("case")
    show.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    if args.command == "vectors":
        pathlib.Path(args.folder).mkdir(parents=True, exist_ok=True)
        for name in CASES:
            print(write_case(args.folder, name))
        return 0
    if args.command == "check":
        return check()
    first, count, target, second, stored = read_case(args.case)
    for index, record in enumerate(stored[:args.count]):
        print(f"{index:6d} time {record_time(record):010x} mask {record_mask(record):04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
