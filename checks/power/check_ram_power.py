#!/usr/bin/env python3
import csv
import json
import sys
import tomllib
from pathlib import Path

# power that each ram must count, in mW, and how many each level holds
RAM_MW = {"fakeram_256x128": 1.5, "fakeram7_256x32": 0.5, "fakeram7_128x64": 0.5}
RAM_COUNT = {
    "srq_pf": {"fakeram_256x128": 8, "fakeram7_256x32": 4},
    "srq_top": {"fakeram7_128x64": 1},
}
TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_config(path, seen=()):
    """The configuration with its includes merged, as the sign-off reads it."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    if path.resolve() in seen:
        raise Failure(f"{path}: included twice")
    try:
        config = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    includes = config.pop("include", [])
    for other in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(Path(other), (*seen, path.resolve())))
    return config


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] += value
        else:
            into.setdefault(key, value)


def check(folder, config_path):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"{report_path}: missing")
    report = json.loads(report_path.read_text())
    level = report.get("name")
    if level not in RAM_COUNT:
        raise Failure(f"{report_path}: level {level!r} has no ram count here")
    try:
        macro_total = report["checks"]["power"]["figures"]["macro_power_mw"]["value"]
    except (KeyError, TypeError):
        raise Failure(f"{report_path}: no macro_power_mw from a power check")
    config = read_config(config_path)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    macros = {entry["name"] for entry in config.get("macro", [])}

    table = folder / "power" / "instances.tsv"
    if not table.is_file():
        raise Failure(f"{table}: missing")
    rams, errors, blocks = {}, [], {}
    with open(table, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        needed = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != needed:
            raise Failure(f"{table}: header {header}, expected {needed}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(needed):
                raise Failure(f"{table}:{number}: {len(row)} fields, expected {len(needed)}")
            instance, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise Failure(f"{table}:{number}: unparsable row {row}")
            if cell in RAM_MW:
                # Switching is the load of the ram's output nets, which its own power leaves out.
                own = (internal + leakage) * 1e3 + macro_mw.get(cell, 0.0)
                rams.setdefault(cell, []).append((own, switching * 1e3))
                if abs(own - RAM_MW[cell]) > TOLERANCE * RAM_MW[cell]:
                    errors.append(f"{instance} ({cell}) counts {own:.4f} mW of its own "
                                  f"({internal * 1e3:.4f} internal and {leakage * 1e3:.4f} leakage from Liberty, "
                                  f"{macro_mw.get(cell, 0.0)} from power.macro_mw), expected {RAM_MW[cell]} mW")
            elif cell.startswith("fakeram"):
                errors.append(f"{instance} is a {cell}, which has no power here")
            elif cell in macros:
                blocks[instance] = (cell, total * 1e3)

    for cell, count in RAM_COUNT[level].items():
        if len(rams.get(cell, [])) != count:
            errors.append(f"{len(rams.get(cell, []))} instances of {cell}, expected {count}")
    for cell in rams.keys() - RAM_COUNT[level].keys():
        errors.append(f"{len(rams[cell])} instances of {cell}, expected none at {level}")

    # the rams and any hardened block together make the run's macro power
    ram_total = sum(own + switching for values in rams.values() for own, switching in values)
    rest = macro_total - ram_total
    if rest < -0.001 or (not blocks and abs(rest) > 0.001):
        errors.append(f"rams count {ram_total:.4f} mW against the run's macro power of {macro_total:.4f} mW")

    if errors:
        raise Failure(f"{level}: " + "; ".join(errors))
    counts = ", ".join(f"{len(values)} {cell} at {min(own for own, _ in values):.4f} to {max(own for own, _ in values):.4f} mW"
                       f" and {max(switching for _, switching in values) * 1e3:.1f} uW at most on their outputs"
                       for cell, values in sorted(rams.items()))
    shown = f", {rest:.3f} mW in {', '.join(blocks)}" if blocks else ""

    # what the run adds to a single hardened block beyond its Liberty
    added = {}
    if len(blocks) == 1:
        (cell, liberty), = blocks.values()
        added[cell] = rest - liberty
    power = report["checks"]["power"]["figures"].get("power_mw", {}).get("value")
    return level, power, added, f"{level} {counts}, macro power {macro_total:.3f} mW{shown}"


def main():
    if len(sys.argv) < 2 or any("=" not in entry for entry in sys.argv[1:]):
        sys.exit("usage: check_ram_power.py RUN_FOLDER=CONFIG ...")
    results = []
    try:
        for entry in sys.argv[1:]:
            folder, config = entry.split("=", 1)
            results.append(check(Path(folder), Path(config)))

        # a hardened block must count at the power of its own level's run
        powers = {level: power for level, power, _, _ in results}
        lines = []
        for level, _, added, line in results:
            for cell, milliwatts in added.items():
                if cell not in powers:
                    raise Failure(f"{level} counts {cell} at {milliwatts:.3f} mW, and no run of {cell} was given to compare")
                if abs(milliwatts - powers[cell]) > TOLERANCE * powers[cell]:
                    raise Failure(f"{level} counts {cell} at {milliwatts:.3f} mW, its own run at {powers[cell]:.3f} mW")
                line += f" ({cell} at {milliwatts:.3f} mW, its own run {powers[cell]:.3f} mW)"
            lines.append(line)
    except Failure as error:
        print(f"check-ram-power: FAIL {error}")
        sys.exit(1)
    print(f"check-ram-power: PASS {'; '.join(lines)}")


if __name__ == "__main__":
    main()
