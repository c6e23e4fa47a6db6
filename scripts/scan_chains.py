#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67|CKBUF\w*)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^DFF\w+_ASAP7_75t_\w+$")


class TraceError(Exception):
    pass


def port_bits(module, name):
    if name not in module["ports"]:
        raise TraceError(f"port {name} not found")
    return module["ports"][name]["bits"]


class Module:
    def __init__(self, name, data, design):
        self.name = name
        self.data = data
        self.design = design
        self.drivers = {}
        self.input_ports = {}
        for port, info in data["ports"].items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    self.input_ports[bit] = (port, index, len(info["bits"]))
        for cell_name, cell in data["cells"].items():
            directions = cell.get("port_directions")
            if directions is None:
                raise TraceError(f"{name}: cell {cell_name} of type {cell['type']} has no known pins")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if bit in self.drivers:
                            raise TraceError(f"{name}: net bit {bit} has two drivers")
                        self.drivers[bit] = (cell_name, cell, pin, index)

    def scan_flops(self):
        return [name for name, cell in self.data["cells"].items() if SCAN_FLOP.match(cell["type"])]


def bit_name(port, index, width):
    return port if width == 1 else f"{port}[{index}]"


def trace_module(module, chains_of, scan_out):
    """Follow one output bit back to an input port; returns (input, length, inversions, flops, copies)."""
    bits = port_bits(module.data, scan_out[0])
    bit = bits[scan_out[1]]
    length = 0
    inversions = 0
    flops = []
    copies = []
    steps = 0
    while True:
        steps += 1
        if steps > 10_000_000:
            raise TraceError(f"{module.name}: loop behind {scan_out}")
        if bit in ("0", "1", "x", "z"):
            raise TraceError(f"{module.name}: chain behind {bit_name(scan_out[0], scan_out[1], len(bits))} meets constant {bit}")
        if bit in module.input_ports:
            port, index, width = module.input_ports[bit]
            return (port, index, width), length, inversions, flops, copies
        if bit not in module.drivers:
            raise TraceError(f"{module.name}: chain behind {scan_out} has an undriven net")
        cell_name, cell, pin, index = module.drivers[bit]
        kind = cell["type"]
        connections = cell["connections"]
        if SCAN_FLOP.match(kind):
            length += 1
            inversions += 1
            flops.append(cell_name)
            bit = connections["SI"][0]
        elif BUFFER.match(kind) or LOCKUP.match(kind):
            bit = connections["A" if "A" in connections else "D"][0]
        elif INVERTER.match(kind):
            inversions += 1
            bit = connections["A"][0]
        elif kind in chains_of:
            inner = chains_of[kind]
            key = (pin, index)
            if key not in inner:
                raise TraceError(f"{module.name}: {cell_name}/{pin}[{index}] is no scan output of {kind}")
            (in_port, in_index, _), inner_length, inner_inversions, _, _ = inner[key]
            length += inner_length
            inversions += inner_inversions
            copies.append((cell_name, key))
            bit = connections[in_port][in_index]
        else:
            raise TraceError(f"{module.name}: chain passes {cell_name} ({kind}) at pin {pin}, which the tracer does not follow")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default="")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clocks", default="clk ring_clk")
    parser.add_argument("--period-ps", type=int, default=10000)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--testbench", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        design = json.load(handle)["modules"]
    if args.top not in design:
        raise TraceError(f"module {args.top} not in the netlist")

    levels = [args.top]
    if args.partition:
        if args.partition not in design:
            raise TraceError(f"module {args.partition} not in the netlists")
        levels.insert(0, args.partition)

    # bottom level first, so that the top can step over each partition copy
    chains_of = {}
    flop_count = {}
    for level in levels:
        module = Module(level, design[level], design)
        outputs = port_bits(module.data, args.scan_out)
        chains = {}
        seen = set()
        for index in range(len(outputs)):
            chain = trace_module(module, chains_of, (args.scan_out, index))
            for flop in chain[3]:
                if flop in seen:
                    raise TraceError(f"{level}: {flop} lies on two chains")
                seen.add(flop)
            for copy in chain[4]:
                if copy in seen:
                    raise TraceError(f"{level}: {copy[0]} chain {copy[1]} is used twice")
                seen.add(copy)
            chains[(args.scan_out, index)] = chain
        own = module.scan_flops()
        total = len(own)
        for cell in module.data["cells"].values():
            if cell["type"] in flop_count:
                total += flop_count[cell["type"]]
        on_chains = sum(chain[1] for chain in chains.values())
        flop_count[level] = total
        chains_of[level] = chains
        print(f"scan_chains: {level}: {len(chains)} chains, {on_chains} of {total} scan flops on them")
        for (port, index), (start, length, inversions, _, _) in sorted(chains.items(), key=lambda item: item[0][1]):
            print(f"scan_chains: {level} {port}[{index}] from {bit_name(*start)}: {length} flops, "
                  f"{'inverting' if inversions % 2 else 'not inverting'}")
        plain = [name for name, cell in module.data["cells"].items() if PLAIN_FLOP.match(cell["type"])]
        if plain:
            raise TraceError(f"{level}: {len(plain)} flip-flops have no scan input, for example {plain[0]}")
        if on_chains != total:
            raise TraceError(f"{level}: {total - on_chains} scan flops are on no chain")
        if total == 0:
            raise TraceError(f"{level}: no scan flops")

    top = design[args.top]
    chains = chains_of[args.top]
    write_testbench(args, top, chains)
    longest = max(chain[1] for chain in chains.values())
    print(f"FIGURE scan_chains {args.top} {len(chains)}")
    print(f"FIGURE scan_longest_chain {args.top} {longest}")
    print(f"FIGURE scan_flops {args.top} {flop_count[args.top]}")


