#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_pins(path):
    nets = {}
    pin_net = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: not a net line")
        pins = frozenset(fields[1].split()) if fields[1] else frozenset()
        nets[fields[0]] = pins
        for pin in pins:
            pin_net[pin] = fields[0]
    if not nets:
        fail(f"{path}: no nets")
    return nets, pin_net


def read_slacks(path, kind):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] != kind:
            continue
        if len(fields) < 7:
            fail(f"{path}:{number}: short slack line")
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: slack '{fields[4]}' is not a number")
        endpoint = fields[5]
        if endpoint not in slacks or value < slacks[endpoint][0]:
            slacks[endpoint] = (value, fields[6])
    if not slacks:
        fail(f"{path}: no {kind} slack lines")
    return slacks


# Pins of the path to an endpoint in an OpenSTA report, or None if it is not there.
def path_pins(report, endpoint):
    try:
        text = open(report).read()
    except OSError as error:
        fail(f"cannot read {report}: {error}")
    instance = endpoint.rsplit("/", 1)[0]
    for block in text.split("Startpoint: ")[1:]:
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not match or match.group(1) not in (instance, endpoint):
            continue
        arrival = block.split("data arrival time")[0]
        return re.findall(r"[\^v] (\S+) \(", arrival)
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--kind", choices=["setup", "hold"], required=True)
parser.add_argument("--base-slacks", required=True, help="sta.tsv of the release's sign-off run")
parser.add_argument("--eco-slacks", required=True, help="sta.tsv of the ECO's sign-off run")
parser.add_argument("--base-pins", required=True, help="net_pins.tcl output of the release's database")
parser.add_argument("--eco-pins", required=True, help="net_pins.tcl output of the ECO's database")
parser.add_argument("--eco-report", help="setup.rpt or hold.rpt of the ECO's run, to check the worst path")
parser.add_argument("--limit-ps", type=float, default=2.0)
arguments = parser.parse_args()

base_nets, _ = read_pins(arguments.base_pins)
eco_nets, eco_pin_net = read_pins(arguments.eco_pins)
touched = {name for name, pins in eco_nets.items() if base_nets.get(name) != pins}
base = read_slacks(arguments.base_slacks, arguments.kind)
eco = read_slacks(arguments.eco_slacks, arguments.kind)

# COMPARISON
common = [endpoint for endpoint in eco if endpoint in base]
kept = [endpoint for endpoint in common
        if eco_pin_net.get(endpoint) not in touched and eco_pin_net.get(eco[endpoint][1]) not in touched]
if not kept:
    fail("no endpoint of the release is left untouched")
base_worst = min(value for value, _ in base.values())
worst = min(kept, key=lambda endpoint: eco[endpoint][0])
worst_all = min(eco, key=lambda endpoint: eco[endpoint][0])
print(f"{len(touched)} nets touched, {len(eco) - len(common)} new endpoints, "
      f"{len(common) - len(kept)} endpoints of the release on a touched net, {len(kept)} left")
print(f"worst {arguments.kind} of all endpoints: {eco[worst_all][0] * 1000:.2f} ps at {worst_all}")
print(f"worst {arguments.kind} of the endpoints left: {eco[worst][0] * 1000:.2f} ps at {worst} from {eco[worst][1]}, "
      f"{base[worst][0] * 1000:.2f} ps before")

if arguments.eco_report:
    pins = path_pins(arguments.eco_report, worst)
    if pins is None:
        print("its path is not in the report, so its inner nets were not checked")
    else:
        on_path = sorted({eco_pin_net.get(pin) for pin in pins} & touched)
        print(f"its path: {len(pins)} pins, touched nets on it: {', '.join(on_path) if on_path else 'none'}")

loss = (base_worst - eco[worst][0]) * 1000
verdict = "PASS" if loss <= arguments.limit_ps else "FAIL"
print(f"{verdict} untouched_{arguments.kind}: {eco[worst][0] * 1000:.2f} ps against {base_worst * 1000:.2f} ps "
      f"in the release, {loss:.2f} ps lost, limit {arguments.limit_ps:g} ps")
sys.exit(0 if verdict == "PASS" else 1)
