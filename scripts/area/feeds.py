import argparse
import re
from collections import defaultdict

from cones import backward, connect, forward
from netlist import kind_of, output_bits, read_liberty, read_verilog

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("top")
parser.add_argument("output")
parser.add_argument("--liberty", nargs="+", required=True)
args = parser.parse_args()

liberty = read_liberty(args.liberty)
cells = read_verilog(args.netlist)[args.top]
types = {instance: cell_type for cell_type, instance, pins in cells}
sinks, outputs, inputs = connect(cells, liberty)
drivers = {net: instance for instance, nets in outputs.items() for net in nets}
ports = output_bits(open(args.netlist).read())


def kind(instance):
    return kind_of(types[instance]) if types[instance] in liberty else "macro"


def unit_of_name(instance):
    if kind(instance) == "macro":
        return "macros and black boxes"
    if kind(instance) == "clock_gate":
        return "clock gates"
    head = instance.split(".", 1)[0]
    if head.startswith("u_") and "." in instance:
        return head
    if "$_" in instance:
        return "top glue"
    return None


def label_of_sink(instance, pin):
    # the inputs of a macro or a clock gate come from the unit that holds it
    if unit_of_name(instance) in ("macros and black boxes", "clock gates"):
        return instance.split(".", 1)[0] if "." in instance else "top glue"
    return unit_of_name(instance)


named = {instance: unit_of_name(instance) for instance in types}
unnamed = [instance for instance, unit in named.items() if unit is None]
shares = forward(unnamed, label_of_sink, lambda net: "top glue" if net in ports else None, sinks, outputs)
shares.update(backward([i for i in unnamed if not shares[i]], unit_of_name, lambda net: None, drivers, inputs))

stats = defaultdict(lambda: defaultdict(float))
for instance, cell_type in types.items():
    weights = {named[instance]: 1.0} if named[instance] else (shares[instance] or {"unattributed": 1.0})
    area = liberty[cell_type]["area"] if cell_type in liberty else 0.0
    for unit, weight in weights.items():
        stats[unit]["cells"] += weight
        stats[unit]["area"] += weight * area
        stats[unit][kind(instance)] += weight

stats.pop("macros and black boxes", None)
total = defaultdict(float)
for record in stats.values():
    for key, value in record.items():
        total[key] += value

with open(args.output, "w") as table:
    table.write("unit\tcells\tflops\tbuf_inv\tarea_um2\tcell_share\tarea_share\n")
    for unit, record in sorted(stats.items(), key=lambda item: -item[1]["area"]) + [("standard cells", total)]:
        table.write(f"{unit}\t{record['cells']:.0f}\t{record['flop']:.0f}\t{record['bufinv']:.0f}\t"
                    f"{record['area']:.1f}\t{100 * record['cells'] / total['cells']:.1f}\t"
                    f"{100 * record['area'] / total['area']:.1f}\n")
