#!/usr/bin/env python3
"""Power per level and run from the power sessions, with sign-off's peak figures beside them."""
import argparse
import csv
import json
import os
import re
import sys
import tomllib

VOLTS = 0.7
RUNS = ("peak", "sustained", "sustained_window")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
NUMBER = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
GROUP_LINE = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(-?[\d.]+|-?nan)%$")
SHARE_LINE = re.compile(r"^\s*([\d.]+%\s+){2}[\d.]+%$")
HEADER_LINES = (re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
                re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$"),
                re.compile(r"^-+$"))


class SummaryError(Exception):
    pass


def read_tsv(path, columns):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != list(columns):
        raise SummaryError(f"{path}: header is not {', '.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise SummaryError(f"{path}:{number}: {len(row)} fields, {len(columns)} expected")
    return [dict(zip(columns, row)) for row in rows[1:]]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SummaryError(f"{where}: {text!r} is not a number")


def read_report(path):
    """Groups of report_power in mW: internal, switching, leakage, total."""
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    groups = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or SHARE_LINE.match(text) or any(pattern.match(text) for pattern in HEADER_LINES):
                continue
            match = GROUP_LINE.match(text)
            if not match or match.group(1) not in GROUPS + ("Total",):
                raise SummaryError(f"{path}:{line_number}: unparsed line: {text}")
            if match.group(1) in groups:
                raise SummaryError(f"{path}:{line_number}: {match.group(1)} twice")
            groups[match.group(1)] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
    missing = [name for name in GROUPS + ("Total",) if name not in groups]
    if missing:
        raise SummaryError(f"{path}: no line for {', '.join(missing)}")
    for column in range(4):
        added = sum(groups[name][column] for name in GROUPS)
        if abs(added - groups["Total"][column]) > 1e-3 + 1e-4 * abs(added):
            raise SummaryError(f"{path}: groups add up to {added:.6f} mW, total is {groups['Total'][column]:.6f} mW")
    for name, values in groups.items():
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-3 + 1e-4 * abs(total):
            raise SummaryError(f"{path}: {name} parts do not add up to its total")
    return groups


def read_limits(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise SummaryError(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise SummaryError(f"{path}: no [power] macro_mw")
    return {master: number(str(value), f"{path} macro_mw.{master}") for master, value in macro_mw.items()}


def read_signoff(path):
    if not os.path.isfile(path):
        raise SummaryError(f"missing {path}")
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (json.JSONDecodeError, KeyError) as error:
            raise SummaryError(f"{path}: no figures ({error})")
    names = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw", "power_mw")
    try:
        return {name: float(figures[name]) for name in names}
    except (KeyError, TypeError, ValueError) as error:
        raise SummaryError(f"{path}: figure {error} missing or not a number")


def session(folder, labels):
    listed = read_tsv(os.path.join(folder, "labels.tsv"), ("label", "table"))
    found = [row["label"] for row in listed]
    if sorted(found) != sorted(labels):
        raise SummaryError(f"{folder}/labels.tsv lists {len(found)} labels, {len(labels)} expected")
    results = {}
    for label in labels:
        annotation = read_tsv(os.path.join(folder, f"{label}.annotation.tsv"),
                              ("nets", "nets_annotated", "pins", "pins_annotated"))
        if len(annotation) != 1:
            raise SummaryError(f"{folder}/{label}.annotation.tsv: one row expected")
        where = f"{folder}/{label}.annotation.tsv"
        pins = number(annotation[0]["pins"], where)
        if pins == 0 or number(annotation[0]["pins_annotated"], where) != pins:
            raise SummaryError(f"{label}: {annotation[0]['pins_annotated']} of {pins} pins annotated")
        memories = read_tsv(os.path.join(folder, f"{label}.memories.tsv"), ("instance", "master", "enable_duty"))
        for row in memories:
            row["enable_duty"] = number(row["enable_duty"], f"{folder}/{label}.memories.tsv")
        results[label] = (read_report(os.path.join(folder, f"{label}.report.txt")), memories)
    return results


def part(internal, switching, leakage, macro):
    return {"internal": internal, "switching": switching, "leakage": leakage, "macro": macro,
            "total": internal + switching + leakage + macro}


def added(parts):
    return {key: sum(item[key] for item in parts) for key in parts[0]}


def scaled(item, factor):
    return {key: value * factor for key, value in item.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-power", required=True, help="folder of the slice's power session")
    parser.add_argument("--top-power", required=True, help="folder of the top's power session")
    parser.add_argument("--slices", type=int, required=True, help="slice instances in the top")
    parser.add_argument("--limits", required=True, help="the slice's sign-off limits, for the memories' power")
    parser.add_argument("--signoff", required=True, help="folder of both levels' sign-off runs")
    parser.add_argument("--margin-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--details", required=True, help="table of every slice instance")
    args = parser.parse_args()

    slices = [f"u_slice_{index}" for index in range(args.slices)]
    try:
        macro_mw = read_limits(args.limits)
        signoff_slice = read_signoff(os.path.join(args.signoff, "gsu_slice", "report.json"))
        signoff_top = read_signoff(os.path.join(args.signoff, "gsu_top", "report.json"))
        slice_results = session(args.slice_power,
                                [f"{run}.{name}" for run in RUNS for name in slices])
        top_results = session(args.top_power, [f"{run}.logic" for run in RUNS])
    except (SummaryError, OSError) as error:
        print(f"power summary: FAIL, {error}")
        return 1

    problems = []
    rows = []
    details = []

    # Sign-off counts the memories at their Liberty power plus macro_mw each, accessed every cycle,
    # and the whole block as the top's logic plus eight times the slice's own run.
    adder = signoff_slice["power_mw"] - sum(signoff_slice[name] for name in
                                            ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    reference_slice = part(signoff_slice["internal_power_mw"], signoff_slice["switching_power_mw"],
                           signoff_slice["leakage_power_mw"], adder)
    reference_logic = part(signoff_top["internal_power_mw"], signoff_top["switching_power_mw"],
                           signoff_top["leakage_power_mw"], 0.0)
    reference_block = added([reference_logic, scaled(reference_slice, args.slices)])
    if abs(reference_block["total"] - signoff_top["power_mw"]) > 0.01:
        problems.append(f"sign-off's top total {signoff_top['power_mw']:.2f} mW is not its logic plus "
                        f"{args.slices} slices ({reference_block['total']:.2f} mW)")
    rows += [("gsu_slice u_slice_0", "peak_signoff", reference_slice),
             ("gsu_top logic", "peak_signoff", reference_logic),
             ("gsu_top block", "peak_signoff", reference_block)]

    for run in RUNS:
        per_slice = {}
        by_access = {}
        for name in slices:
            groups, memories = slice_results[f"{run}.{name}"]
            unknown = sorted({row["master"] for row in memories} - set(macro_mw))
            if unknown or not memories:
                problems.append(f"{run}.{name}: no SRAMs found, or no macro_mw for {', '.join(unknown)}")
                continue
            internal, switching, leakage, _ = groups["Total"]
            full = sum(macro_mw[row["master"]] for row in memories)
            if abs(full - adder) > 0.01:
                problems.append(f"{run}.{name}: SRAMs add {full:.2f} mW by the limits, sign-off added {adder:.2f} mW")
            accessed = sum(macro_mw[row["master"]] * row["enable_duty"] for row in memories)
            per_slice[name] = part(internal, switching, leakage, full)
            by_access[name] = part(internal, switching, leakage, accessed)
            share = sum(row["enable_duty"] for row in memories) / len(memories) if memories else 0.0
            details.append((run, name, per_slice[name], accessed, share, len(memories)))
        if len(per_slice) != len(slices):
            continue

        # the slice instances are the top's macros, and their power comes from the slice level
        internal, switching, leakage, _ = top_results[f"{run}.logic"][0]["Total"]
        macro_group = top_results[f"{run}.logic"][0]["Macro"]
        logic = part(internal - macro_group[0], switching - macro_group[1], leakage - macro_group[2], 0.0)
        mean = scaled(added(list(per_slice.values())), 1 / len(slices))
        mean_access = scaled(added(list(by_access.values())), 1 / len(slices))
        rows += [("gsu_slice u_slice_0", run, per_slice["u_slice_0"]),
                 ("gsu_slice mean", run, mean),
                 ("gsu_top logic", run, logic),
                 ("gsu_top block", run, added([logic] + list(per_slice.values()))),
                 ("gsu_slice u_slice_0", f"{run}_sram_by_access", by_access["u_slice_0"]),
                 ("gsu_slice mean", f"{run}_sram_by_access", mean_access),
                 ("gsu_top block", f"{run}_sram_by_access", added([logic] + list(by_access.values())))]

    # Calibration on the peak run against sign-off's own figures. The block is not judged, because
    # sign-off takes eight times slice 0 where this estimate adds up all eight slices.
    estimate = {(level, run): item for level, run, item in rows}
    calibration = []
    if ("gsu_slice u_slice_0", "peak") in estimate:
        for level in ("gsu_slice u_slice_0", "gsu_top logic", "gsu_top block"):
            mine = estimate[(level, "peak")]["total"]
            theirs = estimate[(level, "peak_signoff")]["total"]
            deviation = 100 * (mine - theirs) / theirs
            judged = level != "gsu_top block"
            calibration.append(f"{level}: peak {mine:.2f} mW against sign-off {theirs:.2f} mW ({deviation:+.2f}%"
                               f"{', margin %g%%' % args.margin_pct if judged else ', not judged'})")
            if judged and abs(deviation) > args.margin_pct:
                problems.append(f"{level} at the peak run is {deviation:+.2f}% off sign-off, "
                                f"more than {args.margin_pct}%")

    order = ["peak_signoff"] + [f"{run}{suffix}" for run in RUNS for suffix in ("", "_sram_by_access")]
    levels = ["gsu_slice u_slice_0", "gsu_slice mean", "gsu_top logic", "gsu_top block"]
    rows.sort(key=lambda row: (order.index(row[1]), levels.index(row[0])))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".part", "w") as handle:
        handle.write("level\trun\tinternal_mw\tswitching_mw\tleakage_mw\tmacro_mw\ttotal_mw\tcurrent_ma\n")
        for level, run, item in rows:
            values = [item[key] for key in ("internal", "switching", "leakage", "macro", "total")]
            handle.write("\t".join([level, run] + [f"{value:.2f}" for value in values]
                                   + [f"{item['total'] / VOLTS:.1f}"]) + "\n")
    with open(args.details, "w") as handle:
        handle.write("run\tinstance\tinternal_mw\tswitching_mw\tleakage_mw\tmacro_mw\tmacro_by_access_mw\t"
                     "total_mw\tmemory_enable_share\tmemories\n")
        for run, name, item, accessed, share, count in details:
            values = [item[key] for key in ("internal", "switching", "leakage", "macro")] + [accessed, item["total"]]
            handle.write("\t".join([run, name] + [f"{value:.3f}" for value in values] + [f"{share:.4f}", str(count)])
                         + "\n")

    with open(args.out + ".part") as handle:
        for line in handle:
            print(line.rstrip("\n").replace("\t", "  "))
    for line in calibration:
        print(f"calibration {line}")
    if problems:
        for problem in problems:
            print(f"error: {problem}")
        print(f"power summary: FAIL, {len(problems)} problems; table left in {args.out}.part")
        return 1
    os.replace(args.out + ".part", args.out)
    print(f"power summary: pass, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
