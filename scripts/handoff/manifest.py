import argparse
import datetime
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ["rlc_window", "lectoure_rlc"]
CORNERS = ["slow", "fast", "typical"]

parser = argparse.ArgumentParser()
parser.add_argument("handoff")
parser.add_argument("--check", action="store_true", help="only look for missing or empty views")
parser.add_argument("--signoff", default="build/signoff")
parser.add_argument("--kit", default="build/kit/macros.mk")
parser.add_argument("--variant", default="base")
parser.add_argument("--release", default="2.0")
arguments = parser.parse_args()
handoff = arguments.handoff
suffix = ""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# views and where each comes from
sources = {}
for level in LEVELS:
    results = f"build/{level}/results/asap7/{level}/{arguments.variant}"
    run = f"{arguments.signoff}/{level}{suffix}"
    sources[f"{level}/{level}.gds"] = f"{results}/6_final.gds"
    sources[f"{level}/{level}.v"] = f"{run}/layout/final.v"
    for corner in ["SS", "FF"]:
        sources[f"{level}/{level}_{corner}.spef"] = f"{run}/parasitics/{corner}.spef"
    for mode in ["func", "shift"]:
        sources[f"{level}/{level}.{mode}.sdc"] = f"write_sdc after constraints/{level}.{mode}.sdc"
sources["rlc_window/rlc_window.lef"] = "flow/lectoure_rlc/partition_views.tcl on 6_final.odb"
sources["lectoure_rlc/lectoure_rlc.lef"] = "scripts/handoff/top_views.tcl on 6_final.odb"
for corner in CORNERS:
    sources[f"rlc_window/rlc_window_{corner}.lib"] = f"flow/lectoure_rlc/partition_views.tcl, {corner} corner alone"
    sources[f"lectoure_rlc/lectoure_rlc_{corner}.lib"] = f"scripts/handoff/top_views.tcl, {corner} corner alone"
sources["kit/setup.sh"] = "kit/setup.sh"
sources["kit/macros.mk"] = f"{arguments.kit}, written by kit/setup.sh"
with open(arguments.kit) as kit:
    for line in kit:
        match = re.match(r"MACRO_(LEFS|LIBS)\s*=(.*)", line)
        if match:
            for path in match.group(2).split():
                sources[f"kit/{os.path.basename(path)}"] = path

missing = [name for name in sources
           if not os.path.isfile(os.path.join(handoff, name)) or os.path.getsize(os.path.join(handoff, name)) == 0]
for name in missing:
    print(f"manifest: missing or empty view {name}", file=sys.stderr)
if missing:
    sys.exit(1)
if arguments.check:
    print(f"manifest: all {len(sources)} views present")
    sys.exit(0)

# what the read-back sessions recorded
readback = {}
for path in sorted(glob.glob(os.path.join(handoff, "work", "readback", "*.txt"))):
    with open(path) as record:
        for line in record:
            name, text = line.rstrip("\n").split("\t", 1)
            if text not in readback.setdefault(name, []):
                readback[name].append(text)
unread = {
    "kit/setup.sh": "not read back, it wrote build/kit/macros.mk for this build",
    "kit/macros.mk": "not read back, the files it names were",
}
for name in sources:
    if name not in readback and name not in unread:
        sys.exit(f"manifest: no read-back record of {name}")

# the sign-off runs behind the views
runs = []
signed_inputs = {}
for level in LEVELS:
    path = f"{arguments.signoff}/{level}{suffix}/report.json"
    with open(path) as data:
        report = json.load(data)
    statuses = {}
    for check, result in report["checks"].items():
        statuses.setdefault(result["status"], []).append(check)
    verdict = f"SIGNOFF {report['verdict']} {report['name']}: {len(statuses.pop('pass', []))} passed"
    for status, label in [("fail", "failed"), ("open", "open"), ("n/a", "not applicable")]:
        if status in statuses:
            verdict += f"; {label}: {', '.join(statuses.pop(status))}"
    for status, checks in statuses.items():
        verdict += f"; {status}: {', '.join(checks)}"
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    runs.append(f"run\t{level}{suffix}\t{verdict}\t{path} of {written:%Y-%m-%d %H:%M} UTC")
    for source, digest in report.get("inputs", {}).items():
        signed_inputs[digest] = source

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.splitlines()
tree = f"tree dirty, {len(changes)} changed or untracked files" if changes else "tree clean"

release = [f"release\t{arguments.release}\tas built from the released sources"]

lines = [
    "Lectoure-RLC hand-off views",
    f"commit\t{commit}\t{tree}",
    *release,
    f"built\t{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
    *runs,
    "",
    "file\tbytes\tsha256\tsource\tread back",
]
hashes = {}
for name, source in sources.items():
    path = os.path.join(handoff, name)
    hashes[name] = sha256(path)
    if hashes[name] in signed_inputs:
        source += f" (same sha256 as the sign-off input {signed_inputs[hashes[name]]})"
    lines.append("\t".join([name, str(os.path.getsize(path)), hashes[name], source,
                            "; ".join(readback.get(name, [])) or unread[name]]))

notes = [
    "The SDC files are self-contained. Each was written by write_sdc after its constraints were read on the "
    "signed-off netlist with both SPEF files and the clock tree taken as built, so the files that the "
    "constraints source are resolved into it, and every port budget names its reference register by pin.",
    "Each Liberty model was written in its own session with only its corner loaded, from the routed stage's "
    "SDC without set_driving_cell. The stripped copies are kept in work/.",
    "Read back means loaded by the tool named and checked as the last column says. No DRC, LVS or "
    "timing sign-off was run on the views here, and the slacks are figures of the read-back sessions only.",
    "The kit's macros have a typical view only, which serves every corner, and no layout, so their GDS cells are empty.",
]
for level in LEVELS:
    if hashes[f"{level}/{level}_SS.spef"] == hashes[f"{level}/{level}_FF.spef"]:
        notes.append(f"{level}_SS.spef and {level}_FF.spef are identical as extracted.")
lines += ["", *notes]

with open(os.path.join(handoff, "MANIFEST"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print(f"manifest: {len(sources)} views listed in {handoff}/MANIFEST")
