#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHECKED_TAIL = 64
TILE_CHAINS = 4
TOP_CHAINS = 16
TOP_TILE_CHAINS = 12
TOP_CORE_CHAINS = range(12, 15)
TOP_RING_CHAIN = 15

failures = 0


def verdict(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures += 1


def finish():
    sys.exit(1 if failures else 0)


def run(command, log, timeout, env=None):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=PROJECT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.monotonic() - start


def outcome(tool, status, log):
    return f"{tool} {'timed out' if status is None else f'exit {status}'}, see {log}"


def compare(item, chain_list, clock, flops):
    unmeasured = [str(k) for k in chain_list if k not in lengths]
    if unmeasured:
        verdict(item, False, f"chain {' '.join(unmeasured)} not measured, {flops} scan flops on {clock}")
        return
    total = sum(lengths[k] for k in chain_list)
    chain_names = f"chain {chain_list[0]} holds" if len(chain_list) == 1 else \
        f"chains {chain_list[0]} to {chain_list[-1]} hold"
    verdict(item, total == flops, f"{chain_names} {total} flops, the netlist has {flops} scan flops on {clock}")


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["tile", "top"], required=True)
parser.add_argument("--tile-odb", default=PROJECT / "build/flow/dps_tile/results/asap7/dps_tile/base/3_place.odb")
parser.add_argument("--top-odb", default=PROJECT / "build/flow/saola_dps/results/asap7/saola_dps/base/3_place.odb")
parser.add_argument("--build", required=True)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
args = parser.parse_args()

build = Path(args.build).resolve()
build.mkdir(parents=True, exist_ok=True)
databases = {"tile": Path(args.tile_odb).resolve()}
if args.level == "top":
    databases["top"] = Path(args.top_odb).resolve()

# TOOLS AND INPUTS
missing_tools = [tool for tool in ("openroad", "verilator") if shutil.which(tool) is None]
verdict("tools", not missing_tools, f"missing {' '.join(missing_tools)}" if missing_tools
        else "openroad and verilator found")

# The kit's combinational models are read in place. Its flop and latch models
# are left out, because Verilator mistimes their edge-sensitive primitives, and
# the project's own ICG and scan flop models take their place.
model_folders = [Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell",
                 Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "asap7/verilog/stdcell"]
kit = next((folder for folder in model_folders if folder.is_dir()), None)
kit_models = []
if kit is not None:
    kit_models = [kit / f"asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "OA", "INVBUF", "SIMPLE")]
    kit_models.append(kit / "empty.v")
own_models = [PROJECT / "sim/asap7_icg_models.sv", PROJECT / "sim/asap7_scan_models.sv"]
bench = PROJECT / "sim/scan_shift_tb.sv"
inputs = list(databases.values()) + kit_models + own_models + [bench, PROJECT / "scripts/scan_shift.tcl"]
missing_files = [str(name) for name in inputs if not name.is_file()]
if kit is None:
    missing_files.insert(0, "ASAP7 Verilog models under $FLOW_HOME or $PDK_ROOT")
verdict("inputs", not missing_files, f"missing {' '.join(missing_files)}" if missing_files
        else f"{' and '.join(f'{level} {path.name}' for level, path in databases.items())}, models in {kit}")
if failures:
    finish()

# NETLISTS AND FLOP COUNTS
# The kit has models of RVT cells only. The VT flavours share their function,
# so every cell is renamed to its RVT twin in the copy that is simulated.
netlists = []
counts = {}
for level, database in databases.items():
    netlist = build / f"{level}.v"
    count_file = build / f"{level}.counts"
    log = build / f"{level}_netlist.log"
    for stale in (netlist, count_file):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, SCAN_ODB=str(database), SCAN_NETLIST=str(netlist), SCAN_COUNTS=str(count_file))
    status, seconds = run(["openroad", "-no_splash", "-exit", "-threads", "1",
                           str(PROJECT / "scripts/scan_shift.tcl")], log, args.timeout, env)
    written = status == 0 and netlist.is_file() and count_file.is_file()
    level_counts = {"scan": {}, "unscanned": None, "macro": {}}
    unparsed = []
    if written:
        for line in count_file.read_text().splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("scan", "macro") and fields[2].isdigit():
                level_counts[fields[0]][fields[1]] = int(fields[2])
            elif len(fields) == 2 and fields[0] == "unscanned" and fields[1].isdigit():
                level_counts["unscanned"] = int(fields[1])
            else:
                unparsed.append(line)
    good = written and not unparsed and level_counts["unscanned"] is not None
    detail = outcome("openroad", status, log) if not written else (
        f"unparsed count line '{unparsed[0]}'" if unparsed else
        f"{database.name} in {seconds:.0f} s, scan flops "
        f"{', '.join(f'{clock} {count}' for clock, count in sorted(level_counts['scan'].items())) or 'none'}")
    verdict(f"{level}_netlist", good, detail)
    if not good:
        finish()
    counts[level] = level_counts
    renamed = build / f"{level}_rvt.v"
    renamed.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist.read_text()))
    netlists.append(renamed)

tile_flops = sum(counts["tile"]["scan"].values())
total_flops = tile_flops
if args.level == "top":
    total_flops = sum(counts["top"]["scan"].values()) + tile_flops * counts["top"]["macro"].get("dps_tile", 0)

