#!/usr/bin/env python3
import argparse
import sys

UNTIMED = 1e20
GROUPS = (
    ("streams", ("src_", "volt_")),
    ("step handshake", ("step_", "rst_n")),
    ("ring", ("ring_",)),
    ("scan", ("scan_",)),
)


def group_of(port):
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return None


COLUMNS = ["port", "direction", "setup_rise", "setup_fall", "hold_rise", "hold_fall"]
CHECKS = (("setup", (2, 3)), ("hold", (4, 5)))


def read_table(path):
    """port -> (direction, setup_rise, setup_fall, hold_rise, hold_fall); None where held."""
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"FAIL model_accuracy: {path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"FAIL model_accuracy: {path}:{number}: unparsed line {line!r}")
            values = []
            for text in fields[2:]:
                if text == "held":
                    values.append(None)
                    continue
                try:
                    value = float(text)
                except ValueError:
                    if text.upper() in ("INF", "INFINITY"):
                        value = float("inf")
                    else:
                        sys.exit(f"FAIL model_accuracy: {path}:{number}: unparsed slack {text!r}")
                values.append(value)
            table[fields[0]] = (fields[1], *values)
    if not table:
        sys.exit(f"FAIL model_accuracy: {path}: no port")
    return table


# The model's slack less the block's, at each port and edge, is its optimism.
# Ports held by case analysis are left out.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--label", required=True, help="corner and mode")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()
    model = read_table(args.model)
    block = read_table(args.block)

    failures = []
    if set(model) != set(block):
        failures.append(f"ports differ: only in the model {sorted(set(model) - set(block))[:5]},"
                        f" only in the block {sorted(set(block) - set(model))[:5]}")
    ungrouped = sorted(port for port in block if group_of(port) is None)
    if ungrouped:
        failures.append(f"ports in no group: {ungrouped[:5]}")

    summary = {}
    for port in sorted(set(model) & set(block)):
        group = group_of(port)
        if group is None:
            continue
        for check, columns in CHECKS:
            entry = summary.setdefault((group, check), {
                "ports": set(), "untimed": 0, "model_only": 0, "held": set(), "worst_model": None,
                "worst_block": None, "least": None, "most": None, "optimistic": []})
            for index, edge in zip(columns, ("rise", "fall")):
                mine = model[port][index - 1]
                real = block[port][index - 1]
                if mine is None or real is None:
                    if (mine is None) != (real is None):
                        failures.append(f"{port} held by case analysis in one session only")
                    entry["held"].add(port)
                    continue
                if abs(real) >= UNTIMED:
                    entry["untimed" if abs(mine) >= UNTIMED else "model_only"] += 1
                    continue
                entry["ports"].add(port)
                if abs(mine) >= UNTIMED:
                    entry["optimistic"].append(f"{port} {edge} untimed in the model")
                    continue
                pessimism = real - mine
                entry["worst_model"] = mine if entry["worst_model"] is None else min(entry["worst_model"], mine)
                entry["worst_block"] = real if entry["worst_block"] is None else min(entry["worst_block"], real)
                entry["least"] = pessimism if entry["least"] is None else min(entry["least"], pessimism)
                entry["most"] = pessimism if entry["most"] is None else max(entry["most"], pessimism)
                if -pessimism > args.tolerance:
                    entry["optimistic"].append(f"{port} {edge} {-pessimism:.1f} ps")

    for (group, check), entry in sorted(summary.items()):
        others = (f"{entry['untimed']} edges untimed in both, {entry['model_only']} timed in the model only,"
                  f" {len(entry['held'])} ports held")
        if not entry["ports"] or entry["worst_model"] is None:
            print(f"  {args.label} {group} {check}: no edge timed in both ({others})")
            if entry["optimistic"]:
                failures.append(f"{group} {check}: {', '.join(entry['optimistic'][:5])}")
            continue
        print(f"  {args.label} {group} {check}: {len(entry['ports'])} ports; worst slack model {entry['worst_model']:.1f} ps,"
              f" block {entry['worst_block']:.1f} ps; model pessimism {entry['least']:.1f} to {entry['most']:.1f} ps;"
              f" {others}")
        if entry["optimistic"]:
            failures.append(f"{group} {check}: {len(entry['optimistic'])} edges optimistic by more than"
                            f" {args.tolerance} ps ({', '.join(entry['optimistic'][:5])})")
    for group, _ in GROUPS:
        if not any(key[0] == group for key in summary):
            failures.append(f"group {group} has no port")

    if failures:
        print(f"FAIL model_accuracy {args.label}: " + "; ".join(failures))
        sys.exit(1)
    print(f"PASS model_accuracy {args.label}: no port where the model is optimistic by more than {args.tolerance} ps")


if __name__ == "__main__":
    main()
