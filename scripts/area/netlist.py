import gzip
import re


def read_liberty(files):
    """cell -> {'area': float, 'pins': {pin: direction}}"""
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = {"area": 0.0, "pins": {}}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and pin is None:
                    cell["area"] = float(match.group(1))
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None:
                    cell["pins"].setdefault(pin, match.group(1))
    return cells


def kind_of(cell_type):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell_type)
    if base.startswith("fake"):
        return "macro"
    if base.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(DFF|ASYNC_DFF|SDF|DHL|DLL)", base):
        return "flop"
    if re.match(r"(BUF|INV|HB|CKINV)", base):
        return "bufinv"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    """module -> [(cell_type, instance, {port: net})], for netlists from yosys or OpenROAD"""
    modules = {}
    current = None
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for raw in text.split(";"):
        statement = " ".join(raw.split())
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        match = re.match(r"module (\S+?)\s*\(", statement)
        if match:
            current = unescape(match.group(1))
            modules[current] = []
            continue
        match = re.match(r"(\S+) (\\\S+ |[\w$\[\].]+ ?)\((.*)\)$", statement)
        if current is None or not match:
            continue
        cell_type = unescape(match.group(1))
        if cell_type in ("input", "output", "inout", "wire", "reg", "assign", "module"):
            continue
        pins = dict((port, net.strip()) for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
        modules[current].append((cell_type, unescape(match.group(2)), pins))
    return modules


def output_bits(text):
    """output port bits declared in a module body"""
    bits = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            bits |= {f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
        else:
            bits.add(match.group(4))
    return bits
