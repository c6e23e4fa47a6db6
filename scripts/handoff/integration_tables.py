import argparse
import csv
import json
import math
import os
import re
import sys

TOP = "lectoure_rlc"
PARTITION = "rlc_window"
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = ["func", "shift"]
INTERFACES = [
    ("STATUS", r"status_"),
    ("New PDU", r"pdu_"),
    ("Release", r"rel_"),
    ("Retransmission", r"retx_"),
    ("Scan", r"scan_"),
    ("Register ring", r"ring_(in|out)"),
    ("Resets", r"(rst_n|ring_rst_n)$"),
]
GENERATOR = "scripts/handoff/integration_tables.py"


class TableError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"missing or empty file {path}")
    return path


def lines_of(path):
    with open(need(path)) as data:
        return data.read().splitlines()


def signed(value, digits=1):
    return f"{value:+,.{digits}f}"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def literal(name):
    return f"``{name}``"


def list_table(caption, header, rows, widths, note):
    text = [f".. {note}", "", f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise TableError(f"table '{caption}': row {row} has {len(row)} cells, not {len(header)}")
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(text) + "\n"


# sign-off reports
def read_report(path):
    with open(need(path)) as data:
        report = json.load(data)
    for key in ["verdict", "figures", "checks"]:
        if key not in report:
            raise TableError(f"{path} has no '{key}'")
    return report


def item(report, check, name):
    for entry in report["checks"][check]["items"]:
        if entry["name"] == name:
            return entry["text"]
    raise TableError(f"no item {check}/{name} in the report of {report.get('name')}")


def item_slack(report, check, name):
    text = item(report, check, name)
    match = re.match(r"(-?[\d.e+-]+) ns \(at least 0\), (\S+) to (\S+)$", text)
    if not match:
        raise TableError(f"unparsed slack item {check}/{name}: {text}")
    return float(match.group(1)) * 1000, match.group(2), match.group(3)


def notes(report, check):
    return report["checks"][check]["notes"]


def note_matching(report, check, pattern):
    for text in notes(report, check):
        match = re.search(pattern, text)
        if match:
            return match
    raise TableError(f"no note of {check} matches '{pattern}'")


def figure(report, name):
    if name not in report["figures"]:
        raise TableError(f"no figure {name} in the report of {report.get('name')}")
    return float(report["figures"][name])


# own checks
def read_summary(path):
    figures = {}
    verdicts = {}
    for line in lines_of(path):
        match = re.match(r"(\w+): FIGURE (\S+) (\S+) (\S+)$", line)
        if match:
            figures[(match.group(2), match.group(3))] = float(match.group(4))
            continue
        match = re.match(r"(\w+): (PASS|FAIL.*)$", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
            continue
        raise TableError(f"unparsed line in {path}: {line}")
    return figures, verdicts


# timing sessions of port_slacks.tcl and clock_arrival.tcl
def read_session(path):
    rows = [line.split("\t") for line in lines_of(path)]
    if rows[0][0] != "session" or rows[-1][0] != "end":
        raise TableError(f"{path} is not a finished session")
    return rows


def read_port_session(path):
    worst = {}
    ports = {}
    for row in read_session(path)[1:-1]:
        if row[0] == "worst" and len(row) == 3:
            worst[row[1]] = float(row[2])
        elif row[0] == "clock" and len(row) == 2:
            continue
        elif row[0] == "port" and len(row) == 5 and row[4] == "untimed":
            ports[(row[1], row[3])] = {"direction": row[2], "slack": None}
        elif row[0] == "port" and len(row) == 7:
            ports[(row[1], row[3])] = {"direction": row[2], "slack": float(row[4]), "from": row[5], "to": row[6]}
        else:
            raise TableError(f"unparsed line in {path}: {row}")
    return worst, ports


def read_lockup_session(path):
    transfers = {}
    for row in read_session(path)[1:-1]:
        if row[0] == "transfer" and len(row) == 7 and row[4] in ("hold", "setup"):
            if row[2] == row[3]:
                raise TableError(f"{row[1]} in {path} launches and captures on {row[2]}")
            transfers[(row[1], row[4])] = {"launch": row[2], "capture": row[3], "slack": float(row[5]), "to": row[6]}
        else:
            raise TableError(f"unparsed line in {path}: {row}")
    if not transfers:
        raise TableError(f"no lockup transfer in {path}")
    return transfers


def lockup_tolerance(sessions):
    # ring_clk later than clk eats the hold of a transfer into ring_clk and the setup of one out of it
    late = []
    early = []
    for transfers in sessions.values():
        for (latch, side), entry in transfers.items():
            into_ring = entry["capture"] == "ring_clk"
            if (side == "hold") == into_ring:
                late.append(entry["slack"])
            else:
                early.append(entry["slack"])
    if not late or not early:
        raise TableError("the lockup transfers do not cover both directions")
    return min(late), min(early)


def read_clock_session(path):
    found = {"mean_sdc": {}, "middle": {}, "late": {}, "partition_pin": {}}
    for row in read_session(path)[1:-1]:
        if row[0] == "mean_sdc" and len(row) == 3:
            found["mean_sdc"][row[1]] = float(row[2])
        elif row[0] in ("middle", "late") and len(row) == 9:
            found[row[0]][(row[1], row[2])] = {
                "count": int(row[3]), "mean": float(row[4]),
                "earliest_pin": row[5], "earliest": float(row[6]), "latest_pin": row[7], "latest": float(row[8])}
        elif row[0] == "partition_pin" and len(row) == 3:
            found["partition_pin"][row[1]] = float(row[2])
        else:
            raise TableError(f"unparsed line in {path}: {row}")
    return found


def sinks(session, side, clock, kind):
    if (clock, kind) not in session[side]:
        raise TableError(f"no {side} arrival of {kind} on {clock}")
    return session[side][(clock, kind)]


# layout
def read_def(path):
    design = {"rows": [], "components": {}, "pins": []}
    section = None
    pin = None
    for line in lines_of(path):
        text = line.strip()
        if text.startswith("DIEAREA"):
            values = [int(v) for v in re.findall(r"-?\d+", text)]
            design["die"] = values
        elif text.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(text.split()[3])
        elif text.startswith("ROW "):
            match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text)
            if not match:
                raise TableError(f"unparsed row in {path}: {text}")
            design["rows"].append([int(v) for v in match.groups()])
        elif re.match(r"(COMPONENTS|PINS) \d+ ;", text):
            section = text.split()[0]
        elif text.startswith("END "):
            section = None
        elif section == "COMPONENTS" and text.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text)
            if match and match.group(2) == PARTITION:
                design["components"][match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "PINS":
            if text.startswith("- "):
                match = re.match(r"- (\S+) \+ NET \S+ .*\+ USE (\w+)", text)
                if not match:
                    raise TableError(f"unparsed pin in {path}: {text}")
                pin = {"name": match.group(1), "use": match.group(2), "layers": []}
                design["pins"].append(pin)
            elif text.startswith("+ LAYER"):
                match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if not match:
                    raise TableError(f"unparsed pin shape in {path}: {text}")
                pin["layers"].append((match.group(1), *[int(v) for v in match.groups()[1:]]))
            elif re.match(r"\+ (FIXED|PLACED) ", text):
                match = re.match(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise TableError(f"unparsed pin place in {path}: {text}")
                pin["at"] = (int(match.group(1)), int(match.group(2)))
    for key in ["die", "units"]:
        if key not in design:
            raise TableError(f"{path} has no {key}")
    if not design["rows"] or not design["pins"]:
        raise TableError(f"{path} has no rows or pins")
    return design


def outline_table(top_def, partition_def, top_report, summary, checks):
    unit = top_def["units"]
    die_width = top_def["die"][2] / unit
    die_height = top_def["die"][3] / unit
    size = (partition_def["die"][2] - partition_def["die"][0]) / unit
    if (partition_def["die"][3] - partition_def["die"][1]) / unit != size:
        raise TableError("the partition is not square")
    copies = top_def["components"]
    if len(copies) != 8:
        raise TableError(f"the top DEF places {len(copies)} copies of {PARTITION}, not 8")
    columns = sorted({x / unit for x, y, orient in copies.values()})
    rows = sorted({(y / unit, orient) for x, y, orient in copies.values()})
    if len(columns) != 4 or len(rows) != 2:
        raise TableError(f"the copies stand in {len(columns)} columns and {len(rows)} rows, not 4 and 2")
    channels = [columns[i + 1] - columns[i] - size for i in range(3)]
    spine_bottom = rows[0][0] + size
    spine_top = rows[1][0]
    core_x = min(row[0] for row in top_def["rows"]) / unit
    core_y = min(row[1] for row in top_def["rows"]) / unit
    core_east = die_width - core_x - figure(top_report, "core_width_um")
    core_north = die_height - core_y - figure(top_report, "core_height_um")
    checks.append(("channel width, DEF against channel_widths", max(channels), summary[("channel_width_max_um", TOP)], 0.0005))
    checks.append(("spine height, DEF against channel_widths", spine_top - spine_bottom, summary[("spine_height_um", TOP)], 0.0005))
    south = [name for name, (x, y, orient) in sorted(copies.items()) if y / unit == rows[0][0]]
    north = [name for name, (x, y, orient) in sorted(copies.items()) if y / unit == rows[1][0]]
    table = [
        ["Die", f"{number(die_width, 0)} x {number(die_height, 0)} um"],
        ["Core inset from the die edge", f"{core_x:.3f} um west and south, {core_east:.3f} um east, {core_north:.3f} um north"],
        ["Partition", f"{number(size, 0)} x {number(size, 0)} um"],
        ["Channels between partition columns", ", ".join(f"{c:.3f}" for c in channels) + " um"],
        ["Spine", f"{spine_top - spine_bottom:.3f} um, from y = {spine_bottom:.3f} to {spine_top:.3f} um"],
        ["Partition columns, west edge x", ", ".join(f"{c:.3f}" for c in columns) + " um"],
        ["South row, south edge y", f"{rows[0][0]:.3f} um, {', '.join(literal(n) for n in south)}, placed {rows[0][1]}"],
        ["North row, south edge y", f"{rows[1][0]:.3f} um, {', '.join(literal(n) for n in north)}, placed {rows[1][1]}"],
    ]
    return table


def pin_table(top_def):
    unit = top_def["units"]
    width = top_def["die"][2]
    height = top_def["die"][3]
    edges = {"North": [], "West": [], "East": [], "South": []}
    shapes = {}
    for pin in top_def["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if "at" not in pin or len(pin["layers"]) != 1:
            raise TableError(f"pin {pin['name']} has {len(pin['layers'])} shapes or no place")
        x, y = pin["at"]
        layer, x0, y0, x1, y1 = pin["layers"][0]
        distance = {"West": x, "East": width - x, "South": y, "North": height - y}
        edge = min(distance, key=distance.get)
        if distance[edge] > unit:
            raise TableError(f"pin {pin['name']} stands {distance[edge] / unit} um inside the die")
        along = x if edge in ("North", "South") else y
        edges[edge].append((along, pin["name"], layer))
        across = (x1 - x0, y1 - y0) if edge in ("North", "South") else (y1 - y0, x1 - x0)
        shapes.setdefault((edge, layer, across), 0)
        shapes[(edge, layer, across)] += 1
    rows = []
    orders = []
    for edge, pins in edges.items():
        pins.sort()
        runs = []
        for along, name, layer in pins:
            match = re.match(r"(\w+)\[(\d+)\]$", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, None)
            if runs and runs[-1]["base"] == base and runs[-1]["layer"] == layer:
                runs[-1]["pins"].append((along, index))
            else:
                runs.append({"base": base, "layer": layer, "pins": [(along, index)]})
        seen = set()
        for run in runs:
            if run["base"] in seen:
                raise TableError(f"{run['base']} is split along the {edge.lower()} edge")
            seen.add(run["base"])
            indices = [index for along, index in run["pins"]]
            start = run["pins"][0][0] / unit
            end = run["pins"][-1][0] / unit
            axis = "x" if edge in ("North", "South") else "y"
            if indices[0] is None:
                bits = ""
                place = f"{axis} = {start:.3f}"
            else:
                if indices != sorted(indices):
                    orders.append(f"{run['base']} on the {edge.lower()} edge does not run in increasing index")
                bits = f"{max(indices)}:{min(indices)}"
                place = f"{axis} = {start:.3f} to {end:.3f}"
            rows.append([edge, run["layer"], literal(run["base"]), bits, place])
    sizes = [f"{edge} {layer} {across[0] / unit:.3f} x {across[1] / unit:.3f} um: {count} pins"
             for (edge, layer, across), count in sorted(shapes.items())]
    counts = {edge: len(pins) for edge, pins in edges.items()}
    return rows, sizes, orders, counts


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    raise TableError(f"port {port} belongs to no interface")


def port_tables(timing, top_report, checks, rows_out):
    tables = {}
    worst_line = {}
    for mode in MODES:
        setup_worst, setup = read_port_session(os.path.join(timing, f"ports_{mode}_slow.tsv"))
        hold_worst, hold = read_port_session(os.path.join(timing, f"ports_{mode}_fast.tsv"))
        checks.append((f"{mode} setup at SS, session against sign-off", setup_worst["max"],
                       figure(top_report, f"setup_slack_{mode}_SS_ns") * 1000, 0.001))
        checks.append((f"{mode} hold at FF, session against sign-off", hold_worst["min"],
                       figure(top_report, f"hold_slack_{mode}_FF_ns") * 1000, 0.001))
        names = sorted({name for name, side in setup})
        if names != sorted({name for name, side in hold}):
            raise TableError(f"the {mode} sessions list different ports")
        cells = {}
        for name in names:
            direction = setup[(name, "max")]["direction"]
            interface = interface_of(name)
            for label, entry in (("setup", setup[(name, "max")]), ("hold", hold[(name, "min")])):
                key = (interface, direction, label)
                cells.setdefault(key, [])
                cells[key].append((name, entry))
            rows_out.append([mode, interface, name, direction] + [
                "" if entry["slack"] is None else f"{entry['slack']:.1f}"
                for entry in (setup[(name, "max")], hold[(name, "min")])] + [
                "" if entry["slack"] is None else f"{entry['from']} -> {entry['to']}"
                for entry in (setup[(name, "max")], hold[(name, "min")])])
        table = []
        for interface, pattern in INTERFACES:
            row = [interface]
            for direction, label in (("input", "setup"), ("output", "setup"), ("input", "hold"), ("output", "hold")):
                entries = cells.get((interface, direction, label), [])
                timed = [(entry["slack"], name, entry) for name, entry in entries if entry["slack"] is not None]
                if not entries:
                    row.append("")
                elif not timed:
                    row.append("not timed")
                else:
                    slack, name, entry = min(timed, key=lambda found: found[0])
                    row.append(f"{signed(slack)} ({literal(name)})")
                    worst_line[(mode, interface, direction, label)] = (slack, name, entry)
            table.append(row)
        tables[mode] = table

        # the sign-off's worst port paths must be among the ports' own
        for check, side, direction in (("output_setup", "setup", "output"), ("output_hold", "hold", "output")):
            corner = "SS" if side == "setup" else "FF"
            slack, start, end = item_slack(top_report, "slack", f"{check}/{mode}/{corner}")
            own = min(found[0] for key, found in worst_line.items() if key[0] == mode and key[2] == direction and key[3] == side)
            checks.append((f"{mode} worst output {side} at {corner}, ports against sign-off ({end})", own, slack, 0.01))
        slack, start, end = item_slack(top_report, "slack", f"setup/{mode}/SS")
        if not re.search(r"/", start) and start in names:
            own = setup[(start, "max")]["slack"]
            checks.append((f"{mode} setup at SS from {start}, port against sign-off", own, slack, 0.01))
    untimed = {}
    for row in rows_out:
        if row[4] == "" and row[5] == "":
            untimed.setdefault((row[0], row[2].split("[")[0]), []).append(row[2])
    return tables, worst_line, untimed


def bit_ranges(names):
    bits = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in names if "[" in name)
    scalars = [name for name in names if "[" not in name]
    base = names[0].split("[")[0]
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return [f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in reversed(spans)] + scalars


def clock_tables(timing, top_report, partition_report, summary, latency, checks):
    sessions = {}
    for level in ("rlc_window", "lectoure_rlc", "flat"):
        for corner, tag in CORNERS:
            sessions[(level, tag)] = read_clock_session(os.path.join(timing, f"clock_{level}_{corner}.tsv"))
    tags = [tag for corner, tag in CORNERS]

    def row(label, values, limit=""):
        return [label] + values + [limit]

    def each(function):
        return [function(tag) for tag in tags]

    for tag in tags:
        checks.append((f"top mean clk arrival at {tag}, session against sign-off",
                       sessions[("lectoure_rlc", tag)]["mean_sdc"]["clk"], figure(top_report, f"clock_arrival_clk_func_{tag}_ns") * 1000, 0.001))
        checks.append((f"top mean ring_clk arrival at {tag}, session against sign-off",
                       sessions[("lectoure_rlc", tag)]["mean_sdc"]["ring_clk"], figure(top_report, f"clock_arrival_ring_clk_func_{tag}_ns") * 1000, 0.001))
        checks.append((f"partition mean clk arrival at {tag}, session against sign-off",
                       sessions[("rlc_window", tag)]["mean_sdc"]["clk"], figure(partition_report, f"clock_arrival_clk_func_{tag}_ns") * 1000, 0.001))
    flat_ss = sessions[("flat", "SS")]
    partition_ss = sessions[("rlc_window", "SS")]
    checks.append(("latest clk sink of the block at SS, session against own checks",
                   sinks(flat_ss, "late", "clk", "all_sinks")["latest"], summary[("clock_insertion_max_ps", TOP)], 0.05))
    registers = sinks(flat_ss, "late", "clk", "all_registers")
    checks.append(("clk register skew of the block at SS, session against own checks",
                   registers["latest"] - registers["earliest"], summary[("clock_skew_ps", TOP)], 0.1))
    for copy in range(8):
        inside = sinks(flat_ss, "late", "clk", f"copy:u_bearer{copy}")
        checks.append((f"skew inside u_bearer{copy} at SS, session against own checks",
                       inside["latest"] - inside["earliest"], summary[("clock_skew_ps", f"u_bearer{copy}")], 0.1))
    checks.append(("latest clk sink of the partition at SS, session against own checks",
                   sinks(partition_ss, "late", "clk", "all_sinks")["latest"], summary[("clock_insertion_max_ps", PARTITION)], 0.05))
    inside = sinks(partition_ss, "late", "clk", "all_registers")
    checks.append(("partition register skew at SS, session against own checks",
                   inside["latest"] - inside["earliest"], summary[("clock_skew_ps", PARTITION)], 0.1))

    def port_distance(report, clock, tag):
        text = item(report, "clocks", f"port_skew/func/{tag}/{clock}")
        match = re.match(r"([\d.e+-]+) ns \(at most ([\d.]+)\), \S+ at [\d.]+, mean [\d.]+; 0 of (\d+) port registers over$", text)
        if not match:
            raise TableError(f"unparsed clocks item port_skew/func/{tag}/{clock}: {text}")
        return float(match.group(1)) * 1000, float(match.group(2)) * 1000, int(match.group(3))

    def slew(report):
        match = re.match(r"([\d.]+) ps \(at most ([\d.]+)\), (\S+);", item(report, "clocks", "slew/func/TT"))
        if not match:
            raise TableError("unparsed clocks item slew/func/TT")
        return float(match.group(1)), float(match.group(2))

    def spread(level, kind, clock="clk"):
        return each(lambda tag: f"{number(sinks(sessions[(level, tag)], 'late', clock, kind)['earliest'])} to "
                                f"{number(sinks(sessions[(level, tag)], 'late', clock, kind)['latest'])}")

    def skew(level, kind):
        return each(lambda tag: number(sinks(sessions[(level, tag)], "late", "clk", kind)["latest"]
                                       - sinks(sessions[(level, tag)], "late", "clk", kind)["earliest"]))

    top_distance = {tag: port_distance(top_report, "clk", tag) for tag in tags}
    ring_distance = {tag: port_distance(top_report, "ring_clk", tag) for tag in tags}
    partition_distance = {tag: port_distance(partition_report, "clk", tag) for tag in tags}
    top_registers = sinks(flat_ss, "late", "clk", "register")["count"]
    partition_registers = sinks(flat_ss, "late", "clk", "partition_register")["count"]
    macros = sinks(flat_ss, "late", "clk", "macro")["count"]
    ring_registers = sinks(flat_ss, "late", "ring_clk", "register")["count"]
    copy_skews = each(lambda tag: number(max(
        sinks(sessions[("flat", tag)], "late", "clk", f"copy:u_bearer{copy}")["latest"]
        - sinks(sessions[("flat", tag)], "late", "clk", f"copy:u_bearer{copy}")["earliest"] for copy in range(8))))
    pins = each(lambda tag: f"{number(min(sessions[('lectoure_rlc', tag)]['partition_pin'].values()))} to "
                            f"{number(max(sessions[('lectoure_rlc', tag)]['partition_pin'].values()))}")
    if len(sessions[("lectoure_rlc", "SS")]["partition_pin"]) != 8:
        raise TableError("the top session found no 8 partition clock pins")
    top_slew, slew_limit = slew(top_report)
    partition_slew, partition_slew_limit = slew(partition_report)

    block = [
        row(f"{literal('clk')}, mean arrival at the top's {number(top_registers, 0)} flops and latches, as the constraints take it (sign-off)",
            each(lambda tag: number(sessions[("lectoure_rlc", tag)]["mean_sdc"]["clk"]))),
        row(f"{literal('clk')}, largest distance of a port register from that mean, over {top_distance['SS'][2]} registers (sign-off)",
            each(lambda tag: number(top_distance[tag][0])), number(top_distance["SS"][1])),
        row(f"{literal('clk')}, earliest to latest of the top's registers", spread("flat", "register")),
        row(f"{literal('clk')}, partition clock pins", pins),
        row(f"{literal('clk')}, mean arrival at the {number(partition_registers, 0)} partition registers, midway between early and late as the constraints take it",
            each(lambda tag: number(sinks(sessions[("flat", tag)], "middle", "clk", "partition_register")["mean"]))),
        row(f"{literal('clk')}, earliest to latest of all {number(top_registers + partition_registers, 0)} register and {macros} macro clock pins",
            spread("flat", "all_sinks"), "latest 595"),
        row(f"{literal('clk')}, skew over all registers", skew("flat", "all_registers"), "100"),
        row(f"{literal('clk')}, skew over the registers of one partition copy, largest of the eight", copy_skews, "80"),
        row(f"{literal('ring_clk')}, mean arrival at its {ring_registers} flops and latches, as the constraints take it (sign-off)",
            each(lambda tag: number(sessions[("lectoure_rlc", tag)]["mean_sdc"]["ring_clk"]))),
        row(f"{literal('ring_clk')}, earliest to latest", spread("flat", "register", "ring_clk")),
        row(f"{literal('ring_clk')}, largest distance of a port register from the mean, over {ring_distance['SS'][2]} registers (sign-off)",
            each(lambda tag: number(ring_distance[tag][0])), number(ring_distance["SS"][1], 0)),
        row("Clock slew at a register pin (sign-off)", ["", number(top_slew), ""], number(slew_limit, 0)),
    ]
    partition = [
        row("Mean register arrival, as the constraints take it (sign-off)",
            each(lambda tag: number(sessions[("rlc_window", tag)]["mean_sdc"]["clk"]))),
        row("Mean register arrival, as written with the partition views for the top's clock tree", [number(latency[tag]) for tag in tags]),
        row(f"Largest distance of a port register from the mean, over {partition_distance['SS'][2]} registers (sign-off)",
            each(lambda tag: number(partition_distance[tag][0])), number(partition_distance["SS"][1])),
        row(f"Earliest to latest of the {number(sinks(partition_ss, 'late', 'clk', 'register')['count'], 0)} register "
            f"and {sinks(partition_ss, 'late', 'clk', 'macro')['count']} macro clock pins", spread("rlc_window", "all_sinks"), "latest 350"),
        row("Skew over the registers", skew("rlc_window", "all_registers"), "80"),
        row("Clock slew at a register pin (sign-off)", ["", number(partition_slew), ""], number(partition_slew_limit, 0)),
    ]
    balance = {tag: sessions[("lectoure_rlc", tag)]["mean_sdc"] for tag in tags}
    spine_gap = {tag: sinks(sessions[("flat", tag)], "middle", "clk", "partition_register")["mean"]
                 - sessions[("lectoure_rlc", tag)]["mean_sdc"]["clk"] for tag in tags}
    return block, partition, balance, spine_gap


def scan_tables(build, top_netlist, checks):
    def chains(path):
        found = {}
        for line in lines_of(path):
            match = re.match(r"(\d+) (\d+) (\w+) (\S+)$", line)
            if not match:
                raise TableError(f"unparsed line in {path}: {line}")
            found.setdefault(int(match.group(1)), []).append((match.group(3), match.group(4)))
        return found

    partition = chains(f"{build}/{PARTITION}/results/asap7/{PARTITION}/base/scan_chains.txt")
    top = chains(f"{build}/{TOP}/results/asap7/{TOP}/base/scan_chains.txt")
    if sorted(partition) != list(range(8)) or sorted(top) != list(range(8)):
        raise TableError("the scan chain lists do not hold chains 0 to 7")
    with open(need(top_netlist)) as netlist:
        latches = re.findall(r"^\s*(DLLx\w+)\s+scan_lockup_(\d+)_\d+\s", netlist.read(), re.M)
    shift_log = f"{build}/ownchecks/base/scan_shift.log"
    traced = {}
    for line in lines_of(shift_log):
        match = re.match(rf"scan_chains: {TOP} scan_out\[(\d)\] from scan_in\[\1\]: (\d+) flops, not inverting$", line)
        if match:
            traced[int(match.group(1))] = int(match.group(2))
    if sorted(traced) != list(range(8)):
        raise TableError(f"{shift_log} traces {len(traced)} chains of {TOP}, not 8")
    rows = []
    totals = [0, 0, 0, 0, 0]
    for chain in range(8):
        copies = sum(1 for clock, name in top[chain] if re.match(r"u_bearer\d$", name))
        if copies != 8:
            raise TableError(f"chain {chain} passes {copies} partition copies, not 8")
        per_copy = len(partition[chain])
        if any(clock != "clk" for clock, name in partition[chain]):
            raise TableError(f"partition chain {chain} holds a flop on another clock than clk")
        own_clk = sum(1 for clock, name in top[chain] if clock == "clk" and not re.match(r"u_bearer\d$", name))
        own_ring = sum(1 for clock, name in top[chain] if clock == "ring_clk")
        if own_clk + own_ring + copies != len(top[chain]):
            raise TableError(f"chain {chain} of the top holds a flop on another clock")
        total = 8 * per_copy + own_clk + own_ring
        lockups = sum(1 for cell, index in latches if int(index) == chain)
        checks.append((f"scan chain {chain}, stitch lists against the scan shift trace", total, traced[chain], 0))
        rows.append([str(chain), number(per_copy, 0), number(8 * per_copy, 0), number(own_clk, 0), number(own_ring, 0),
                     number(total, 0), str(lockups)])
        for index, value in enumerate([per_copy, 8 * per_copy, own_clk, own_ring, total]):
            totals[index] += value
    rows.append(["All"] + [number(value, 0) for value in totals] + [str(len(latches))])
    return rows, max(traced.values()), totals[4]


def crossing_table(path):
    found = {}
    header = None
    for line in lines_of(path):
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["mode", "from", "clock", "to", "clock", "entry"]:
                raise TableError(f"unexpected header in {path}: {line}")
            continue
        if len(fields) != 6:
            raise TableError(f"unparsed line in {path}: {line}")
        mode, source, source_clock, target, target_clock, entry = fields
        scheme = entry.split("/")[0]
        group = found.setdefault(scheme, {"sources": set(), "targets": set(), "count": 0, "clocks": set()})
        group["sources"].add(re.sub(r"\[\d+\]$", "", source))
        group["targets"].add(re.sub(r"\[\d+\]$", "", target))
        group["clocks"].add(f"{source_clock} to {target_clock}")
        group["count"] += 1
    names = {"reset": "Reset", "synchroniser": "Synchronizer", "qualified": "Qualified data"}
    rows = []
    for scheme, group in found.items():
        sources = sorted(group["sources"])
        shown = ", ".join(literal(name) for name in sources[:4]) + (f" and {len(sources) - 4} more" if len(sources) > 4 else "")
        rows.append([names.get(scheme, scheme), shown, ", ".join(sorted(group["clocks"])), str(group["count"])])
    return rows, sum(group["count"] for group in found.values())


def record_checks(path, reports, checks):
    with open(need(path)) as data:
        reader = csv.DictReader(data)
        if reader.fieldnames != ["name", "figure", "value"]:
            raise TableError(f"unexpected header in {path}")
        for entry in reader:
            if entry["name"] not in reports:
                continue
            text = entry["value"]
            decimals = len(text.split(".")[1]) if "." in text else 0
            checks.append((f"{entry['name']} {entry['figure']}, runs/signoff.csv against the report",
                           float(text), figure(reports[entry["name"]], entry["figure"]), 0.5 * 10 ** -decimals + 1e-9))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--timing", required=True, help="folder of the port_slacks.tcl and clock_arrival.tcl sessions")
    parser.add_argument("--record", required=True, help="runs/signoff.csv of the run")
    parser.add_argument("--run", required=True, help="the run's name, as the tables' captions give it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    build = arguments.build
    os.makedirs(arguments.out, exist_ok=True)
    checks = []

    top_report = read_report(f"{build}/signoff/{TOP}/report.json")
    partition_report = read_report(f"{build}/signoff/{PARTITION}/report.json")
    release_reports = {level: read_report(f"{build}/signoff/{level}.release/report.json") for level in (PARTITION, TOP)}
    summary, own_verdicts = read_summary(f"{build}/ownchecks/base/summary.txt")
    record_checks(arguments.record, {TOP: top_report, PARTITION: partition_report}, checks)
    for level, report in ((PARTITION, partition_report), (TOP, top_report)):
        for name in ("setup_slack_ns", "hold_slack_ns", "power_mw"):
            checks.append((f"{level} {name}, --release run against the run", figure(release_reports[level], name), figure(report, name), 1e-9))

    run = arguments.run
    note = f"generated by {GENERATOR} from the build of {run}"
    out = []

    # outline and pins
    top_def = read_def(f"{build}/{TOP}/results/asap7/{TOP}/base/6_final.def")
    partition_def = read_def(f"{build}/{PARTITION}/results/asap7/{PARTITION}/base/6_final.def")
    out.append(list_table(f"Outline as placed, routed DEF of {run}", ["Quantity", "Release 2.0"],
                          outline_table(top_def, partition_def, top_report, summary, checks), [40, 60], note))
    pins, sizes, orders, counts = pin_table(top_def)
    out.append(list_table(f"Signal pins in the routed DEF of {run}, in order along each edge (pin centres)",
                          ["Edge", "Layer", "Port", "Bits", "Position along the edge (um)"], pins, [10, 8, 30, 12, 40], note))
    out.append(".. pin shapes: " + "; ".join(sizes) + "\n")
    out.append(".. pins by edge: " + ", ".join(f"{edge.lower()} {count}" for edge, count in counts.items()) + "\n")
    out.append(".. bit order: " + ("; ".join(orders) if orders else "every bus runs in increasing index west to east and south to north") + "\n")

    # power and IR drop
    def drop(report, net):
        text = item(report, "ir", f"drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", text)
        if not match:
            raise TableError(f"unparsed IR item drop/{net}: {text}")
        percent, limit, millivolts, where, x, y = match.groups()
        return (f"{float(percent):.2f}% ({float(millivolts):.2f} mV at {literal(where)}, {float(x):.3f}, {float(y):.3f} um)",
                f"{float(limit):g}%")

    match = re.search(r"each rlc_window counts with the ([\d.]+) mW of its own run", " ".join(notes(top_report, "power")))
    if not match:
        raise TableError("the top's power check does not say what each partition counts with")
    block_power = figure(top_report, "power_mw")
    partition_power = figure(partition_report, "power_mw")
    if abs(float(match.group(1)) - round(partition_power, 2)) > 0.005:
        raise TableError("the top counts the partitions with another power than the partition's run")
    power_rows = [
        ["Whole block", f"{block_power:.1f} mW (about {block_power / 0.70:.0f} mA at 0.70 V)", ""],
        ["Eight partitions, of the whole block", f"{figure(top_report, 'macro_power_mw'):.1f} mW ({partition_power:.2f} mW each)", ""],
        ["Top's own cells", f"{block_power - figure(top_report, 'macro_power_mw'):.1f} mW", ""],
        ["SRAM macros of one partition", f"{figure(partition_report, 'macro_power_mw'):.1f} mW", ""],
        ["Top, VDD", *drop(top_report, "VDD")],
        ["Top, VSS", *drop(top_report, "VSS")],
        ["Partition, VDD, fed over its M6 pins", *drop(partition_report, "VDD")],
        ["Partition, VSS, fed over its M6 pins", *drop(partition_report, "VSS")],
    ]
    out.append(list_table(f"Power and static IR drop, sustained workload at TT, {run} (estimates, see Figures on typical-only SRAM views)",
                          ["Figure", "Release 2.0", "Limit"], power_rows, [40, 45, 15], note))

    # clocks
    timing = arguments.timing
    latency = {}
    for corner, tag in CORNERS:
        text = lines_of(f"{build}/{TOP}/partition/{PARTITION}_{corner}.latency")
        if len(text) != 1 or not re.match(r"^\d+(\.\d+)?$", text[0]):
            raise TableError(f"unparsed latency file of the {corner} corner")
        latency[tag] = float(text[0])
    block, partition, balance, spine_gap = clock_tables(timing, top_report, partition_report, summary, latency, checks)
    header = ["Figure", "SS", "TT", "FF", "Limit"]
    out.append(list_table(f"Clock arrival behind the block's clock pins (ps), {run}", header, block, [52, 12, 12, 12, 12], note))
    out.append(list_table(f"Clock arrival behind the partition's clock pin (ps), {run}", header, partition, [52, 12, 12, 12, 12], note))
    balance_rows = [[tag, number(balance[tag]["clk"]), number(balance[tag]["ring_clk"]), signed(spine_gap[tag])] for tag in balance]
    out.append(list_table(f"Balance against the block's neighbours (ps), {run}",
                          ["Corner", "Neighbour register after the block's clk pin", "Ring node register after the block's ring_clk pin",
                           "Partition registers' mean after the top's"], balance_rows, [16, 28, 28, 28], note))

    # port slacks
    port_rows = []
    tables, worst, untimed = port_tables(timing, top_report, checks, port_rows)
    port_header = ["Interface", "Input setup, SS", "Output setup, SS", "Input hold, FF", "Output hold, FF"]
    for mode in MODES:
        out.append(list_table(f"Worst port slack in {literal(mode)} (ps), each port searched on its own, {run}",
                              port_header, tables[mode], [20, 20, 20, 20, 20], note))
    for mode in MODES:
        for name in ("rel_ready", "retx_ready"):
            entry = [row for row in port_rows if row[0] == mode and row[2] == name][0]
            out.append(f".. {mode} {name}: setup at SS {entry[4]} ps ({entry[6]}), hold at FF {entry[5]} ps ({entry[7]})\n")
    for (mode, base), names in sorted(untimed.items()):
        out.append(f".. {mode}: no timed path at {', '.join(bit_ranges(names))}\n")
    with open(os.path.join(arguments.out, "port_slacks.csv"), "w", newline="") as data:
        writer = csv.writer(data)
        writer.writerow(["mode", "interface", "port", "direction", "setup_ss_ps", "hold_ff_ps", "setup_path", "hold_path"])
        writer.writerows(port_rows)

    # resets
    def passes(report, check, pattern):
        found = [entry for entry in report["checks"][check]["items"] if re.fullmatch(pattern, entry["name"])]
        if not found or any(entry["status"] != "pass" for entry in found):
            raise TableError(f"{check} items {pattern} missing or not passed")
        return found

    top_resets = passes(top_report, "bench", r"run/test=resets") + passes(top_report, "gatesim", r"(synth|final)/test=resets")
    partition_resets = passes(partition_report, "bench", r"run/test=reset") + passes(partition_report, "gatesim", r"(synth|final)/test=reset")
    starts = re.match(r"passes from (.*)$", top_resets[-1]["text"])
    if not starts:
        raise TableError("unparsed gate-level reset item")
    if own_verdicts.get("reset_xsim") != "PASS":
        raise TableError("the four-state reset simulation did not pass")
    crossings, crossing_count = crossing_table(f"{build}/signoff/{TOP}/crossings/crossings.tsv")
    if crossing_count != figure(top_report, "crossings"):
        raise TableError("crossings.tsv and the report count different crossings")
    reset_crossings = [row for row in crossings if row[0] == "Reset"]
    reset_rows = [
        [f"Top bench, {literal('resets')} run (each reset alone and both, at the minimum length), on the RTL and the synthesized and final netlists",
         f"Pass, the netlists from four start states ({starts.group(1)})"],
        [f"Partition bench, {literal('reset')} run, on the RTL and both netlists", "Pass"],
        [f"Four-state reset simulation of the RTL in Icarus, both resets low for 40 ns from an unknown state (own checks, {literal('scripts/reset_xsim.sh')})",
         f"{summary[('xsim_unknown_control', TOP)]:.0f} unknown control and {summary[('xsim_unknown_data', TOP)]:.0f} unknown data outputs in "
         f"{summary[('xsim_core_samples', TOP)]:.0f} {literal('clk')} and {summary[('xsim_ring_samples', TOP)]:.0f} {literal('ring_clk')} samples"],
        ["Reset crossings found by the sign-off's crossing check", f"{reset_crossings[0][3]}, each into the first stage of a listed synchronizer"],
    ]
    out.append(list_table(f"Reset checks, {run}", ["Check", "Result"], reset_rows, [55, 45], note))

    # scan
    scan_rows, longest, flops = scan_tables(build, f"{build}/signoff/{TOP}/layout/final.v", checks)
    checks.append(("longest scan chain, stitch lists against own checks", longest, summary[("scan_longest_chain", TOP)], 0))
    checks.append(("scan flops, stitch lists against own checks", flops, summary[("scan_flops", TOP)], 0))
    out.append(list_table(f"Scan chains of {run}, from the scan stitch of both flows",
                          ["Chain", "One partition", "Eight partitions", "Top, clk", "Top, ring_clk", "Total", "Lockup latches"],
                          scan_rows, [10, 14, 15, 14, 15, 14, 18], note))

    lockups = {tag: read_lockup_session(f"{timing}/lockup_{corner}.tsv") for corner, tag in CORNERS if tag != "TT"}
    latches = sorted({latch for transfers in lockups.values() for latch, side in transfers})
    lockup_rows = []
    for latch in latches:
        entry = lockups["SS"][(latch, "hold")]
        lockup_rows.append([literal(latch), f"{literal(entry['launch'])} to {literal(entry['capture'])}",
                            literal(entry["to"].split("$")[0])]
                           + [signed(lockups[tag][(latch, side)]["slack"]) for side in ("hold", "setup") for tag in ("SS", "FF")])
    out.append(list_table(f"Lockup transfers of chain 0 in {literal('shift')} (ps), setup against the 10 ns shift period, {run}",
                          ["Latch", "Clocks", "Capture pin", "Hold, SS", "Hold, FF", "Setup, SS", "Setup, FF"],
                          lockup_rows, [18, 16, 22, 11, 11, 11, 11], note))
    late, early = lockup_tolerance(lockups)

    def slack_item(report, name):
        slack, start, end = item_slack(report, "slack", name)
        return slack, start, end

    shift_setup = slack_item(top_report, "setup/shift/SS")
    shift_output = slack_item(top_report, "output_setup/shift/SS")
    shift_hold = slack_item(top_report, "hold/shift/FF")
    input_setup = worst[("shift", "Scan", "input", "setup")]
    shift_rows = [
        [f"Shift time of the longest chain ({number(longest, 0)} flops) at 100 MHz", f"{longest * 10 / 1000:.2f} us"],
        [f"Top sign-off, {literal('shift')} mode, setup at SS", f"{signed(shift_setup[0])} ({literal(shift_setup[1])} to its synchronizer)"],
        [f"Top sign-off, {literal('shift')} mode, worst output setup at SS", f"{signed(shift_output[0])} ({literal(shift_output[2])})"],
        [f"Top, {literal('shift')} mode, worst scan input setup at SS (each port searched on its own)",
         f"{signed(input_setup[0])} ({literal(input_setup[1])})"],
        [f"Top sign-off, {literal('shift')} mode, hold at FF", f"{signed(shift_hold[0])} ({literal(shift_hold[1].split('$')[0])} to {literal(shift_hold[2].split('$')[0])})"],
        [f"Skew between the rising edges of {literal('ring_clk')} and {literal('clk')} at the pins that chain 0 tolerates (worst lockup transfer above, SS and FF)",
         f"{literal('ring_clk')} up to {number(late)} later or {number(early)} earlier"],
        [f"Partition sign-off, {literal('shift')} mode, setup at SS and hold at FF",
         f"{signed(figure(partition_report, 'setup_slack_shift_SS_ns') * 1000)} and {signed(figure(partition_report, 'hold_slack_shift_FF_ns') * 1000)}"],
        [f"Flat timing across the hierarchy, {literal('shift')} mode, setup (own checks, {literal('scripts/flat_timing.sh')})",
         f"{signed(summary[('flat_setup_wns_ps', TOP + '/shift/slow')])} at SS and {signed(summary[('flat_setup_wns_ps', TOP + '/shift/fast')])} at FF"],
        [f"Flat timing across the hierarchy, {literal('shift')} mode, hold (own checks)",
         f"{signed(summary[('flat_hold_wns_ps', TOP + '/shift/slow')])} at SS and {signed(summary[('flat_hold_wns_ps', TOP + '/shift/fast')])} at FF"],
        [f"Scan shift simulation of both final netlists without cell delays (own checks, {literal('scripts/scan_shift.sh')})",
         f"{summary[('scan_chains', TOP)]:.0f} chains, {number(summary[('scan_flops', TOP)], 0)} flops, "
         f"{number(summary[('scan_bits_checked', TOP)], 0)} bits checked, {summary[('scan_bit_errors', TOP)]:.0f} errors"],
    ]
    out.append(list_table(f"Shift checks, {run}", ["Check", "Result"], shift_rows, [55, 45], note))

    out.append(list_table(f"Crossings found by the sign-off's crossing check in {literal('func')}, {run}",
                          ["Scheme", "From", "Clocks", "Crossings"], crossings, [20, 40, 25, 15], note))

    # figures on the typical-only views
    macro_period = item(partition_report, "slack", "min_period/func/SS").split(" ns")[0]
    typical_rows = [
        ["Partition setup and hold at SS and FF",
         f"{signed(figure(partition_report, 'setup_slack_func_SS_ns') * 1000)} and {signed(figure(partition_report, 'hold_slack_func_SS_ns') * 1000)} at SS, "
         f"{signed(figure(partition_report, 'setup_slack_func_FF_ns') * 1000)} and {signed(figure(partition_report, 'hold_slack_func_FF_ns') * 1000)} at FF",
         "Macro arcs and checks from the typical Liberty with the 10% derate"],
        ["Minimum period of the queue macro's read clock", f"{float(macro_period) * 1000:+,.0f} of slack at every corner",
         "Check from the typical Liberty"],
        ["Top setup, hold and port slack, at every corner",
         f"{signed(figure(top_report, 'setup_slack_func_SS_ns') * 1000)} setup at SS, {signed(figure(top_report, 'hold_slack_func_FF_ns') * 1000)} hold at FF",
         "Through the partition's Liberty views, which are written from the same macro arcs"],
        ["Flat timing across the hierarchy",
         f"{signed(summary[('flat_setup_wns_ps', TOP + '/func/slow')])} setup at SS, {signed(summary[('flat_hold_wns_ps', TOP + '/func/fast')])} hold at FF",
         "Macro arcs as in the partition"],
        ["Clock arrival and skew that include the 72 macro clock pins",
         f"latest {summary[('clock_insertion_max_ps', TOP)]:.1f} at the block, {summary[('clock_insertion_max_ps', PARTITION)]:.1f} in a partition",
         "Clock pin loads from the typical view"],
        ["Power of the partition and the block", f"{partition_power:.2f} and {block_power:.1f} mW",
         "Macro power from the typical Liberty plus 0.6 and 0.8 mW a macro"],
        ["Static IR drop of both levels", f"{figure(partition_report, 'ir_drop_pct'):.2f}% and {figure(top_report, 'ir_drop_pct'):.2f}%, worst rail",
         "Follows from that power"],
    ]
    out.append(list_table(f"Figures that rest on the typical-only views, {run} (all estimates)",
                          ["Figure", "Release 2.0 (ps unless given)", "How the typical view enters"], typical_rows, [30, 35, 35], note))

    # verdicts
    def verdict(report):
        passed = [name for name, check in report["checks"].items() if check["status"] == "pass"]
        failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
        label = f"SIGNOFF {report['verdict']}, {len(passed)} checks passed"
        return label, ", ".join(literal(name) for name in failed) if failed else "None"

    own_passed = sum(1 for value in own_verdicts.values() if value == "PASS")
    verdict_rows = [
        [f"Partition sign-off ({literal('signoff run signoff/rlc_window.toml')})", *verdict(partition_report)],
        [f"Partition release run on the same build ({literal('--release')})", *verdict(release_reports[PARTITION])],
        [f"Top sign-off ({literal('signoff run signoff/lectoure_rlc.toml')})", *verdict(top_report)],
        [f"Top release run on the same build ({literal('--release')})", *verdict(release_reports[TOP])],
        [f"Own checks ({literal('scripts/ownchecks.sh')})", f"{own_passed} of {len(own_verdicts)} checks passed",
         ", ".join(name for name, value in own_verdicts.items() if value != "PASS") or "None"],
    ]
    out.append(list_table(f"Sign-off of {run}", ["Run", "Verdict", "Checks not passed"], verdict_rows, [40, 30, 30], note))

    flat_rows = [
        [f"{literal(mode)}, {side}"] + [signed(summary[(f"flat_{side}_wns_ps", f"{TOP}/{mode}/{corner}")]) for corner in ("slow", "fast")]
        for mode in MODES for side in ("setup", "hold")]
    out.append(list_table(f"Flat timing across the hierarchy (own checks, {literal('scripts/flat_timing.sh')}), {run}",
                          ["Check", "SS", "FF"], flat_rows, [40, 30, 30], note))

    # checks left out or partial
    def drc(report):
        windows = note_matching(report, "drc", r"ran on (\d+) of the die's (\d+) windows")
        stock = note_matching(report, "drc", r"(\d+) markers lie in (\d+) rules")
        return (int(windows.group(1)), int(windows.group(2))), (int(stock.group(1)), int(stock.group(2)))

    (top_windows, top_all), (top_markers, top_rules) = drc(top_report)
    (partition_windows, partition_all), (partition_markers, partition_rules) = drc(partition_report)
    random_points = note_matching(partition_report, "rtl", r"not a full proof: (\d+) of (\d+) compare points rest on (\d+) random cycles")
    random_runs = re.match(r"0 differences from the RTL in (\d+) random runs of (\d+) cycles", item(partition_report, "rtl", "random"))
    set_aside = note_matching(top_report, "mutants", r"set aside by rule, without proof, and redrawn: (\d+)")
    if not random_runs:
        raise TableError("unparsed item rtl/random of the partition")
    unknown = note_matching(partition_report, "rtl", r"always X in the RTL's random cycles, so not compared there: (.*) and (\d+) more$")
    unknown_count = len(unknown.group(1).split(", ")) + int(unknown.group(2))
    left_rows = [
        ["Macro timing and power", "Typical-only views, so every figure through a macro is an estimate"],
        ["Macro layout", "None in the GDS"],
        ["DRC", f"Ran on {number(top_windows, 0)} of the top's {number(top_all, 0)} windows and on {partition_windows} of the partition's "
                f"{partition_all}. The markers in the rules that stock blocks also break ({number(top_markers, 0)} in {top_rules} rules at the top "
                f"and {number(partition_markers, 0)} in {partition_rules} rules in the partition) were not judged."],
        ["LVS", "Metal and vias traced to the cells' pins, because the kit has no LVS deck, and no device extracted. "
                "The partitions were not traced inside at the top."],
        ["Antennas", "Not checked, because the kit has no antenna rules"],
        ["Partition RTL comparison", f"Not a full proof. {random_points.group(1)} of {number(int(random_points.group(2)), 0)} compare points rest on "
                                     f"{random_runs.group(1)} random runs of {number(int(random_runs.group(2)), 0)} cycles, which found no difference. "
                                     f"{unknown_count} macro write-data inputs that the RTL leaves unknown in those runs were not compared there."],
        ["Mutants at the top", f"{set_aside.group(1)} drawn mutants were set aside by rule, without proof, and redrawn. "
                               "Each changes only a RAM's idle pins, unused reads or order of words, or scan mode."],
        ["Crossings", f"Searched in {literal('func')} only, because {literal('shift')} only shifts the chains, and for structure only. "
                      "Gray coding, pulse widths and the stability of the data are left to the bench."],
        ["Scan capture", f"No capture mode is constrained (only {literal('func')} and {literal('shift')}). The equivalence checks compared the "
                         f"netlists with {literal('scan_en')} at 0, and the chains were checked by a simulation without cell delays."],
    ]
    out.append(list_table(f"Checks left out or partial, {run}", ["Check", "Extent"], left_rows, [24, 76], note))

    with open(os.path.join(arguments.out, "tables.rst"), "w") as data:
        data.write("\n".join(out))

    misses = []
    with open(os.path.join(arguments.out, "checks.txt"), "w") as data:
        for label, value, expected, tolerance in checks:
            state = "agrees" if abs(value - expected) <= tolerance else "DISAGREES"
            if state != "agrees":
                misses.append(label)
            data.write(f"{state}\t{label}\t{value:.4f}\t{expected:.4f}\n")
    print(f"integration_tables: {len(out)} tables and notes in {arguments.out}/tables.rst, "
          f"{len(port_rows)} port rows, {len(checks)} cross-checks, {len(misses)} disagree")
    for label in misses:
        print(f"integration_tables: disagrees: {label}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (TableError, KeyError, ValueError, IndexError) as error:
        print(f"integration_tables: FAIL: {error!r}")
        sys.exit(1)
