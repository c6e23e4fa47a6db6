import argparse
from collections import defaultdict

from netlist import kind_of, read_liberty, read_verilog

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("top")
parser.add_argument("output")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--unit", action="append", default=[], help="MODULE=NAME, a shared module counted as one unit")
args = parser.parse_args()

liberty = read_liberty(args.liberty)
modules = read_verilog(args.netlist)
shared = dict(item.split("=", 1) for item in args.unit)
stats = defaultdict(lambda: defaultdict(float))


def unit_of(path):
    for instance, module in reversed(path):
        if module in shared:
            return shared[module]
    return f"{path[0][0]} {path[0][1]}" if path else "top glue"


def walk(module, path):
    for cell_type, instance, pins in modules[module]:
        if cell_type in modules:
            walk(cell_type, path + [(instance, cell_type.split("$", 1)[0])])
            continue
        kind = kind_of(cell_type) if cell_type in liberty else "macro"
        record = stats["macros" if kind == "macro" else unit_of(path)]
        record["cells"] += 1
        record["area"] += liberty[cell_type]["area"] if cell_type in liberty else 0.0
        record[kind] += 1


walk(args.top, [])

macros = stats.pop("macros", defaultdict(float))
total = defaultdict(float)
for record in stats.values():
    for key, value in record.items():
        total[key] += value

with open(args.output, "w") as table:
    table.write("unit\tcells\tflops\tclock_gates\tbuf_inv\tlogic\tarea_um2\tcell_share\tarea_share\n")
    for unit, record in sorted(stats.items(), key=lambda item: -item[1]["area"]) + [("standard cells", total)]:
        table.write(f"{unit}\t{record['cells']:.0f}\t{record['flop']:.0f}\t{record['clock_gate']:.0f}\t"
                    f"{record['bufinv']:.0f}\t{record['logic'] + record['tie']:.0f}\t{record['area']:.1f}\t"
                    f"{100 * record['cells'] / total['cells']:.1f}\t{100 * record['area'] / total['area']:.1f}\n")
    table.write(f"macros and black boxes\t{macros['cells']:.0f}\t\t\t\t\t{macros['area']:.1f}\t\t\n")
