"""Writes the ECO configuration's [frozen] table from the released database and the ECO's netlist
stage: every cell that the ECO removed, and every flip-flop that it added, is listed under except.

usage: openroad -python -exit scripts/eco_frozen.py START_ODB NETLIST_STAGE_ODB OUTPUT_TOML
"""
import sys

import odb


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        # sign-off names cells without the database's escapes
        found[inst.getName().replace("\\", "")] = master.getName()
    return found


start_path, stage_path, output = sys.argv[1:4]
start = cells(start_path)
stage = cells(stage_path)
removed = sorted(name for name in start if name not in stage)
added_flops = sorted(name for name, master in stage.items()
                     if name not in start and master.startswith("SDF"))
if not removed and not added_flops:
    sys.exit("eco_frozen: the netlist stage changed nothing")


def names(items):
    return "[\n" + "".join(f'  "{name}",\n' for name in items) + "]"


with open(output, "w") as toml:
    toml.write(f"""# written by scripts/eco_frozen.py from {start_path.split('build/', 1)[-1]} and
# {stage_path.split('build/', 1)[-1]}
[frozen]
start = "build/rlc_window/results/asap7/rlc_window/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old cones of the changed registers ({len(removed)} cells, removed registers among them), and adds flip-flops ({len(added_flops)}) that join the clock tree's leaf nets"
except = {names(removed + added_flops)}
""")
print(f"eco_frozen: {len(removed)} removed cells and {len(added_flops)} added flops listed in {output}")
