#!/usr/bin/env python3
# usage: scripts/clock_tree/summary.py OUT --build DIR [--cell-area UM2], after the sessions of
# hold_paths.tcl (FF, func and shift) and clock_sinks.tcl (SS, FF and TT) have written into OUT
import argparse
import collections
import csv
import gzip
import json
import math
import os
import re
import statistics
import sys

PS = 1e12


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"missing or empty file {path}")
    return path


def read_table(path):
    with open(need(path)) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Missing(f"{path} holds no rows")
    return rows


def read_paths(path):
    with open(need(path)) as handle:
        checks = json.load(handle).get("checks")
    if not checks:
        raise Missing(f"{path} holds no paths")
    return {check["endpoint"]: check for check in checks}


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Missing(f"{what} is not a number: {text!r}")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "partition"


def mean(values):
    return statistics.mean(values) if values else float("nan")


def spread(values):
    return max(values) - min(values) if values else float("nan")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# liberty tables of one cell

def liberty_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Missing(f"no cell {cell} in {path}")
    end = text.find("\n  cell (", start + 1)
    body = text[start:end if end > 0 else len(text)]
    area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
    if not area:
        raise Missing(f"no area for {cell} in {path}")
    tables = {}
    for kind in ("cell_rise", "cell_fall"):
        match = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);\s*values\s*\((.*?)\);",
                          body, re.S)
        if not match:
            raise Missing(f"no {kind} table for {cell} in {path}")
        slews = [float(x) for x in match.group(1).split(",")]
        loads = [float(x) for x in match.group(2).split(",")]
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
            raise Missing(f"{kind} table of {cell} in {path} does not match its indices")
        tables[kind] = (slews, loads, rows)
    return float(area.group(1)), tables


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + tl * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + tl * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + ts * (high - low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder of the sessions' tables")
    parser.add_argument("--build", required=True)
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--design", default="rlc_window")
    parser.add_argument("--margin", type=float, default=20.0, help="the flow's hold margin (ps)")
    parser.add_argument("--slew", type=float, default=20.0, help="input slew of a delay stage (ps)")
    parser.add_argument("--load", type=float, default=1.44, help="load of a delay stage (fF)")
    parser.add_argument("--derate", type=float, default=0.95, help="early cell derate of the constraints")
    parser.add_argument("--cell-area", type=float, help="standard-cell area of the partition (um2)")
    args = parser.parse_args()
    out = args.out
    lines = []

    def say(text=""):
        lines.append(text)

    # clock sinks at each corner
    sinks = {corner: {row["pin"]: row for row in read_table(f"{out}/clock_sinks_{corner}.tsv")} for corner in ("SS", "FF", "TT")}
    nets_tt = read_table(f"{out}/clock_nets_TT.tsv")
    for corner, table in sinks.items():
        for row in table.values():
            row["arrival"] = number(row["arrival_ps"], f"arrival of {row['pin']} at {corner}")
            row["slew"] = number(row["slew_ps"], f"slew of {row['pin']} at {corner}")
            row["xy"] = (number(row["x_um"], "x"), number(row["y_um"], "y"))
    kinds = {}
    for row in sinks["FF"].values():
        kinds[row["pin"].rsplit("/", 1)[0]] = row["kind"]

    # hold paths, as timed and without the buffers, in both modes
    paths = {}
    for mode in ("func", "shift"):
        for state in ("kept", "removed"):
            paths[mode, state] = read_paths(f"{out}/hold_paths_FF_{mode}_{state}.json")
    endpoints = set(paths["func", "kept"])
    for key, table in paths.items():
        if set(table) != endpoints:
            raise Missing(f"the endpoints of {key} differ from those of func as timed")
    identical = all(paths["func", state][end]["slack"] == paths["shift", state][end]["slack"]
                    for state in ("kept", "removed") for end in endpoints)

    # the input ports' reference register, from the output checks
    references = {check["target_clock_path"][-1]["pin"] for check in paths["func", "kept"].values()
                  if check["type"] == "output_delay" and check.get("target_clock_path")}
    if len(references) != 1:
        raise Missing(f"expected one reference register for the port budgets, found {sorted(references)}")
    reference = references.pop()

    def register_class(pin):
        if pin == "port":
            return "port"
        row = sinks["FF"].get(pin)
        if row is None:
            raise Missing(f"{pin} launches or captures a hold path and is no clock sink")
        if row["kind"] == "macro":
            return "macro"
        return "gated" if row["gate"] != "-" else "ungated"

    def pin_kind(endpoint):
        if "/" not in endpoint:
            return "port"
        instance, pin = endpoint.rsplit("/", 1)
        kind = kinds.get(instance)
        if kind == "register":
            return pin if pin in ("D", "SI", "SE") else "other"
        if kind == "gate":
            return "ENA" if pin == "ENA" else "other"
        if kind == "macro":
            return "macro"
        return "other"

    # per endpoint, without the buffers
    rows = {}
    for end in endpoints:
        kept = paths["func", "kept"][end]
        removed = paths["func", "removed"][end]
        capture_pin = removed["target_clock_path"][-1]["pin"]
        capture = removed["target_clock_path"][-1]["arrival"] * PS
        if removed.get("source_clock_path"):
            launch_pin = removed["source_clock_path"][-1]["pin"]
            launch = removed["source_clock_path"][-1]["arrival"] * PS
            if launch_pin not in sinks["FF"]:
                raise Missing(f"{launch_pin} launches a hold path and is no clock sink")
            launch_nominal = sinks["FF"][launch_pin]["arrival"]
        else:
            launch_pin = "port"
            launch = None
            launch_nominal = sinks["FF"][reference]["arrival"]
        rows[end] = dict(
            kind=pin_kind(end), unit=unit_of(end) if "/" in end else "port",
            launch_pin=launch_pin, capture_pin=capture_pin,
            launch_class=register_class(launch_pin), capture_class=register_class(capture_pin),
            kept=kept["slack"] * PS, removed=removed["slack"] * PS,
            removed_shift=paths["shift", "removed"][end]["slack"] * PS,
            capture=capture, launch=launch, crpr=removed["crpr"] * PS, margin=removed["margin"] * PS,
            arrival=removed["data_arrival_time"] * PS, required=removed["required_time"] * PS,
            capture_nominal=sinks["FF"][capture_pin]["arrival"], launch_nominal=launch_nominal)

    # ports launch at the early arrival of their reference register
    references = read_table(f"{out}/reference_FF_func.tsv")
    if len(references) != 1 or references[0]["pin"] != reference:
        raise Missing(f"reference_FF_func.tsv does not name {reference}")
    reference_early = number(references[0]["early_ps"], "early arrival of the reference register")
    for row in rows.values():
        if row["launch_pin"] == "port":
            row["launch"] = reference_early
        row["data_path"] = row["arrival"] - row["launch"]
    for row in rows.values():
        # slack with launch and capture clocked together: no skew, no derate on the clock, no pessimism to remove
        row["zero_skew"] = row["removed"] + (row["capture"] - row["launch"]) + row["crpr"]
        row["skew"] = row["capture"] - row["launch"]
        row["skew_nominal"] = row["capture_nominal"] - row["launch_nominal"]
        row["uncertainty"] = row["required"] - row["capture"] - row["margin"] - row["crpr"]

    uncertainties = collections.Counter(round(row["uncertainty"], 0) for row in rows.values() if row["kind"] in ("D", "SI"))
    if len(uncertainties) != 1:
        raise Missing(f"the register checks do not share one hold uncertainty: {uncertainties.most_common(5)}")
    uncertainty = uncertainties.most_common(1)[0][0]

    # hold buffers, each given to the served endpoint with the least slack without buffers
    buffers = read_table(f"{out}/hold_buffers_FF_func.tsv")
    served = {}
    for buffer in buffers:
        ends = [end for end in buffer["endpoints"].split(",") if end]
        if not ends:
            raise Missing(f"hold buffer {buffer['buffer']} reaches no endpoint")
        # an endpoint without a path is one that neither mode times (an SE pin behind scan_en)
        buffer["ends"] = ends
        timed = [end for end in ends if end in rows]
        buffer["owner"] = min(timed, key=lambda end: rows[end]["removed"]) if timed else None
        buffer["delay"] = args.derate * min(number(buffer["cell_rise_ps"], "rise"), number(buffer["cell_fall_ps"], "fall"))
        if timed:
            served.setdefault(buffer["owner"], []).append(buffer)
    margin = args.margin

    def need_mode(end):
        if end is None:
            return "untimed"
        row = rows[end]
        func = row["removed"] < margin
        shift = row["removed_shift"] < margin
        return "both" if func and shift else "func" if func else "shift" if shift else "none"

    # 1 hold buffers by endpoint pin and mode
    say(f"Hold buffers: {len(buffers)} ({', '.join(f'{n} {c}' for c, n in collections.Counter(b['cell'] for b in buffers).most_common())})")
    say(f"Endpoints timed at FF: {len(endpoints)}; func and shift {'give identical' if identical else 'differ in'} hold slacks")
    say(f"Hold uncertainty {uncertainty:.0f} ps, flow margin {margin:.0f} ps, ports launched at {reference} ({reference_early:.1f} ps)")
    say()
    say("1. Buffers by the pin kind of the endpoints they reach, and the mode whose check needs them")
    say(f"   (needed: the endpoint's slack without the buffers is under {margin:.0f} ps; under 0 ps in brackets)")
    table = collections.Counter()
    for buffer in buffers:
        kind = "+".join(sorted({pin_kind(end) for end in buffer["ends"]}))
        mode = need_mode(buffer["owner"])
        negative = mode != "untimed" and rows[buffer["owner"]]["removed"] < 0
        table[kind, mode] += 1
        table[kind, "negative"] += negative
        table[kind, "all"] += 1
    say(f"   {'pin kind':18s} {'buffers':>8s} {'both':>6s} {'func':>6s} {'shift':>6s} {'none':>6s} {'untimed':>8s} {'(<0)':>6s}")
    for kind in sorted({key[0] for key in table}, key=lambda k: -table[k, "all"]):
        say(f"   {kind:18s} {table[kind, 'all']:8d} {table[kind, 'both']:6d} {table[kind, 'func']:6d} {table[kind, 'shift']:6d} "
            f"{table[kind, 'none']:6d} {table[kind, 'untimed']:8d} {table[kind, 'negative']:6d}")
    ends_served = sorted({end for buffer in buffers for end in buffer["ends"]})
    kinds_served = collections.Counter(pin_kind(end) for end in ends_served)
    say(f"   endpoints reached: {len(ends_served)} ({', '.join(f'{n} {k}' for k, n in kinds_served.most_common())})")
    chains = collections.Counter(len(b["loads"].split(",")) for b in buffers)
    say(f"   loads per buffer: {dict(sorted(chains.items()))}; driven by another hold buffer: {sum(1 for b in buffers if b['driver'].split('/')[0].startswith('hold'))}")
    say()

    # 2 by class
    say("2. Endpoints needing buffers by launch and capture class (FF, slack without the buffers under the margin)")
    say("   skew is capture minus launch arrival: nominal from the tree without derates, timed with derates and pessimism removal")
    say(f"   {'launch':8s} {'capture':8s} {'pin':6s} {'ends':>6s} {'need':>6s} {'bufs':>6s} {'nominal':>8s} {'timed':>7s} {'path':>7s} {'hold':>6s}")
    groups = collections.defaultdict(list)
    for end, row in rows.items():
        pin = row["kind"] if row["kind"] in ("D", "SI") else "other"
        groups[row["launch_class"], row["capture_class"], pin].append(end)
    for key in sorted(groups, key=lambda k: -len(groups[k])):
        ends = groups[key]
        needing = [end for end in ends if rows[end]["removed"] < margin]
        count = sum(len(served.get(end, [])) for end in ends)
        if not needing and not count:
            continue
        say(f"   {key[0]:8s} {key[1]:8s} {key[2]:6s} {len(ends):6d} {len(needing):6d} {count:6d} "
            f"{mean([rows[e]['skew_nominal'] for e in needing]):8.1f} {mean([rows[e]['skew'] + rows[e]['crpr'] for e in needing]):7.1f} "
            f"{mean([rows[e]['data_path'] for e in needing]):7.1f} {mean([rows[e]['margin'] for e in needing]):6.1f}")
    say()
    say(f"   {'unit':14s} {'need':>6s} {'bufs':>6s} {'SI':>6s} {'D':>6s} {'other':>6s} {'nominal':>8s} {'path':>7s}")
    units = collections.defaultdict(list)
    for end, row in rows.items():
        if row["removed"] < margin or end in served:
            units[row["unit"]].append(end)
    for unit in sorted(units, key=lambda u: -len(units[u])):
        ends = units[unit]
        needing = [end for end in ends if rows[end]["removed"] < margin]
        pins = collections.Counter(rows[end]["kind"] for end in needing)
        say(f"   {unit:14s} {len(needing):6d} {sum(len(served.get(end, [])) for end in ends):6d} {pins['SI']:6d} {pins['D']:6d} "
            f"{len(needing) - pins['SI'] - pins['D']:6d} {mean([rows[e]['skew_nominal'] for e in needing]):8.1f} {mean([rows[e]['data_path'] for e in needing]):7.1f}")
    unneeded = [b for b in buffers if b["owner"] is None or rows[b["owner"]]["removed"] >= margin]
    say(f"   buffers whose every endpoint has {margin:.0f} ps or more without them: {len(unneeded)}")
    say()

    # scan hops by clock branch
    chains_file = f"{args.build}/{args.design}/results/asap7/{args.design}/base/scan_chains.txt"
    order = collections.defaultdict(list)
    with open(need(chains_file)) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise Missing(f"unparsed line in {chains_file}: {line.strip()}")
            order[int(fields[0])].append((int(fields[1]), fields[3].replace("\\", "")))
    hops = collections.defaultdict(list)
    for chain, flops in order.items():
        flops.sort()
        for (_, first), (_, second) in zip(flops, flops[1:]):
            a = sinks["FF"].get(f"{first}/CLK")
            b = sinks["FF"].get(f"{second}/CLK")
            if a is None or b is None:
                raise Missing(f"scan flop {first} or {second} is no clock sink")
            if a["driver"] == b["driver"]:
                branch = "same leaf"
            elif a["gate"] != "-" and a["gate"] == b["gate"]:
                branch = "same gate, other leaf"
            elif a["gate"] == "-" and b["gate"] == "-":
                branch = "ungated, other leaf"
            elif a["gate"] != "-" and b["gate"] != "-":
                branch = "other gate"
            else:
                branch = "gated and ungated"
            end = f"{second}/SI"
            if end not in rows:
                raise Missing(f"scan hop to {end} has no hold path")
            hops[branch].append(rows[end])
    say(f"   scan hops by clock branch of the two flops ({sum(len(v) for v in hops.values())} in {len(order)} chains):")
    say(f"   {'branch':22s} {'hops':>5s} {'<20':>5s} {'<0':>5s} {'slack':>6s} {'zero':>6s} {'<20':>5s}")
    for branch in sorted(hops, key=lambda b: -len(hops[b])):
        members = hops[branch]
        say(f"   {branch:22s} {len(members):5d} {sum(1 for r in members if r['removed'] < margin):5d} {sum(1 for r in members if r['removed'] < 0):5d} "
            f"{statistics.median(r['removed'] for r in members):6.1f} {statistics.median(r['zero_skew'] for r in members):6.1f} "
            f"{sum(1 for r in members if r['zero_skew'] < margin):5d}")
    say("   (slack without the buffers as timed and at zero skew, medians in ps)")
    say()

    # 3 zero skew
    flavour = "RVT"
    invbuf = f"{args.flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_{flavour}_FF_nldm_220122.lib.gz"
    cells = {}
    for cell in ("HB1xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"):
        area, tables = liberty_cell(invbuf, cell)
        delay = min(interpolate(tables["cell_rise"], args.slew, args.load), interpolate(tables["cell_fall"], args.slew, args.load))
        cells[cell] = (area, delay, args.derate * delay)
    measured = sorted(b["delay"] for b in buffers if b["cell"] == "HB4xp67_ASAP7_75t_R")
    say(f"3. Zero skew: launch and capture clocked together (no skew, no clock derate, no pessimism to remove)")
    say(f"   stage delay at FF, input slew {args.slew:g} ps and load {args.load:g} fF, early derate {args.derate:g} applied:")
    for cell, (area, delay, early) in cells.items():
        say(f"     {cell:22s} {delay:6.1f} ps, {early:6.1f} ps derated")
    say(f"     HB4xp67 in the design: median {statistics.median(measured):.1f} ps derated, lesser of rise and fall")
    for threshold in (margin, 0.0, margin + 5.0, margin - 10.0):
        under = [end for end, row in rows.items() if row["zero_skew"] < threshold]
        pins = collections.Counter(rows[end]["kind"] for end in under)
        say(f"   endpoints under {threshold:4.0f} ps at zero skew: {len(under):5d} ({', '.join(f'{n} {k}' for k, n in pins.most_common(4))})")
    under = [end for end, row in rows.items() if row["zero_skew"] < margin]
    say(f"   as timed now, under {margin:.0f} ps without buffers: {sum(1 for row in rows.values() if row['removed'] < margin)}")
    for cell in ("HB4xp67_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R"):
        stage = cells[cell][2]
        stages = [math.ceil((margin - rows[end]["zero_skew"]) / stage) for end in under]
        spread_stages = collections.Counter(stages)
        say(f"   {cell}: {sum(stages)} stages for {len(under)} endpoints at {stage:.1f} ps a stage ({dict(sorted(spread_stages.items()))})")
    for label, key in (("at zero skew", "zero_skew"), ("as timed now", "removed")):
        deficits = sorted(margin - row[key] for row in rows.values() if row[key] < margin)
        if deficits:
            say(f"   deficit {label}: median {statistics.median(deficits):.1f} ps, 90% {deficits[int(0.9 * (len(deficits) - 1))]:.1f} ps, "
                f"worst {deficits[-1]:.1f} ps, {sum(1 for d in deficits if d > cells['HB1xp67_ASAP7_75t_R'][2])} over one HB1xp67 stage")
    for cell in ("HB4xp67_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R"):
        stages = sum(math.ceil((margin - rows[end]["zero_skew"]) / cells[cell][2]) for end in under)
        say(f"   area at zero skew with {cell}: {stages * cells[cell][0]:.1f} um2")
    by_class = collections.Counter((rows[end]["launch_class"], rows[end]["capture_class"], rows[end]["kind"]) for end in under)
    say(f"   by class: {', '.join(f'{k[0]}>{k[1]} {k[2]} {v}' for k, v in by_class.most_common(8))}")
    si = [row for row in rows.values() if row["kind"] == "SI" and row["launch_class"] != "port"]
    say(f"   SI hops: data path median {statistics.median(r['data_path'] for r in si):.1f} ps, hold time median {statistics.median(r['margin'] for r in si):.1f} ps, "
        f"zero-skew slack median {statistics.median(r['zero_skew'] for r in si):.1f} ps")
    say()

    # 4 skew by group, SS without derates as the clock insertion script measures
    for corner in ("SS", "FF"):
        table = sinks[corner]
        registers = [row for row in table.values() if row["kind"] == "register"]
        gated = [row for row in registers if row["gate"] != "-"]
        ungated = [row for row in registers if row["gate"] == "-"]
        arrivals = [row["arrival"] for row in registers]
        say(f"4. Clock arrival at {corner} (derates removed, latest rise)")
        say(f"   registers {len(registers)}: mean {mean(arrivals):.1f}, {min(arrivals):.1f} to {max(arrivals):.1f}, skew {spread(arrivals):.1f} ps")
        say(f"   behind register gates {len(gated)}: mean {mean([r['arrival'] for r in gated]):.1f}, {min(r['arrival'] for r in gated):.1f} to {max(r['arrival'] for r in gated):.1f} ps")
        say(f"   ungated {len(ungated)}: mean {mean([r['arrival'] for r in ungated]):.1f}, {min(r['arrival'] for r in ungated):.1f} to {max(r['arrival'] for r in ungated):.1f} ps")
        ungated_mean = mean([r["arrival"] for r in ungated])
        for row in sorted((r for r in table.values() if r["kind"] == "macro"), key=lambda r: r["arrival"]):
            say(f"   macro {row['pin']:40s} {row['arrival']:6.1f} ps ({row['arrival'] - ungated_mean:+.1f} from the ungated mean, gate {row['gate']})")
        gates = collections.defaultdict(list)
        for row in gated:
            gates[row["gate"]].append(row)
        gate_rows = []
        for gate, members in gates.items():
            gate_pin = table.get(f"{gate}/CLK")
            if gate_pin is None:
                raise Missing(f"gate {gate} has no clock pin in the sinks of {corner}")
            values = [m["arrival"] for m in members]
            centroid = (mean([m["xy"][0] for m in members]), mean([m["xy"][1] for m in members]))
            distances = [manhattan(m["xy"], centroid) for m in members]
            gate_rows.append(dict(gate=gate, unit=unit_of(gate), count=len(members), mean=mean(values), spread=spread(values),
                                  clock=gate_pin["arrival"], offset=manhattan(gate_pin["xy"], centroid),
                                  radius=mean(distances), reach=max(distances), levels=max(int(m["buffers"]) for m in members)))
        with open(f"{out}/gates_{corner}.tsv", "w") as handle:
            fields = ["gate", "unit", "count", "mean", "spread", "clock", "offset", "radius", "reach", "levels"]
            handle.write("\t".join(fields) + "\n")
            for row in sorted(gate_rows, key=lambda r: r["gate"]):
                handle.write("\t".join(f"{row[f]:.2f}" if isinstance(row[f], float) else str(row[f]) for f in fields) + "\n")
        say(f"   {len(gate_rows)} register gates, by unit (arrival mean range, widest spread, gate to centroid, registers to centroid mean and max, um):")
        say(f"   {'unit':12s} {'gates':>5s} {'regs':>5s} {'mean from':>9s} {'to':>6s} {'spread':>6s} {'offset':>6s} {'worst':>6s} {'radius':>6s} {'reach':>6s}")
        for unit in sorted({g["unit"] for g in gate_rows}):
            members = [g for g in gate_rows if g["unit"] == unit]
            say(f"   {unit:12s} {len(members):5d} {sum(g['count'] for g in members):5d} {min(g['mean'] for g in members):9.1f} {max(g['mean'] for g in members):6.1f} "
                f"{max(g['spread'] for g in members):6.1f} {mean([g['offset'] for g in members]):6.1f} {max(g['offset'] for g in members):6.1f} "
                f"{mean([g['radius'] for g in members]):6.1f} {max(g['reach'] for g in members):6.1f}")
        say(f"   gates' own clock pins: {min(g['clock'] for g in gate_rows):.1f} to {max(g['clock'] for g in gate_rows):.1f} ps, "
            f"gate to register mean {min(g['mean'] - g['clock'] for g in gate_rows):.1f} to {max(g['mean'] - g['clock'] for g in gate_rows):.1f} ps")
        for row in sorted(gate_rows, key=lambda r: -r["offset"])[:3]:
            say(f"   farthest: {row['gate']} {row['count']} registers, {row['offset']:.1f} um from their centroid, radius {row['radius']:.1f} um, spread {row['spread']:.1f} ps")
        for row in sorted(gate_rows, key=lambda r: r["mean"])[:2] + sorted(gate_rows, key=lambda r: -r["mean"])[:2]:
            say(f"   early/late: {row['gate']} {row['count']} registers at {row['mean']:.1f} ps mean, spread {row['spread']:.1f} ps")
        say()

    # slew at TT by driver class
    say("4. Clock slew at TT at the loads of each net, by the class of its driver")
    say(f"   {'class':14s} {'nets':>5s} {'pins':>6s} {'worst':>6s} {'mean':>6s} {'over 40':>7s}")
    classes = collections.defaultdict(list)
    for net in nets_tt:
        net["worst"] = number(net["worst_slew_ps"], f"slew on {net['net']}")
        name = net["driver_class"]
        if name == "leaf":
            name = "leaf (gated)" if net["gate"] != "-" else "leaf"
        classes[name].append(net)
    for name in sorted(classes, key=lambda n: -max(x["worst"] for x in classes[n])):
        members = classes[name]
        say(f"   {name:14s} {len(members):5d} {sum(int(x['register_pins']) + int(x['other_pins']) for x in members):6d} "
            f"{max(x['worst'] for x in members):6.1f} {mean([x['worst'] for x in members]):6.1f} {sum(1 for x in members if x['worst'] > 40):7d}")
    for net in sorted(nets_tt, key=lambda n: -n["worst"])[:6]:
        say(f"   worst: {net['worst']:5.1f} ps at {net['worst_pin']} on {net['net']} ({net['driver_class']}, {net['driver_cell']}, "
            f"{int(net['register_pins']) + int(net['other_pins'])} loads)")
    registers_tt = [row for row in sinks["TT"].values() if row["kind"] == "register"]
    worst = max(registers_tt, key=lambda r: r["slew"])
    say(f"   worst register clock pin: {worst['slew']:.1f} ps at {worst['pin']} (driver {worst['driver']})")
    say()

    # 5 area
    say("5. Area of the hold buffers (Liberty)")
    total = 0.0
    used = collections.Counter(b["cell"] for b in buffers)
    for cell, count in used.items():
        if cell not in cells:
            area, _ = liberty_cell(invbuf, cell)
            cells[cell] = (area, None, None)
        area = cells[cell][0]
        total += count * area
        say(f"   {cell:22s} {count:5d} x {area:.5f} = {count * area:8.2f} um2")
    say(f"   HB1xp67 {cells['HB1xp67_ASAP7_75t_R'][0]:.5f} um2, HB4xp67 {cells['HB4xp67_ASAP7_75t_R'][0]:.5f} um2, BUFx2 {cells['BUFx2_ASAP7_75t_R'][0]:.5f} um2")
    if args.cell_area:
        say(f"   total {total:.2f} um2, {100 * total / args.cell_area:.2f}% of {args.cell_area:g} um2")
    else:
        say(f"   total {total:.2f} um2")

    # endpoint table
    with open(f"{out}/endpoints_FF.tsv", "w") as handle:
        fields = ["kind", "unit", "launch_pin", "launch_class", "capture_pin", "capture_class", "kept", "removed", "zero_skew",
                  "skew", "skew_nominal", "crpr", "data_path", "margin"]
        handle.write("endpoint\tbuffers\t" + "\t".join(fields) + "\n")
        for end in sorted(rows):
            row = rows[end]
            values = [f"{row[f]:.2f}" if isinstance(row[f], float) else str(row[f]) for f in fields]
            handle.write(f"{end}\t{len(served.get(end, []))}\t" + "\t".join(values) + "\n")
    with open(f"{out}/summary.txt", "w") as handle:
        handle.write(f"written by scripts/clock_tree/summary.py from {os.path.abspath(out)} (build {os.path.abspath(args.build)})\n\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        print(f"clock_tree: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