# BUILD
# Every chain is shifted for as many cycles as there are scan flops, plus the
# checked tail, so that no chain can be too long to be measured.
chains = TOP_CHAINS if args.level == "top" else TILE_CHAINS
cycles = total_flops + CHECKED_TAIL
objects = build / "obj"
shutil.rmtree(objects, ignore_errors=True)
command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--threads", "1",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
           "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
           "--Mdir", str(objects), "-o", "scan_shift", "-CFLAGS", "-O1"]
if args.level == "top":
    command.append("-DSCAN_TOP")
command += [str(name) for name in [bench] + netlists + kit_models + own_models]
log = build / "verilator.log"
status, seconds = run(command, log, args.timeout)
binary = objects / "scan_shift"
built = status == 0 and binary.is_file()
verdict("build", built, f"verilator in {seconds:.0f} s" if built else outcome("verilator", status, log))
if not built:
    finish()

# SHIFT
log = build / "scan_shift.log"
status, seconds = run([str(binary), f"+cycles={cycles}", "+verilator+seed+1"], log, args.timeout)
verdict("simulation", status == 0, f"{cycles} cycles at 10 ns in {seconds:.0f} s" if status == 0
        else outcome("simulation", status, log))

driven = {}
seen = {}
unparsed = []
done = False
for line in log.read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] in ("DRIVEN", "SEEN") and fields[1].isdigit():
        (driven if fields[0] == "DRIVEN" else seen)[int(fields[1])] = fields[2]
    elif fields[:1] == ["DONE"]:
        done = True
    elif line.startswith("- ") or not line.strip():
        continue
    else:
        unparsed.append(line.strip())
verdict("log", done and not unparsed,
        "every line of the simulation log read" if done and not unparsed
        else f"{'no DONE line' if not done else ''}{', ' if not done and unparsed else ''}"
             f"{f'{len(unparsed)} unparsed lines, first {unparsed[0]!r}' if unparsed else ''}")

# CHAINS
# The output at cycle t must equal the input at cycle t - L, inverted when L
# is odd, because every SDFH flop has only QN. The length is the smallest L
# that holds for every bit from cycle L to the end.
lengths = {}
for k in range(chains):
    pattern = driven.get(k, "")
    output = seen.get(k, "")
    if len(pattern) != cycles or len(output) != cycles or set(pattern + output) - set("01"):
        verdict(f"chain{k}", False, f"record of {len(pattern)} and {len(output)} bits, not {cycles} known bits")
        continue
    inverse = pattern.translate(str.maketrans("01", "10"))
    found = None
    for length in range(cycles - CHECKED_TAIL + 1):
        tail = output[length:]
        if tail == pattern[:cycles - length]:
            found = (length, False)
            break
        if tail == inverse[:cycles - length]:
            found = (length, True)
            break
    if found is None:
        last_change = max(output.rfind("01"), output.rfind("10")) + 1
        stuck = ""
        if last_change < cycles - CHECKED_TAIL:
            stuck = f", scan_out stuck at {output[-1]} from cycle {last_change}"
        verdict(f"chain{k}", False,
                f"no delay from 0 to {cycles - CHECKED_TAIL} cycles reproduces the pattern{stuck}")
        continue
    length, inverted = found
    polarity_ok = inverted == (length % 2 == 1)
    good = length > 0 and polarity_ok
    detail = f"length {length}, {'inverted' if inverted else 'not inverted'}, {cycles - length} bits checked"
    if length == 0:
        detail += ", a chain of no flops"
    elif not polarity_ok:
        detail += f", but {length} QN stages {'invert' if length % 2 else 'do not invert'}"
    verdict(f"chain{k}", good, detail)
    if good:
        lengths[k] = length

# CHAINS AGAINST FLOP COUNTS
if args.level == "tile":
    others = {clock: count for clock, count in counts["tile"]["scan"].items() if clock != "clk"}
    verdict("tile_clocks", not others, "every scan flop on clk" if not others
            else f"scan flops on {' '.join(f'{clock} ({count})' for clock, count in others.items())}")
    compare("clk_flops", list(range(TILE_CHAINS)), "clk", counts["tile"]["scan"].get("clk", 0))
else:
    tiles = counts["top"]["macro"].get("dps_tile", 0)
    verdict("tile_macros", tiles == TOP_TILE_CHAINS, f"{tiles} dps_tile instances")
    others = {clock: count for clock, count in counts["top"]["scan"].items() if clock not in ("clk", "ring_clk")}
    verdict("top_clocks", not others, "every top scan flop on clk or ring_clk" if not others
            else f"scan flops on {' '.join(f'{clock} ({count})' for clock, count in others.items())}")
    tile_short = [k for k in range(TOP_TILE_CHAINS) if lengths.get(k) != tile_flops]
    verdict("tile_chains", not tile_short,
            f"chains 0 to 11 each hold the {tile_flops} flops of one tile" if not tile_short
            else f"chains {' '.join(str(k) for k in tile_short)} differ from the tile's {tile_flops} flops")
    compare("clk_flops", list(TOP_CORE_CHAINS), "clk", counts["top"]["scan"].get("clk", 0))
    compare("ring_clk_flops", [TOP_RING_CHAIN], "ring_clk", counts["top"]["scan"].get("ring_clk", 0))

unscanned = sum(level["unscanned"] for level in counts.values())
verdict("unscanned_flops", unscanned == 0, f"{unscanned} flops without scan")
finish()
