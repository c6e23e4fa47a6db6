import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

from cones import backward, connect, forward
from netlist import kind_of, output_bits, read_liberty, read_verilog

parser = argparse.ArgumentParser()
parser.add_argument("run", help="sign-off run folder")
parser.add_argument("netlist", help="routed netlist of the run")
parser.add_argument("top")
parser.add_argument("output")
parser.add_argument("--sdc", help="default: the netlist's own .sdc")
parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
parser.add_argument("--kind-libs", nargs="+", required=True,
                    help="the macros' own Liberty, from which the clock network is traced")
parser.add_argument("--limits", help="limits file whose [power] macro_mw is added per macro instance")
parser.add_argument("--macro-run", action="append", default=[],
                    help="CELL=FOLDER, a hard macro whose power is the total of its own sign-off run")
parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
args = parser.parse_args()


def fail(message):
    sys.exit(f"area-power: {message}")


def need(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} not found: {path}")
    return path


def signoff_total(run):
    report = json.load(open(need(os.path.join(run, "report.json"), "sign-off report")))
    try:
        return report["checks"]["power"]["figures"]["power_mw"]["value"]
    except (KeyError, TypeError):
        fail(f"no power check with a power_mw figure in {run}/report.json")


# inputs of the sign-off power check
script = open(need(os.path.join(args.run, "power", "power.tcl"), "sign-off power script")).read()
setting = {}
for name in ("libs", "spef", "annotate"):
    match = re.search(rf"^set ::so::{name} (.*)$", script, re.M)
    if not match:
        fail(f"::so::{name} is not set in {args.run}/power/power.tcl")
    setting[name] = re.findall(r'"([^"]*)"', match.group(1))
spef = need(setting["spef"][0] if setting["spef"] else "", "SPEF")
activity = need(setting["annotate"][0] if setting["annotate"] else "", "activity file")
netlist = need(args.netlist, "routed netlist")
sdc = need(args.sdc or re.sub(r"\.v$", ".sdc", netlist), "SDC")
port_loads = need(os.path.join(args.run, "power", "ports.sdc"), "sign-off port constraints")
total_signoff = signoff_total(args.run)

# Standard cells are read from the kit at the run's corner. The macros are read through the
# Liberty that sign-off wrote for its power run, whose read-data arcs are combinational, because
# the kit's own macro Liberty gives a lower total than sign-off's.
kit = os.path.join(args.flow_home, "platforms", "asap7", "lib", "NLDM")
standard = [os.path.join(kit, os.path.basename(lib)) for lib in setting["libs"]
            if os.path.basename(lib).startswith("asap7sc7p5t_")]
macro_libs = [lib for lib in setting["libs"] if not os.path.basename(lib).startswith("asap7sc7p5t_")]
for lib in standard + macro_libs + args.kind_libs:
    need(lib, "Liberty")
corners = {match for lib in standard for match in re.findall(r"_(TT|SS|FF)_", os.path.basename(lib))}
print(f"area-power: {args.top} at corner {','.join(sorted(corners))}, {spef}, {activity}")

macro_mw = {}
if args.limits:
    limits = tomllib.load(open(need(args.limits, "limits file"), "rb"))
    if "power" not in limits:
        fail(f"no [power] section in {args.limits}")
    macro_mw.update(limits["power"].get("macro_mw", {}))
partitions = set()
for item in args.macro_run:
    cell, folder = item.split("=", 1)
    macro_mw[cell] = signoff_total(folder)
    partitions.add(cell)

macros = set()
for lib in macro_libs + args.kind_libs:
    macros |= set(read_liberty([lib]))

# Two STA sessions: the power with sign-off's macro Liberty, and the kinds with the macros' own,
# because the combinational arcs carry the clock through the macros into the read-data logic.
output_dir = os.path.join(os.path.dirname(args.output) or ".", "power")
os.makedirs(output_dir, exist_ok=True)
tcl = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
tables = {}
sessions = []
for name, libs, constraints in (("power", standard + macro_libs, ("", port_loads)),
                                ("kinds", standard + args.kind_libs, (sdc, ""))):
    tables[name] = os.path.join(output_dir, f"{args.top}_instances_{name}.tsv")
    if os.path.exists(tables[name]):
        os.remove(tables[name])
    environment = dict(os.environ, LIBS=" ".join(libs), NETLIST=netlist, TOP=args.top, SDC=constraints[0],
                       PORTS=constraints[1], SPEF=spef,
                       ACTIVITY=activity, MACROS=" ".join(sorted(macros)), OUT=tables[name])
    log = open(os.path.join(output_dir, f"{args.top}_{name}.log"), "w")
    sessions.append((name, log.name, subprocess.Popen(["sta", "-threads", "1", "-no_splash", "-exit", tcl],
                                                      env=environment, stdout=log, stderr=subprocess.STDOUT)))
