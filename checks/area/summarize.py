#!/usr/bin/env python3
import argparse
import csv
import re
import sys

BANNER = [
    re.compile(r"^OpenROAD \S+ ?$"),
    re.compile(r"^Features included \(\+\) or not \(-\): .*$"),
    re.compile(r"^This program is licensed under the BSD-3 license\. See the LICENSE file for details\.$"),
    re.compile(r"^Components of this program may be licensed under more restrictive licenses which must be honored\.$"),
]
LEVEL = re.compile(
    r"^check level (srq_pf|srq_top) cell_area (\d+\.\d) ram_area (\d+\.\d) cells (\d+) slvt (\d+) rams (\d+)"
    r" partitions (\d+) fillers (\d+) taps (\d+) other_macros (\d+)$")
CORE = re.compile(r"^check core srq_top area (\d+\.\d)$")
END = re.compile(r"^check end$")
RAMS = {"srq_pf": 12, "srq_top": 1}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--band", type=float, default=4.0)
    parser.add_argument("--slvt-limit", type=float, default=35.0)
    args = parser.parse_args()

    problems = []
    levels = {}
    core = None
    ends = 0
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        lines = []
        problems.append(f"no log: {error}")
    for number, line in enumerate(lines, 1):
        if any(pattern.match(line) for pattern in BANNER):
            continue
        match = LEVEL.match(line)
        if match:
            level, *values = match.groups()
            names = ["cell_area", "ram_area", "cells", "slvt", "rams", "partitions", "fillers", "taps", "other_macros"]
            levels[level] = {name: float(value) for name, value in zip(names, values)}
            continue
        match = CORE.match(line)
        if match:
            core = float(match.group(1))
            continue
        if END.match(line):
            ends += 1
            continue
        problems.append(f"unparsed line {number}: {line.strip()[:160]}")
    if ends != 1:
        problems.append("the session did not reach its end")
    if sorted(levels) != ["srq_pf", "srq_top"] or core is None:
        return report(["no figures"], problems + ["figures of a level or the core are missing"])

    for level, figures in levels.items():
        if figures["rams"] != RAMS[level]:
            problems.append(f"{level} holds {figures['rams']:.0f} rams, {RAMS[level]} expected")
        if figures["other_macros"]:
            problems.append(f"{level} holds {figures['other_macros']:.0f} unknown macros")
    if levels["srq_top"]["partitions"] != 1:
        problems.append(f"srq_top holds {levels['srq_top']['partitions']:.0f} partitions, 1 expected")

    cell_area = sum(figures["cell_area"] for figures in levels.values())
    ram_area = sum(figures["ram_area"] for figures in levels.values())
    utilization = 100.0 * (cell_area + ram_area) / core
    if abs(utilization - args.target) > args.band:
        problems.append(f"flat utilization {utilization:.1f}% outside {args.target:g}% +- {args.band:g}")
    cells = sum(figures["cells"] for figures in levels.values())
    slvt = sum(figures["slvt"] for figures in levels.values())
    share = 100.0 * slvt / cells if cells else 100.0
    if share > args.slvt_limit:
        problems.append(f"SLVT share {share:.1f}% over {args.slvt_limit:g}%")

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "value", "unit"])
        for level, figures in sorted(levels.items()):
            writer.writerow([f"{level}_cell_area", f"{figures['cell_area']:.1f}", "um2"])
            writer.writerow([f"{level}_ram_area", f"{figures['ram_area']:.1f}", "um2"])
            writer.writerow([f"{level}_cells", f"{figures['cells']:.0f}", "cells"])
            writer.writerow([f"{level}_slvt_cells", f"{figures['slvt']:.0f}", "cells"])
        writer.writerow(["core_area", f"{core:.1f}", "um2"])
        writer.writerow(["flat_utilization", f"{utilization:.2f}", "%"])
        writer.writerow(["slvt_share", f"{share:.2f}", "%"])

    return report([
        f"flat utilization {utilization:.1f}% (cells {cell_area:.1f} um2, rams {ram_area:.1f} um2, "
        f"core {core:.1f} um2, target {args.target:g}% +- {args.band:g})",
        f"SLVT {share:.1f}% of {cells:.0f} cells ({args.slvt_limit:g}% at most)"], problems)


def report(figures, problems):
    verdict = "FAIL" if problems else "PASS"
    print(f"check-area: {verdict}, " + ", ".join(figures))
    for problem in problems:
        print(f"  {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
