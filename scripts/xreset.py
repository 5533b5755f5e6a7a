#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
HARMONICS = 12
ITEMS = ["x_start", "reset_lengths", "src_ready", "volt_valid", "step_done", "ring_out_strobe",
         "ring_out_header"]
ITEMS += [f"tile{k}_{name}" for k in range(HARMONICS) for name in ("sat_flag", "control_in")]

failures = 0


def verdict(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures += 1


def finish():
    sys.exit(1 if failures else 0)


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, time.monotonic() - start


parser = argparse.ArgumentParser()
parser.add_argument("--build", default=str(PROJECT / "build/sim/xreset"))
parser.add_argument("--files", nargs="*", help="RTL files, by default those of design.json")
parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
args = parser.parse_args()

build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
if args.files:
    files = [Path(name) for name in args.files]
else:
    files = [PROJECT / name for name in json.loads((PROJECT / "design.json").read_text())["files"]]
bench = PROJECT / "sim/xreset_tb.sv"
gates = PROJECT / "sim/asap7_icg_models.sv"

# TOOLS AND INPUTS
missing_tools = [tool for tool in ("yosys", "iverilog", "vvp") if shutil.which(tool) is None]
verdict("tools", not missing_tools, f"missing {' '.join(missing_tools)}" if missing_tools
        else "yosys, iverilog and vvp found")
missing_files = [str(name) for name in files + [bench, gates] if not name.is_file()]
verdict("inputs", not missing_files, f"missing {' '.join(missing_files)}" if missing_files
        else f"{len(files)} RTL files, testbench and ICG models")
if failures:
    finish()

# PLAIN VERILOG
# Yosys writes the RTL back as plain Verilog for Icarus. After proc and
# pmuxtree every if and case is a ternary, which passes an unknown select on
# as X where an if statement would take the else branch. No opt pass may run,
# because those treat X as a free choice. The ICG cells stay blackboxes so
# that Icarus takes the project's own models.
plain = build / "saola_dps_plain.v"
image = build / "xreset.vvp"
log = build / "xreset.log"
for stale in (plain, image, log):
    stale.unlink(missing_ok=True)
script = build / "plain.ys"
script.write_text(
    f"read_verilog -sv -lib {gates}\n"
    f"read_slang --keep-hierarchy --top saola_dps {' '.join(str(name) for name in files)}\n"
    "hierarchy -check -top saola_dps\n"
    "proc\n"
    "pmuxtree\n"
    f"write_verilog -noattr {plain}\n")
status, seconds = run(["yosys", "-q", "-s", str(script)], build / "yosys.log", args.timeout)
converted = status == 0 and plain.is_file()
verdict("plain_verilog", converted,
        f"read_slang, proc, pmuxtree in {seconds:.0f} s" if converted
        else f"yosys {'timed out' if status is None else f'exit {status}'}, see {build / 'yosys.log'}")
if not converted:
    finish()
initialised = [line.strip() for line in plain.read_text().splitlines()
               if re.match(r"\s*(initial\b|reg\b[^;]*=)", line)]
verdict("no_initial", not initialised, "no initial statement or initial value in the plain Verilog"
        if not initialised else f"{len(initialised)} initialisations, first '{initialised[0]}'")

# COMPILE AND RUN
status, seconds = run(["iverilog", "-g2012", "-s", "xreset_tb", "-o", str(image), str(bench), str(gates),
                       str(plain)], build / "iverilog.log", args.timeout)
compiled = status == 0 and image.is_file()
verdict("compile", compiled, f"iverilog in {seconds:.0f} s" if compiled
        else f"iverilog {'timed out' if status is None else f'exit {status}'}, see {build / 'iverilog.log'}")
if not compiled:
    finish()

status, seconds = run(["vvp", "-n", str(image)], log, args.timeout)
verdict("simulation", status == 0, f"vvp in {seconds:.0f} s" if status == 0
        else f"vvp {'timed out' if status is None else f'exit {status}'}, see {log}")

# VERDICTS OF THE TESTBENCH
seen = set()
unparsed = []
done = False
for line in log.read_text().splitlines():
    word, _, rest = line.partition(" ")
    item = rest.partition(":")[0]
    if word in ("PASS", "FAIL") and item == "time_limit":
        verdict(item, word == "PASS", rest.partition(": ")[2])
    elif word in ("PASS", "FAIL") and item in ITEMS and item not in seen:
        seen.add(item)
        verdict(item, word == "PASS", rest.partition(": ")[2])
    elif word == "DONE":
        done = True
    elif line.strip():
        unparsed.append(line.strip())
verdict("unparsed", not unparsed, f"{len(unparsed)} lines, first '{unparsed[0]}'" if unparsed
        else "every line of the simulation log read")
missing_items = [item for item in ITEMS if item not in seen]
verdict("complete", done and not missing_items,
        f"{len(seen)} items reported" if done and not missing_items
        else f"{'no DONE line, ' if not done else ''}{len(missing_items)} items missing {' '.join(missing_items[:4])}")
finish()
