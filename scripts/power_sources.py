"""usage: power_sources.py CONFIG SOURCES [--write]

Compares the [power] sources of a sign-off configuration with those that scripts/bump_sources.tcl
wrote from the layout, or writes them into the configuration with --write.
"""
import re
import sys

if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--write"):
    sys.exit(__doc__)
config_path, sources_path = sys.argv[1], sys.argv[2]
write = len(sys.argv) == 4

# each list from its opening line to its closing bracket, and nothing of the report between them
generated = open(sources_path).read().splitlines()
block = []
inside = False
for line in generated:
    if re.match(r"sources\.\w+ = \[$", line):
        inside = True
    if inside:
        block.append(line)
    if inside and line == "]":
        inside = False
if inside or sum(1 for line in block if line.startswith("sources.")) != 2:
    sys.exit(f"power_sources: FAIL: {sources_path} does not hold two closed source lists")
if any(not re.match(r'(sources\.\w+ = \[|  \["M9", [0-9.]+, [0-9.]+\],|\])$', line) for line in block):
    sys.exit(f"power_sources: FAIL: {sources_path} has a line that is no source point")

config = open(config_path).read().splitlines()
try:
    first = next(number for number, line in enumerate(config) if line.startswith("sources.VDD = ["))
    vss = next(number for number, line in enumerate(config) if line.startswith("sources.VSS = ["))
    last = next(number for number in range(vss, len(config)) if config[number] == "]")
except StopIteration:
    sys.exit(f"power_sources: FAIL: no sources.VDD and sources.VSS lists in {config_path}")
committed = config[first:last + 1]

points = sum(1 for line in block if line.strip().startswith("["))
if write:
    open(config_path, "w").write("\n".join(config[:first] + block + config[last + 1:]) + "\n")
    print(f"power_sources: {config_path} now holds the {points} points of {sources_path}")
elif committed != block:
    changed = sum(1 for old, new in zip(committed, block) if old != new) + abs(len(committed) - len(block))
    sys.exit(f"power_sources: FAIL: the sources in {config_path} differ from the layout's in {changed} lines; "
             "run make lectoure_rlc-power-sources and commit the configuration")
else:
    print(f"power_sources: PASS: {config_path} holds the layout's {points} points")
