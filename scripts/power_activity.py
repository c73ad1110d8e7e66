#!/usr/bin/env python3
"""Switching activity of the nets of chosen scopes, counted from a VCD dump."""
import argparse
import os
import re
import sys

SCALE_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
WINDOW = re.compile(r"^sustained: \d+ records from cycle (\d+) to (\d+) \(first to last hop-1 edge record\)$")
RANGE = re.compile(r"^\[(-?\d+)(?::(-?\d+))?\]$")


class DumpError(Exception):
    pass


def bit_names(name, width, reference):
    if reference is None:
        if width == 1:
            return [name]
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
    match = RANGE.match(reference)
    if not match:
        raise DumpError(f"range {reference} of {name} not understood")
    left = int(match.group(1))
    right = int(match.group(2)) if match.group(2) is not None else left
    step = -1 if left >= right else 1
    indices = list(range(left, right + step, step))
    if len(indices) != width:
        raise DumpError(f"{name} {reference} declares width {width}")
    return [f"{name}[{index}]" for index in indices]


class Counter:
    """Per bit: the last level, the time it was reached, transitions and time spent high."""

    def __init__(self, slots, begin_ps, end_ps):
        self.begin = begin_ps
        self.end = end_ps
        self.level = [None] * slots
        self.since = [0] * slots
        self.toggles = [0] * slots
        self.high = [0] * slots
        self.late_unknown = 0

    def clip(self, time):
        return min(max(time, self.begin), self.end)

    def settle(self, pending, time):
        level, since, toggles, high = self.level, self.since, self.toggles, self.high
        for slot, value in pending.items():
            old = level[slot]
            if value == old:
                continue
            if old == "1":
                high[slot] += self.clip(time) - self.clip(since[slot])
            if value in "01":
                if old is not None and self.begin < time <= self.end:
                    toggles[slot] += 1
                if value == "1":
                    since[slot] = time
                level[slot] = value
            else:
                if time > 0:
                    self.late_unknown += 1
                level[slot] = None

    def close(self, time):
        for slot, level in enumerate(self.level):
            if level == "1":
                self.high[slot] += self.clip(time) - self.clip(self.since[slot])
                self.since[slot] = time


def read_window(path, period_ns):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = WINDOW.match(line.strip())
            if match:
                first, last = int(match.group(1)), int(match.group(2))
                if last <= first:
                    raise DumpError(f"{path}: empty window, cycles {first} to {last}")
                return first * period_ns, last * period_ns
    raise DumpError(f"{path}: no line that gives the first and last hop-1 edge record")


def read_dump(path, scopes, windows):
    """Counts every bit of the scopes' own signals once for each window (begin and end in ns)."""
    counters = None
    scalar = {}
    vector = {}
    names = {scope: [] for scope in scopes}
    stack = []
    pending = {}
    scale = None
    time = 0
    last_time = None
    definitions = True
    slots = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if definitions:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "$timescale":
                    text = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
                    match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text.strip())
                    if not match:
                        raise DumpError(f"{path}:{number}: time scale {text!r} not understood")
                    scale = int(match.group(1)) * SCALE_PS[match.group(2)]
                elif head == "$scope":
                    if len(words) < 3:
                        raise DumpError(f"{path}:{number}: {line.strip()}")
                    stack.append(words[2])
                elif head == "$upscope":
                    if not stack:
                        raise DumpError(f"{path}:{number}: $upscope outside any scope")
                    stack.pop()
                elif head == "$var":
                    if words[-1] != "$end" or len(words) not in (6, 7):
                        raise DumpError(f"{path}:{number}: {line.strip()}")
                    scope = ".".join(stack)
                    if scope not in names:
                        continue
                    width, code, name = int(words[2]), words[3], words[4]
                    reference = words[5] if len(words) == 7 else None
                    if reference is None and "[" in name:
                        name, reference = name[:name.index("[")], name[name.index("["):]
                    bits = []
                    for bit in bit_names(name, width, reference):
                        names[scope].append((bit, slots))
                        bits.append(slots)
                        slots += 1
                    if width == 1:
                        scalar.setdefault(code, []).append(bits[0])
                    else:
                        vector.setdefault(code, []).append(bits)
                elif head == "$enddefinitions":
                    definitions = False
                    if scale is None:
                        raise DumpError(f"{path}: no time scale")
                    missing = [scope for scope, found in names.items() if not found]
                    if missing:
                        raise DumpError(f"{path}: no signals in scope {', '.join(missing)}")
                    counters = [Counter(slots, begin * 1e3, end * 1e3) for begin, end in windows]
                elif head in ("$date", "$version", "$comment"):
                    while "$end" not in words:
                        words = next(handle).split()
                elif head != "$end":
                    raise DumpError(f"{path}:{number}: {line.strip()[:80]}")
                continue

            first = line[0]
            if first in "01xzXZ":
                bits = scalar.get(line[1:].rstrip("\n"))
                if bits:
                    for slot in bits:
                        pending[slot] = first.lower()
            elif first == "#":
                # only the value that a signal settles at in a time step counts
                for counter in counters:
                    counter.settle(pending, time)
                pending.clear()
                time = int(line[1:]) * scale
                if last_time is not None and time < last_time:
                    raise DumpError(f"{path}:{number}: time goes back")
                last_time = time
            elif first in "bB":
                parts = line[1:].split()
                if len(parts) != 2:
                    raise DumpError(f"{path}:{number}: {line.strip()[:80]}")
                value, code = parts
                groups = vector.get(code)
                if groups:
                    for bits in groups:
                        width = len(bits)
                        if len(value) < width:
                            fill = value[0] if value[0] in "xzXZ" else "0"
                            value = fill * (width - len(value)) + value
                        elif len(value) > width:
                            raise DumpError(f"{path}:{number}: {len(value)} bits for a {width}-bit signal")
                        for slot, bit in zip(bits, value.lower()):
                            pending[slot] = bit
            elif first == "$":
                if line.split()[0] not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                    raise DumpError(f"{path}:{number}: {line.strip()[:80]}")
            elif first in "rR":
                raise DumpError(f"{path}:{number}: real values are not expected")
            elif line.strip():
                raise DumpError(f"{path}:{number}: {line.strip()[:80]}")
    if definitions:
        raise DumpError(f"{path}: ends inside its definitions")
    if last_time is None:
        raise DumpError(f"{path}: no time step")
    for counter in counters:
        counter.settle(pending, time)
        counter.close(last_time)
    return counters, names, last_time / 1e3