for name, log, session in sessions:
    if session.wait() != 0 or not os.path.isfile(tables[name]):
        fail(f"the {name} session of STA failed, see {log}")

# units
liberty = read_liberty(standard + args.kind_libs)
cells = read_verilog(netlist)[args.top]
types = {instance: cell_type for cell_type, instance, pins in cells}
sinks, outputs, inputs = connect(cells, liberty)
drivers = {net: instance for instance, nets in outputs.items() for net in nets}
ports = output_bits(open(netlist).read())


def unit_of_name(instance):
    if instance.startswith("clkload"):
        return "clock tree dummy loads"
    if types.get(instance) in partitions:
        return "partitions"
    if types.get(instance) in liberty and kind_of(types[instance]) == "clock_gate":
        return "clock gates"
    head = instance.split(".", 1)[0]
    if head.startswith("u_") and "." in instance:
        return head
    if "$_" in instance:
        return "top glue"
    return None


def label_of_sink(instance, pin):
    # dummy loads end the clock tree and are no endpoint of their own
    if instance.startswith("clkload"):
        return None
    # the enable logic of a clock gate belongs to the unit that holds the gate
    if unit_of_name(instance) == "clock gates":
        return instance.split(".", 1)[0] if "." in instance else "top glue"
    return unit_of_name(instance)


def label_of_input(net):
    return "top glue" if net not in drivers and net in sinks and not net.startswith("_") else None


named = {instance: unit_of_name(instance) for instance in types}
unnamed = [instance for instance, unit in named.items() if unit is None]
shares = forward(unnamed, label_of_sink, lambda net: "top glue" if net in ports else None, sinks, outputs)
shares.update(backward([i for i in unnamed if not shares[i]], unit_of_name, label_of_input, drivers, inputs))

kinds = {row["instance"]: row["kind"] for row in csv.DictReader(open(tables["kinds"]), delimiter="\t")}
power = defaultdict(lambda: defaultdict(float))
split = 0.0
for row in csv.DictReader(open(tables["power"]), delimiter="\t"):
    instance = row["instance"]
    if instance not in kinds:
        fail(f"{instance} is missing from {tables['kinds']}")
    watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) * 1e-3
    weights = {named[instance]: 1.0} if named.get(instance) else (shares.get(instance) or {"unattributed": 1.0})
    if len(weights) > 1:
        split += watts
    for unit, weight in weights.items():
        power[unit][kinds[instance]] += watts * weight

columns = ["macro", "sequential", "clock", "combinational"]
total = sum(sum(record.values()) for record in power.values()) * 1e3
with open(args.output, "w") as table:
    table.write("unit\t" + "\t".join(f"{kind}_mw" for kind in columns) + "\ttotal_mw\tshare\n")
    for unit, record in sorted(power.items(), key=lambda item: -sum(item[1].values())):
        values = [record[kind] * 1e3 for kind in columns]
        table.write(f"{unit}\t" + "\t".join(f"{value:.3f}" for value in values) +
                    f"\t{sum(values):.3f}\t{100 * sum(values) / total:.1f}\n")
    sums = [sum(record[kind] for record in power.values()) * 1e3 for kind in columns]
    table.write("total\t" + "\t".join(f"{value:.3f}" for value in sums) + f"\t{total:.3f}\t100.0\n")

difference = 100 * (total - total_signoff) / total_signoff
print(f"area-power: {args.top} {total:.3f} mW by unit, sign-off {total_signoff:.3f} mW ({difference:+.3f} %), "
      f"{split * 1e3:.3f} mW split over several units, {sum(power['unattributed'].values()) * 1e3:.3f} mW unattributed")
if abs(difference) > args.tolerance:
    fail(f"{args.top} total {total:.3f} mW is {difference:+.2f} % from the sign-off run's {total_signoff:.3f} mW "
         f"(at most {args.tolerance} % allowed)")
