#!/usr/bin/env python3
import argparse
import re
import sys

UNTIMED = 1e20
COLUMNS = ["port", "direction", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]


def read_table(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"FAIL {path}:{number}: unparsed line {line!r}")
            values = []
            for text in fields[2:]:
                if text == "held":
                    values.append(None)
                    continue
                try:
                    value = float(text)
                except ValueError:
                    if text.upper() not in ("INF", "INFINITY"):
                        sys.exit(f"FAIL {path}:{number}: unparsed slack {text!r}")
                    value = float("inf")
                values.append(None if abs(value) >= UNTIMED else value)
            table[fields[0]] = values
    if not table:
        sys.exit(f"FAIL {path}: no port")
    return table


# The flow's model writer leaves out the SDC's derates and gives each output
# one delay table for setup and hold alike, so it reads more slack than the
# block. Where it does, the arcs at that port are shifted by the largest
# difference over the modes: input constraints up in both files, output
# delays up in the late file and down in the early one. Ports where the model
# reads less slack keep the tool's arcs.
def offsets(pairs):
    """port -> [setup_rise, setup_fall, hold_rise, hold_fall] shift in ps, 0 where none."""
    shift = {}
    for model_path, block_path in pairs:
        model = read_table(model_path)
        block = read_table(block_path)
        if set(model) != set(block):
            sys.exit(f"FAIL {model_path} and {block_path} list different ports")
        for port, real in block.items():
            mine = model[port]
            row = shift.setdefault(port, [0.0] * 4)
            for index in range(4):
                if real[index] is None:
                    continue
                if mine[index] is None:
                    sys.exit(f"FAIL {port} {COLUMNS[index + 2]}: timed in the block, not in the model"
                             f" ({model_path})")
                row[index] = max(row[index], mine[index] - real[index])
    return shift


def derates(sdc):
    """The SDC's early and late cell delay derates."""
    text = open(sdc).read()
    values = {}
    for bound in ("early", "late"):
        match = re.search(r"^set_timing_derate\s+-%s\s+([0-9.]+)\s*$" % bound, text, re.M)
        if not match:
            sys.exit(f"FAIL {sdc}: no set_timing_derate -{bound}")
        values[bound] = float(match.group(1))
    return values


def patch(lines, shift, late, derate):
    """Lines of the model with the shifts applied, and the count of value lines changed.

    The chip's timer derates the model's delay arcs as it derates cells, so an
    output delay moves by the shift over the derate. Constraint arcs are not
    derated."""
    number = re.compile(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
    pin = None
    timing_type = None
    table = None
    changed = 0
    result = []
    for line in lines:
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            timing_type = None
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_type = None
        match = re.search(r"timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                                         "rise_transition", "fall_transition"):
            table = match.group(1)
        delta = 0.0
        if re.match(r"\s*values\s*\(", line) and pin in shift and timing_type and table:
            setup_rise, setup_fall, hold_rise, hold_fall = shift[pin]
            edge = 0 if table in ("rise_constraint", "cell_rise") else 1
            if timing_type.startswith("setup_") and table.endswith("constraint"):
                delta = (setup_rise, setup_fall)[edge]
            elif timing_type.startswith("hold_") and table.endswith("constraint"):
                delta = (hold_rise, hold_fall)[edge]
            elif timing_type in ("rising_edge", "falling_edge", "combinational") and table.startswith("cell_"):
                if late:
                    delta = (setup_rise, setup_fall)[edge] / derate["late"]
                else:
                    delta = -(hold_rise, hold_fall)[edge] / derate["early"]
        if delta:
            head, body = line.split("(", 1)
            line = head + "(" + number.sub(lambda value: "%.5f" % (float(value.group(0)) + delta), body)
            changed += 1
        result.append(line)
    return result, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the model as written, clock tree paths set")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("MODEL", "BLOCK"),
                        help="slack tables of one mode: the model's instance and the block")
    parser.add_argument("--sdc", required=True, help="hand-off SDC with the derates")
    parser.add_argument("--max", required=True, help="late model to write")
    parser.add_argument("--min", required=True, help="early model to write")
    args = parser.parse_args()

    shift = offsets(args.pair)
    derate = derates(args.sdc)
    lines = open(args.liberty).read().split("\n")
    for path, late in ((args.max, True), (args.min, False)):
        result, changed = patch(lines, shift, late, derate)
        # Each file gets a library name of its own, since the timer reads both.
        name = re.sub(r"\.lib$", "", path.rsplit("/", 1)[-1])
        renamed = 0
        for index, line in enumerate(result):
            match = re.match(r'(\s*library\s*\(\s*)"?[^")]+"?(\s*\).*)$', line)
            if match:
                result[index] = f'{match.group(1)}"{name}"{match.group(2)}'
                renamed += 1
                break
        if renamed != 1:
            sys.exit(f"FAIL {args.liberty}: no library name")
        open(path, "w").write("\n".join(result))
        print(f"{path}: library {name}, {changed} value lines shifted")
    for index, name in enumerate(COLUMNS[2:]):
        moved = sorted(((row[index], port) for port, row in shift.items() if row[index] > 0), reverse=True)
        if moved:
            print(f"  {name}: {len(moved)} ports shifted, {moved[-1][0]:.1f} to {moved[0][0]:.1f} ps"
                  f" (largest at {moved[0][1]})")
        else:
            print(f"  {name}: no port shifted")


if __name__ == "__main__":
    main()