def write_tables(directory, scopes, names, counter, begin_ns, end_ns):
    span_ps = (end_ns - begin_ns) * 1e3
    os.makedirs(directory, exist_ok=True)
    rows = []
    for scope, label in scopes.items():
        toggles = 0
        table = os.path.join(directory, f"{label}.tsv")
        with open(table + ".part", "w") as handle:
            handle.write("net\tdensity_per_ns\tduty\n")
            for bit, slot in names[scope]:
                toggles += counter.toggles[slot]
                density = counter.toggles[slot] / span_ps * 1e3
                duty = counter.high[slot] / span_ps
                handle.write(f"{bit}\t{density:.6g}\t{duty:.6g}\n")
        os.replace(table + ".part", table)
        rows.append((scope, label, len(names[scope]), toggles))
        print(f"{directory}: {scope}, {len(names[scope])} nets, {toggles} transitions "
              f"from {begin_ns:.3f} to {end_ns:.3f} ns")
    with open(os.path.join(directory, "activity.tsv"), "w") as handle:
        handle.write("scope\tlabel\tnets\ttransitions\tbegin_ns\tend_ns\n")
        for scope, label, nets, toggles in rows:
            handle.write(f"{scope}\t{label}\t{nets}\t{toggles}\t{begin_ns:.3f}\t{end_ns:.3f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", action="append", required=True, metavar="SCOPE=LABEL",
                        help="dump scope, dotted from the bench, and the name of its table")
    parser.add_argument("--out", required=True, help="folder for the tables over the whole run")
    parser.add_argument("--window-log", help="simulation log that gives the first and last hop-1 edge record")
    parser.add_argument("--window-out", help="folder for the tables over that window")
    parser.add_argument("--period-ns", type=float, default=1.25)
    args = parser.parse_args()

    try:
        scopes = dict(item.split("=", 1) for item in args.scope)
    except ValueError:
        print(f"power activity: FAIL, --scope takes SCOPE=LABEL: {args.scope}")
        return 1
    if bool(args.window_log) != bool(args.window_out):
        print("power activity: FAIL, --window-log and --window-out go together")
        return 1
    try:
        windows = [(0.0, float("inf"))]
        if args.window_log:
            windows.append(read_window(args.window_log, args.period_ns))
        counters, names, last_ns = read_dump(args.vcd, list(scopes), windows)
    except (DumpError, OSError, ValueError) as error:
        print(f"power activity: FAIL, {error}")
        return 1

    # Unknown values after time 0 mean that the simulation did not start from known states, and
    # the counts would miss the transitions through them.
    if counters[0].late_unknown:
        print(f"power activity: FAIL, {counters[0].late_unknown} changes to x or z after time 0 in {args.vcd}")
        return 1
    folders = [args.out] + ([args.window_out] if args.window_out else [])
    for folder, counter, (begin_ns, end_ns) in zip(folders, counters, windows):
        end_ns = min(end_ns, last_ns)
        if end_ns <= begin_ns:
            print(f"power activity: FAIL, window {begin_ns} to {end_ns} ns lies outside the dump")
            return 1
        write_tables(folder, scopes, names, counter, begin_ns, end_ns)
    return 0


if __name__ == "__main__":
    sys.exit(main())
