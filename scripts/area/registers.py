import argparse
import os
import re
from collections import Counter, defaultdict

from cones import backward, connect, forward
from netlist import kind_of, output_bits, read_liberty, read_verilog

parser = argparse.ArgumentParser()
parser.add_argument("flat_netlist")
parser.add_argument("hier_netlist")
parser.add_argument("top")
parser.add_argument("output_dir")
parser.add_argument("--modules", required=True, help="comma-separated module names")
parser.add_argument("--liberty", nargs="+", required=True)
args = parser.parse_args()

liberty = read_liberty(args.liberty)


def register_of(instance):
    return re.sub(r"\[\d+\]", "", instance.split("$", 1)[0])


# flops by register, flat
flops = Counter(register_of(instance) for cell_type, instance, pins in read_verilog(args.flat_netlist)[args.top]
                if kind_of(cell_type) == "flop")
with open(os.path.join(args.output_dir, f"{args.top}_registers.tsv"), "w") as table:
    table.write("register\tflops\n")
    for register, count in sorted(flops.items(), key=lambda item: (item[0].split(".")[0], -item[1])):
        table.write(f"{register}\t{count}\n")

# logic by endpoint, hierarchical
text = open(args.hier_netlist).read()
modules = read_verilog(args.hier_netlist)
for unit in args.modules.split(","):
    module = next((name for name in modules if name == unit or name.startswith(unit + "$")), None)
    if module is None:
        raise SystemExit(f"registers.py: module {unit} is not in {args.hier_netlist}")
    body = text[text.index(module + " ("):]
    ports = output_bits(body[:body.index("endmodule")])
    cells = modules[module]
    types = {instance: cell_type for cell_type, instance, pins in cells}
    sinks, outputs, inputs = connect(cells, liberty)
    drivers = {net: instance for instance, nets in outputs.items() for net in nets}

    def label_of(instance, pin=None):
        if types[instance] in modules:
            return "submodule " + re.sub(r"\[\d+\]", "[*]", instance)
        if types[instance] not in liberty or kind_of(types[instance]) in ("flop", "clock_gate", "macro"):
            return "register " + register_of(instance)
        return None

    logic = [instance for instance in types if label_of(instance) is None]
    shares = forward(logic, label_of, lambda net: "output " + re.sub(r"\[\d+\]$", "", net) if net in ports else None,
                     sinks, outputs)
    shares.update(backward([i for i in logic if not shares[i]], label_of, lambda net: None, drivers, inputs))

    cells_by = defaultdict(float)
    area_by = defaultdict(float)
    for instance in logic:
        for label, weight in (shares[instance] or {"(no endpoint)": 1.0}).items():
            cells_by[label] += weight
            area_by[label] += weight * liberty[types[instance]]["area"]
    with open(os.path.join(args.output_dir, f"{unit}_logic_by_endpoint.tsv"), "w") as table:
        table.write("endpoint\tcells\tarea_um2\n")
        for label in sorted(cells_by, key=lambda name: -cells_by[name]):
            table.write(f"{label}\t{cells_by[label]:.0f}\t{area_by[label]:.1f}\n")
