#!/usr/bin/env python3
"""Cell count of a synthesized netlist by unit, registers apart."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_modules(path):
    modules = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def count(modules, module, macros, totals, memo):
    if module in memo:
        totals.update(memo[module])
        return
    own = Counter()
    for master, _ in modules[module]:
        if master in modules:
            count(modules, master, macros, own, memo)
        elif master in macros:
            own["macro " + master] += 1
        elif REGISTER.match(master):
            own["registers"] += 1
        else:
            own["other"] += 1
    memo[module] = own
    totals.update(own)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master counted as a macro, not a cell")
    parser.add_argument("--expect", type=int, help="total cells that the netlist must hold")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: module {args.top} not in {args.netlist}")
    macros = set(args.macro)
    units = {}
    memo = {}
    for master, name in modules[args.top]:
        unit = name if master in modules else "(glue logic of the level)"
        units.setdefault(unit, Counter())
        if master in modules:
            count(modules, master, macros, units[unit], memo)
        elif master in macros:
            units[unit]["macro " + master] += 1
        elif REGISTER.match(master):
            units[unit]["registers"] += 1
        else:
            units[unit]["other"] += 1

    total = Counter()
    print("unit\tregisters\tother cells\tcells")
    for unit in sorted(units, key=lambda name: -(units[name]["registers"] + units[name]["other"])):
        cells = units[unit]["registers"] + units[unit]["other"]
        if cells == 0:
            continue
        print(f"{unit}\t{units[unit]['registers']}\t{units[unit]['other']}\t{cells}")
        total.update(units[unit])
    cells = total["registers"] + total["other"]
    print(f"total\t{total['registers']}\t{total['other']}\t{cells}")
    for key in sorted(key for key in total if key.startswith("macro ")):
        print(f"{key}\t\t\t{total[key]}")
    if cells == 0:
        sys.exit("error: no cells counted")
    if args.expect is not None and cells != args.expect:
        sys.exit(f"error: {cells} cells counted, {args.expect} expected")


if __name__ == "__main__":
    main()
