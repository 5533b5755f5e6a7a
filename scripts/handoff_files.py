#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import struct
import subprocess
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
# ASAP7 has one extraction rule set, so one SPEF serves every corner.
SPEF_CORNER = "SS, TT and FF (rcx_patterns.rules, the kit's one RC set)"


# The top's timing models and abstract are written by make handoff from the
# signed-off database; the tile's are built with the tile, since the top is
# built on them.
TOP_VIEWS = "flow/scripts/top_abstract.tcl"
CALIBRATION = "scripts/model_calibrate.py"


def views(level, results):
    """Rows of (file, level, corner or mode, kind, source, copied)."""
    final = results / "6_final"
    top = level == "saola_dps"
    rows = [
        (f"{level}.gds", level, "-",
         "GDS without build date, the 12 dps_tile cells merged" if top else "GDS without build date",
         f"{final}.gds", True),
    ]
    if top:
        rows += [
            (f"{level}.lef", level, "-",
             "abstract LEF: the L obstructed on each layer, the L as OVERLAP polygon",
             f"{final}.odb by {TOP_VIEWS}", False),
            (f"{level}_overlap.lef", level, "-", "technology LEF addition: the OVERLAP layer",
             "flow/saola_dps/overlap.lef", False),
        ]
    else:
        rows.append((f"{level}.lef", level, "-", "abstract LEF", results / f"{level}.lef", True))
    for suffix, corner in CORNERS:
        if top:
            for bound, analysis in (("max", "late (setup)"), ("min", "early (hold)")):
                rows.append((f"{level}_{suffix}_{bound}.lib", level, corner,
                             f"Liberty timing model for {analysis} analysis,"
                             " clock tree path to the port-path registers",
                             f"{final}.odb by {TOP_VIEWS} and {CALIBRATION}", False))
        else:
            rows.append((f"{level}_{suffix}.lib", level, corner, "Liberty timing model",
                         results / f"{level}_{suffix}.lib", True))
    rows += [
        (f"{level}.v", level, "-", "netlist without fill, tap and decap cells",
         f"{final}.v", True),
        (f"{level}_physical.v", level, "-",
         "netlist with fill, tap and decap cells and supply pins",
         f"{final}.odb by scripts/handoff_netlist.tcl", False),
        (f"{level}.spef", level, SPEF_CORNER, "SPEF, its *DATE left empty", f"{final}.spef", True),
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
    names = [f"{final}.{ext}" for ext in ("gds", "v", "odb", "spef", "sdc")]
    if level == "saola_dps":
        names += [TOP_VIEWS, CALIBRATION, "flow/saola_dps/overlap.lef"]
    else:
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


def copy_spef(source, target):
    """The extractor dates its SPEF; the copy's *DATE is left empty so that
    two builds of one database give the same file."""
    with open(source) as reading, open(target, "w") as writing:
        dated = False
        for line in reading:
            if not dated and line.startswith("*DATE "):
                line = '*DATE ""\n'
                dated = True
            writing.write(line)
    if not dated:
        sys.exit(f"FAIL {source}: no *DATE line in the SPEF header")


def gds_dates(path):
    """'zero' when the library and every structure header carry no date."""
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    headers = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if kind in (0x0102, 0x0502):
            headers += 1
            if any(data[offset + 4:offset + length]):
                return "dated"
        offset += length
    return "zero" if headers else "unread"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="results folder of saola_dps")
    parser.add_argument("--tile", type=Path, required=True, help="results folder of dps_tile")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reference", type=Path,
                        help="folder with another build's saola_dps.gds and dps_tile.gds")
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
            if copied and name.endswith(".spef"):
                copy_spef(source, args.out / name)
            elif copied:
                shutil.copyfile(source, args.out / name)
        print(f"copied {sum(row[5] for row in rows)} views into {args.out}")
        return

    absent = [row[0] for row in rows if not (args.out / row[0]).is_file()]
    for name in absent:
        print(f"FAIL missing view: {args.out / name}")
    if absent:
        sys.exit(1)
    revision = commit()
    failed = []
    with open(args.out / "MANIFEST.tsv", "w") as manifest:
        manifest.write("file\tlevel\tcorner or mode\tkind\tsource\tsha256\tcommit\tGDS dates\t"
                       "another build\n")
        for name, level, corner, kind, source, _ in rows:
            digest = sha256(args.out / name)
            dates = other = "-"
            if name.endswith(".gds"):
                dates = gds_dates(args.out / name)
                if dates != "zero":
                    failed.append(f"{name}: dates {dates}")
                if args.reference:
                    reference = args.reference / name
                    if not reference.is_file():
                        other = "absent"
                    else:
                        other = "same bytes" if sha256(reference) == digest else "differs"
                    other += f" ({reference})"
                    if not other.startswith("same"):
                        failed.append(f"{name}: {other}")
            manifest.write(f"{name}\t{level}\t{corner}\t{kind}\t{source}\t"
                           f"{digest}\t{revision}\t{dates}\t{other}\n")
    print(f"MANIFEST.tsv: {len(rows)} views, commit {revision}")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        sys.exit(1)
    gds = [row[0] for row in rows if row[0].endswith(".gds")]
    print(f"GDS without build date: {', '.join(gds)}"
          + (f"; same bytes as in {args.reference}" if args.reference else "; no other build given"))


if __name__ == "__main__":
    main()
