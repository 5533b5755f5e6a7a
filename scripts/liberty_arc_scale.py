#!/usr/bin/env python3
import argparse
import re
import sys


# A bad input for the model check: one timing group's delays scaled.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    pin = None
    group_start = None
    in_table = False
    groups = []
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            group_start = number
        if pin == args.pin and group_start is not None and \
                re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(args.timing_type), line):
            groups.append(group_start)
    if len(groups) != 1:
        sys.exit(f"FAIL {args.source}: {len(groups)} {args.timing_type} groups on {args.pin}")

    changed = 0
    depth = 0
    table = None
    number_pattern = re.compile(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
    for number in range(groups[0], len(lines)):
        line = lines[number]
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            table = match.group(1)
        if table in ("cell_rise", "cell_fall") and re.match(r"\s*values\s*\(", line):
            head, body = line.split("(", 1)
            lines[number] = head + "(" + number_pattern.sub(
                lambda value: "%.5f" % (float(value.group(0)) * args.factor), body)
            changed += 1
        depth += line.count("{") - line.count("}")
        if "}" in line and depth == 1:
            table = None
        if depth == 0 and number > groups[0]:
            break
    if changed == 0:
        sys.exit(f"FAIL {args.source}: no cell_rise or cell_fall values in the {args.timing_type} group of {args.pin}")
    open(args.target, "w").write("\n".join(lines))
    print(f"{args.target}: {args.pin} {args.timing_type} delays scaled by {args.factor} ({changed} value lines)")


if __name__ == "__main__":
    main()