def write_testbench(args, top, chains):
    clocks = [name for name in args.clocks.split() if name in top["ports"]]
    if not clocks:
        raise TraceError(f"none of the clocks {args.clocks} is a port of {args.top}")
    if args.scan_enable not in top["ports"]:
        raise TraceError(f"{args.top} has no port {args.scan_enable}")
    inputs_width = len(port_bits(top, args.scan_in))
    outputs_width = len(port_bits(top, args.scan_out))
    longest = max(chain[1] for chain in chains.values())
    cycles = longest + args.extra_cycles
    half = args.period_ps // 2

    lines = ["`timescale 1ps / 1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port, info in top["ports"].items():
        width = len(info["bits"])
        declaration = f"  logic [{width - 1}:0] {port}"
        if info["direction"] == "input" and port not in clocks and port != args.scan_in:
            value = "'1" if port == args.scan_enable else "'0"
            lines.append(f"{declaration} = {value};")
        else:
            lines.append(f"{declaration};")
        connections.append(f".{port}({port})")
    lines += [
        "",
        f"  {args.top} dut ({', '.join(connections)});",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  logic [CYCLES:0] pattern [{inputs_width}];",
        "  logic [31:0] lfsr = 32'h1d872b41;",
        "  int cycle = 0;",
        "  int checked = 0;",
        "  int errors = 0;",
        "",
    ]
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{half} {clock} = ~{clock};")
    first = clocks[0]
    lines += [
        "",
        "  // every input gets its own pseudo-random sequence, applied between rising edges",
        "  initial begin",
        f"    for (int i = 0; i < {inputs_width}; i++) begin",
        "      for (int j = 0; j <= CYCLES; j++) begin",
        "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};",
        "        pattern[i][j] = lfsr[0];",
        "      end",
        "    end",
        f"    for (int i = 0; i < {inputs_width}; i++) {args.scan_in}[i] = pattern[i][0];",
        "  end",
        "",
        f"  always @(negedge {first}) begin",
        "    cycle = cycle + 1;",
    ]
    for (port, index), (start, length, inversions, _, _) in sorted(chains.items(), key=lambda item: item[0][1]):
        source = f"pattern[{start[1]}][cycle - {length}]"
        expected = f"~{source}" if inversions % 2 else source
        lines += [
            f"    if (cycle >= {length}) begin",
            "      checked = checked + 1;",
            f"      if ({port}[{index}] !== {expected}) begin",
            "        errors = errors + 1;",
            f"        if (errors <= 20) $display(\"SCAN ERROR cycle %0d: {port}[{index}] is %b\", cycle, {port}[{index}]);",
            "      end",
            "    end",
        ]
    lines += [
        f"    if (cycle < CYCLES) begin",
        f"      for (int i = 0; i < {inputs_width}; i++) {args.scan_in}[i] = pattern[i][cycle];",
        "    end else begin",
        "      $display(\"FIGURE scan_bits_checked %s %0d\", \"" + args.top + "\", checked);",
        "      $display(\"FIGURE scan_bit_errors %s %0d\", \"" + args.top + "\", errors);",
        "      if (errors == 0 && checked > 0) $display(\"SCAN PASS\");",
        "      else $display(\"SCAN FAIL\");",
        "      $finish;",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    if outputs_width != len(chains):
        raise TraceError("output width and chain count differ")
    with open(args.testbench, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (TraceError, KeyError, ValueError, OSError) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
