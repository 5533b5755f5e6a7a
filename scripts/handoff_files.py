#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
# ASAP7 has one extraction rule set, so one SPEF serves every corner.
SPEF_CORNER = "SS, TT and FF (rcx_patterns.rules, the kit's one RC set)"


def views(level, results):
    """Rows of (file, level, corner or mode, kind, source, copied)."""
    final = results / "6_final"
    rows = [
        (f"{level}.gds", level, "-",
         "GDS, the 12 dps_tile cells merged" if level == "saola_dps" else "GDS",
         f"{final}.gds", True),
        (f"{level}.lef", level, "-", "abstract LEF", results / f"{level}.lef", True),
    ]
    for suffix, corner in CORNERS:
        rows.append((f"{level}_{suffix}.lib", level, corner, "Liberty timing model",
                     results / f"{level}_{suffix}.lib", True))
    rows += [
        (f"{level}.v", level, "-", "netlist without fill, tap and decap cells",
         f"{final}.v", True),
        (f"{level}_physical.v", level, "-",
         "netlist with fill, tap and decap cells and supply pins",
         f"{final}.odb by scripts/handoff_netlist.tcl", False),
        (f"{level}.spef", level, SPEF_CORNER, "SPEF", f"{final}.spef", True),
    ]
    for mode in MODES:
        for suffix, corner in CORNERS:
            rows.append((f"{level}_{mode}_{suffix}.sdc", level, f"{mode} {corner}",
                         "SDC at the block's ports",
                         f"constraints/{level}.sdc on {final}.odb by scripts/handoff_sdc.tcl",
                         False))
    return rows


def sources(level, results):
    """Every file the views are made from."""
    final = results / "6_final"
    names = [f"{final}.{ext}" for ext in ("gds", "v", "odb", "spef")]
    names.append(results / f"{level}.lef")
    names += [results / f"{level}_{suffix}.lib" for suffix, _ in CORNERS]
    names.append(Path("constraints") / f"{level}.sdc")
    return [Path(name) for name in names]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="results folder of saola_dps")
    parser.add_argument("--tile", type=Path, required=True, help="results folder of dps_tile")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("step", choices=("copy", "manifest"))
    args = parser.parse_args()
    levels = (("saola_dps", args.top), ("dps_tile", args.tile))
    rows = [row for level, results in levels for row in views(level, results)]

    if args.step == "copy":
        missing = [path for level, results in levels for path in sources(level, results)
                   if not path.is_file()]
        for path in missing:
            print(f"FAIL missing source: {path}")
        if missing:
            sys.exit(1)
        args.out.mkdir(parents=True, exist_ok=True)
        for name, _, _, _, source, copied in rows:
            if copied:
                shutil.copyfile(source, args.out / name)
        print(f"copied {sum(row[5] for row in rows)} views into {args.out}")
        return

    absent = [row[0] for row in rows if not (args.out / row[0]).is_file()]
    for name in absent:
        print(f"FAIL missing view: {args.out / name}")
    if absent:
        sys.exit(1)
    revision = commit()
    with open(args.out / "MANIFEST.tsv", "w") as manifest:
        manifest.write("file\tlevel\tcorner or mode\tkind\tsource\tsha256\tcommit\n")
        for name, level, corner, kind, source, _ in rows:
            manifest.write(f"{name}\t{level}\t{corner}\t{kind}\t{source}\t"
                           f"{sha256(args.out / name)}\t{revision}\n")
    print(f"MANIFEST.tsv: {len(rows)} views, commit {revision}")


if __name__ == "__main__":
    main()
