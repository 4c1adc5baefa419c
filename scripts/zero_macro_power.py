#!/usr/bin/env python3
import re
import sys

POWER_GROUP = re.compile(r"^\s*(rise_power|fall_power|power)\s*\(")
VALUES = re.compile(r"^(\s*values\s*\()(.*?)(\)\s*;?\s*)$")
LEAKAGE = re.compile(r"^(\s*(?:cell_leakage_power|value)\s*:\s*)([-+0-9.eE]+)(\s*;.*)$")


def zero_numbers(text):
    return re.sub(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", "0", text)


# The power check adds each RAM's own figure to what its Liberty gives, so the copy gives nothing.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: zero_macro_power.py SOURCE.lib TARGET.lib")
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")

    output = []
    depth = 0
    power_depth = None
    leakage_depth = None
    tables = 0
    leakages = 0
    for line in lines:
        if power_depth is None and POWER_GROUP.match(line):
            power_depth = depth
        if leakage_depth is None and re.match(r"^\s*leakage_power\s*\(", line):
            leakage_depth = depth

        if power_depth is not None and VALUES.match(line):
            head, body, tail = VALUES.match(line).groups()
            line = head + zero_numbers(body) + tail
            tables += 1
        elif power_depth is not None and line.rstrip().endswith("\\") and line.strip().startswith('"'):
            line = zero_numbers(line[:-1]) + "\\"
        elif power_depth is not None and line.strip().startswith('"'):
            line = zero_numbers(line)

        match = LEAKAGE.match(line)
        if match and (line.lstrip().startswith("cell_leakage_power") or leakage_depth is not None):
            line = match.group(1) + "0" + match.group(3)
            leakages += 1

        output.append(line)
        depth += line.count("{") - line.count("}")
        if power_depth is not None and depth <= power_depth:
            power_depth = None
        if leakage_depth is not None and depth <= leakage_depth:
            leakage_depth = None

    if depth != 0:
        sys.exit(f"{source}: unbalanced braces, depth {depth} at the end")
    if tables == 0 or leakages == 0:
        sys.exit(f"{source}: found {tables} power tables and {leakages} leakage figures, expected both")

    # rewrite only a changed copy, so that its date follows its content
    text = "\n".join(output)
    try:
        unchanged = open(target).read() == text
    except FileNotFoundError:
        unchanged = False
    if not unchanged:
        with open(target, "w") as handle:
            handle.write(text)
    print(f"{target}: zeroed {tables} power tables and {leakages} leakage figures")


if __name__ == "__main__":
    main()
