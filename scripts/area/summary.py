import csv
import os
import sys

output_dir, designs = sys.argv[1], sys.argv[2:]


def read(name):
    path = os.path.join(output_dir, name)
    if not os.path.isfile(path):
        sys.exit(f"summary.py: {path} not found")
    return list(csv.DictReader(open(path), delimiter="\t"))


def row(rows, unit):
    return next(item for item in rows if item["unit"] == unit)


lines = []
with open(os.path.join(output_dir, "totals.tsv"), "w") as totals:
    totals.write("design\trun\tcells\tflops\tbuf_inv\tarea_um2\n")
    for design in designs:
        hier = read(f"{design}_units.tsv")
        flat = read(f"{design}_flat_units.tsv")
        runs = {"flat": row(flat, "standard cells"), "hierarchical": row(hier, "standard cells")}
        for run, record in runs.items():
            totals.write(f"{design}\t{run}\t{record['cells']}\t{record['flops']}\t{record['buf_inv']}\t{record['area_um2']}\n")

        flat_cells, hier_cells = int(runs["flat"]["cells"]), int(runs["hierarchical"]["cells"])
        macros = row(hier, "macros and black boxes")
        lines.append(f"{design}: {flat_cells} standard cells and {float(runs['flat']['area_um2']):.1f} um2 flat, "
                     f"{hier_cells} cells and {float(runs['hierarchical']['area_um2']):.1f} um2 with the hierarchy kept "
                     f"({hier_cells - flat_cells:+d} cells, {100 * (hier_cells - flat_cells) / flat_cells:+.1f} %).")
        lines.append(f"  {runs['flat']['flops']} flops flat and {runs['hierarchical']['flops']} kept, "
                     f"{macros['cells']} macros or black boxes ({float(macros['area_um2']):.1f} um2) not counted.")
        largest = [item for item in hier if item["unit"] not in ("standard cells", "macros and black boxes")][:4]
        lines.append("  largest units: " + ", ".join(f"{item['unit']} {float(item['area_um2']):.1f} um2 "
                                                     f"({item['area_share']} %)" for item in largest) + ".")

with open(os.path.join(output_dir, "summary.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
