import math
import os
import re
import shutil
import sys
import time

import odb
from openroad import Design, Tech


class EcoError(Exception):
    pass


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokens(handle.read())
        self.position = 0
        self.widths = {}
        self.inputs = set()
        self.cells = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise EcoError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                raise EcoError("netlist: assign statements are not supported")
            else:
                self.instance(keyword)

    def declaration(self, keyword):
        bits = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = identifier(self.next())
            self.widths[name] = bits
            if keyword == "input":
                self.inputs.update(self.expand(name))
            if self.next() == ";":
                return

    def expand(self, name):
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.next() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"1'b{digit}" for digit in digits]
        name = identifier(token)
        if self.peek() != "[":
            return self.expand(name)
        self.next()
        first = int(self.next())
        if self.peek() == ":":
            self.next()
            last = int(self.next())
            self.expect("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        self.expect("]")
        return [f"{name}[{first}]"]

    def instance(self, kind):
        name = identifier(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (kind, pins)


def pin_bits(pin, bits):
    """(terminal name, bit) pairs of one pin, LSB at index 0."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{index}]", bit) for index, bit in enumerate(reversed(bits))]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_key(name):
    return unescape(name).split("$")[0]


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def is_flop(master_name):
    return re.match(r"^(SDF|DFF|DHL|DLL)", master_name) is not None


def is_tie(master_name):
    return master_name.startswith("TIE")


# database helpers

def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(master_name):
    return re.match(r"^(BUF|HB\d)", master_name) is not None


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


class Eco:
    def __init__(self, block, netlist, patterns):
        self.block = block
        self.db = block.getDb()
        self.netlist = netlist
        self.patterns = patterns
        self.added = []
        self.removed = 0
        self.touched = set()
        self.nets = {}
        self.ties = 0
        self.tie_masters = {"1'b0": "TIELOx1_ASAP7_75t_L", "1'b1": "TIEHIx1_ASAP7_75t_L"}
        self.masters = {}

    def master(self, name):
        if name not in self.masters:
            master = self.db.findMaster(name)
            if master is None:
                raise EcoError(f"{name} is not in the libraries")
            self.masters[name] = master
        return self.masters[name]

    def touch(self, net):
        # the route stage lays every marked net anew
        self.touched.add(net.getName())
        if odb.dbBoolProperty_find(net, "eco_reroute") is None:
            odb.dbBoolProperty_create(net, "eco_reroute", True)

    def connect(self, iterm, net):
        old = iterm.getNet()
        if old is not None:
            if old.getName() == net.getName():
                return
            self.touch(old)
            iterm.disconnect()
        iterm.connect(net)
        self.touch(net)

    def create_inst(self, master_name, name):
        inst = odb.dbInst_create(self.block, self.master(master_name), name)
        if inst is None:
            raise EcoError(f"cannot create instance {name}")
        self.added.append(inst)
        return inst

    def create_net(self, name):
        net = odb.dbNet_create(self.block, name)
        if net is None:
            raise EcoError(f"cannot create net {name}")
        self.touch(net)
        return net

    # registers and their classes

    def classify(self):
        self.netlist_registers = {}
        self.drivers = {}
        for name, (kind, pins) in self.netlist.cells.items():
            if is_flop(kind):
                self.netlist_registers[register_key(name)] = name
            elif is_tie(kind):
                self.tie_masters["1'b1" if kind.startswith("TIEHI") else "1'b0"] = kind
            master = self.master(kind)
            for pin, bits in pins.items():
                for terminal, bit in pin_bits(pin, bits):
                    mterm = master.findMTerm(terminal)
                    if mterm is None:
                        raise EcoError(f"netlist: {kind} has no pin {terminal}")
                    if mterm.getIoType() == "OUTPUT":
                        if bit in self.drivers:
                            raise EcoError(f"netlist: {bit} has two drivers")
                        self.drivers[bit] = (name, terminal)

        self.database_registers = {}
        for inst in self.block.getInsts():
            if is_flop(inst.getMaster().getName()):
                self.database_registers[register_key(inst.getName())] = inst

        listed = set()
        for pattern in self.patterns:
            expression = glob(pattern)
            matched = {key for key in set(self.netlist_registers) | set(self.database_registers)
                       if expression.match(key)}
            if not matched:
                raise EcoError(f"register pattern {pattern} matches nothing")
            listed |= matched
        self.changed = sorted(key for key in listed
                              if key in self.netlist_registers and key in self.database_registers)
        self.new = sorted(key for key in listed if key not in self.database_registers)
        self.gone = sorted(key for key in listed if key not in self.netlist_registers)
        unlisted = sorted((set(self.netlist_registers) ^ set(self.database_registers)) - listed)
        if unlisted:
            raise EcoError(f"{len(unlisted)} registers are new or removed but not listed: {' '.join(unlisted[:10])}")
        print(f"eco: {len(self.changed)} changed, {len(self.new)} new and {len(self.gone)} removed registers")
        for label, keys in (("changed", self.changed), ("new", self.new), ("removed", self.gone)):
            print(f"eco: {label}: {' '.join(keys)}")

    # fan-in cones

    def cone(self, roots):
        gates = set()
        boundary = set()
        stack = list(roots)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit.startswith("1'b") or bit in self.netlist.inputs or self.constant(bit):
                boundary.add(bit)
                continue
            if bit not in self.drivers:
                raise EcoError(f"netlist: {bit} has no driver")
            name, terminal = self.drivers[bit]
            kind, pins = self.netlist.cells[name]
            master = self.master(kind)
            if is_flop(kind) or master.getType() != "CORE":
                boundary.add(bit)
                continue
            if kind.startswith("ICG"):
                raise EcoError(f"netlist: the cone reaches the clock gate {name}")
            gates.add(name)
            for pin, bits in pins.items():
                for terminal, input_bit in pin_bits(pin, bits):
                    if master.findMTerm(terminal).getIoType() == "INPUT":
                        stack.append(input_bit)
        return gates, boundary

    def port_net(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise EcoError(f"port {name} is not in the database or drives nothing")
        net = bterm.getNet()
        # The cone joins the port behind the flow's own hold and input buffers, where the
        # unchanged logic reads it, so the port keeps its single load.
        while len(net.getBTerms()) <= 1:
            sinks = loads(net)
            if len(sinks) != 1 or not is_buffer(sinks[0].getInst().getMaster().getName()):
                break
            output = [iterm for iterm in sinks[0].getInst().getITerms() if iterm.isOutputSignal()]
            if len(output) != 1 or output[0].getNet() is None:
                break
            net = output[0].getNet()
        return net

    def boundary_net(self, bit):
        if bit in self.netlist.inputs:
            return self.port_net(bit)
        name, terminal = self.drivers[bit]
        kind, _ = self.netlist.cells[name]
        if is_flop(kind):
            inst = self.database_registers[register_key(name)]
            iterm = inst.findITerm("QN")
        else:
            inst = self.block.findInst(escape(name))
            if inst is None:
                raise EcoError(f"macro {name} is not in the database")
            iterm = inst.findITerm(terminal)
        net = iterm.getNet()
        if net is None:
            net = self.create_net(f"eco_{inst.getName()}_{terminal}")
            iterm.connect(net)
        return net

    def constant(self, bit):
        if bit in ("1'b0", "1'b1"):
            return bit
        if bit in self.drivers:
            kind = self.netlist.cells[self.drivers[bit][0]][0]
            if is_tie(kind):
                return "1'b1" if kind.startswith("TIEHI") else "1'b0"
        return None

    def tie(self, value, iterm):
        # one tie cell a pin, as the flow leaves them
        self.ties += 1
        inst = self.create_inst(self.tie_masters[value], f"eco_tie_{self.ties}")
        net = self.create_net(f"eco_tie_{self.ties}_net")
        for output in inst.getITerms():
            if output.isOutputSignal():
                output.connect(net)
        self.connect(iterm, net)

    def net_of(self, bit, gates):
        if bit in self.nets:
            return self.nets[bit]
        if bit in self.drivers and self.drivers[bit][0] in gates:
            net = self.create_net(f"eco_{escape(bit)}")
        else:
            net = self.boundary_net(bit)
        self.nets[bit] = net
        return net

    def attach(self, iterm, bit, gates):
        value = self.constant(bit)
        if value is not None:
            self.tie(value, iterm)
        elif bit.startswith("1'b"):
            raise EcoError(f"netlist: {iterm.getInst().getName()} reads {bit}")
        else:
            self.connect(iterm, self.net_of(bit, gates))

    def copy(self):
        roots = {}
        for key in self.changed + self.new:
            name = self.netlist_registers[key]
            roots[key] = self.netlist.cells[name][1]["D"][0]

        # new registers first, so that cones can read them
        self.new_registers = {}
        for key in self.new:
            name = self.netlist_registers[key]
            kind, pins = self.netlist.cells[name]
            match = re.match(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$", kind)
            if match is None:
                raise EcoError(f"{name}: {kind} has no scan twin")
            edge, drive, suffix = match.groups()
            inst = self.create_inst(f"SDF{edge}x{drive}_{suffix}", escape(name))
            # the place stage hangs the clock on the nearest leaf of the same tree
            clock = pins["CLK"][0]
            if clock not in self.netlist.inputs:
                raise EcoError(f"{name} is clocked by {clock}, which is not a port")
            odb.dbStringProperty_create(inst, "eco_clock", clock)
            self.database_registers[key] = inst
            self.new_registers[key] = inst
            output = pins.get("QN", [])
            net = self.create_net(f"eco_{escape(output[0])}" if output else f"eco_{inst.getName()}_QN")
            inst.findITerm("QN").connect(net)
            if output:
                self.nets[output[0]] = net

        self.gates, boundary = self.cone(roots.values())
        print(f"eco: the cones hold {len(self.gates)} gates and read {len(boundary)} boundary nets")

        for name in sorted(self.gates):
            kind, pins = self.netlist.cells[name]
            inst = self.create_inst(kind, f"eco_{escape(name)}")
            for pin, bits in pins.items():
                for terminal, bit in pin_bits(pin, bits):
                    self.attach(inst.findITerm(terminal), bit, self.gates)

        for key, bit in roots.items():
            self.attach(self.database_registers[key].findITerm("D"), bit, self.gates)

        # where each new register will sit: among the cells that drive its cone's boundary
        self.estimates = {}
        for key in self.new:
            _, boundary = self.cone([roots[key]])
            points = []
            for bit in boundary:
                if self.constant(bit) or bit.startswith("1'b"):
                    continue
                source = driver(self.nets[bit])
                if source is not None and source.getInst().isPlaced():
                    points.append(location(source.getInst()))
            if points:
                self.estimates[key] = (sum(x for x, _ in points) / len(points),
                                       sum(y for _, y in points) / len(points))
            else:
                core = self.block.getCoreArea()
                self.estimates[key] = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)


# scan chains

class Chains:
    def __init__(self, path):
        self.chains = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 4:
                    continue
                chain, position, clock, name = fields
                self.chains.setdefault(int(chain), []).append([int(position), clock, name])
        for members in self.chains.values():
            members.sort()

    def write(self, path):
        with open(path, "w") as handle:
            for chain in sorted(self.chains):
                for position, (_, clock, name) in enumerate(self.chains[chain]):
                    handle.write(f"{chain} {position} {clock} {name}\n")

    def find(self, name):
        for chain, members in self.chains.items():
            for index, member in enumerate(members):
                if member[2] == name:
                    return chain, index
        return None


def scan_path(block, flop, target):
    """Load pins from flop's QN to the target pin, through buffers and inverters only."""
    net = flop.findITerm("QN").getNet()
    if net is None:
        raise EcoError(f"{flop.getName()} drives no scan path")
    stack = [(net, [])]
    seen = set()
    while stack:
        net, path = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in loads(net):
            if iterm == target:
                return path + [iterm]
            master = iterm.getInst().getMaster().getName()
            if is_buffer(master) or master.startswith("INV"):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        stack.append((output.getNet(), path + [iterm]))
    raise EcoError(f"no scan path from {flop.getName()} to {target.getInst().getName()}/{target.getMTerm().getName()}")


class Scan:
    def __init__(self, eco, chains):
        self.eco = eco
        self.block = eco.block
        self.chains = chains
        self.inverters = 0

    def successor(self, chain, index):
        members = self.chains.chains[chain]
        if index + 1 < len(members):
            return self.block.findInst(members[index + 1][2]).findITerm("SI")
        # the chain's last flop feeds the port's inverter or buffer
        net = self.block.findBTerm(f"scan_out[{chain}]").getNet()
        target = None
        while True:
            source = driver(net)
            inst = source.getInst()
            if not inst.getName().startswith("scan_out"):
                break
            target = inst.findITerm("A")
            net = target.getNet()
            if net is None:
                raise EcoError(f"scan_out[{chain}] has a broken tail")
        if target is None:
            raise EcoError(f"scan_out[{chain}] is not driven by the chain's own buffer")
        return target

    def link(self, chain, index):
        """The load pin on a member's QN net that carries its chain onward."""
        flop = self.block.findInst(self.chains.chains[chain][index][2])
        path = scan_path(self.block, flop, self.successor(chain, index))
        # buffers on the way that also feed functional logic stay where they are
        for iterm in path[:-1]:
            output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0].getNet()
            if len(loads(output)) != 1 or output.getBTerms():
                return path[-1]
        return path[0]

    def inverter(self, name):
        self.inverters += 1
        inst = self.eco.create_inst("INVx1_ASAP7_75t_R", name)
        net = self.eco.create_net(f"{name}_y")
        inst.findITerm("Y").connect(net)
        return inst, net

    def apply(self):
        eco = self.eco
        gone = {}
        for key in eco.gone:
            inst = eco.database_registers[key]
            found = self.chains.find(inst.getName())
            if found is None:
                raise EcoError(f"{inst.getName()} is on no scan chain")
            gone[key] = found

        # each new register takes the place of the nearest removed one, as far as they go
        pairs = []
        for new in eco.new:
            for old in gone:
                x, y = eco.estimates[new]
                u, v = location(eco.database_registers[old])
                pairs.append((math.hypot(x - u, y - v), new, old))
        placed = {}
        taken = set()
        for _, new, old in sorted(pairs):
            if new in placed or old in taken:
                continue
            placed[new] = old
            taken.add(old)

        # links and neighbours are read before any flop goes
        links = {key: self.link(*gone[key]) for key in gone}
        extra = [key for key in eco.new if key not in placed]
        after = {}
        for key in extra:
            x, y = eco.estimates[key]
            best = None
            for chain, members in self.chains.chains.items():
                for index, member in enumerate(members):
                    inst = self.block.findInst(member[2])
                    if inst is None or register_key(member[2]) in gone:
                        continue
                    u, v = location(inst)
                    distance = math.hypot(x - u, y - v)
                    if best is None or distance < best[0]:
                        best = (distance, chain, index)
            after.setdefault((best[1], best[2]), []).append(key)
        anchors = {spot: self.link(*spot) for spot in after}

        # new flops in removed ones' places
        for new, old in placed.items():
            flop = eco.new_registers[new]
            removed = eco.database_registers[old]
            eco.connect(flop.findITerm("SI"), removed.findITerm("SI").getNet())
            eco.connect(flop.findITerm("SE"), removed.findITerm("SE").getNet())
            eco.connect(links[old], flop.findITerm("QN").getNet())
            chain, index = gone[old]
            self.chains.chains[chain][index][2] = flop.getName()

        # a removed flop without a successor becomes an inverter, which keeps the chain's polarity
        for old in gone:
            if old in taken:
                continue
            removed = eco.database_registers[old]
            chain, index = gone[old]
            inst, net = self.inverter(f"eco_scan_inverter_{chain}_{index}")
            eco.connect(inst.findITerm("A"), removed.findITerm("SI").getNet())
            eco.connect(links[old], net)
            self.chains.chains[chain][index][2] = None

        # the rest follow their nearest member, in pairs, with an inverter after an odd one
        for (chain, index), keys in after.items():
            anchor = self.block.findInst(self.chains.chains[chain][index][2])
            net = anchor.findITerm("QN").getNet()
            for key in keys:
                flop = eco.new_registers[key]
                eco.connect(flop.findITerm("SI"), net)
                eco.connect(flop.findITerm("SE"), anchor.findITerm("SE").getNet())
                net = flop.findITerm("QN").getNet()
            if len(keys) % 2:
                inst, output = self.inverter(f"eco_scan_inverter_{chain}_{index}")
                eco.connect(inst.findITerm("A"), net)
                net = output
            eco.connect(anchors[(chain, index)], net)
            entry = self.chains.chains[chain][index]
            self.chains.chains[chain][index + 1:index + 1] = [
                [0, entry[1], eco.new_registers[key].getName()] for key in keys]

        for chain in self.chains.chains:
            self.chains.chains[chain] = [entry for entry in self.chains.chains[chain] if entry[2] is not None]
        print(f"eco scan: {len(placed)} new flops in removed ones' places, {len(extra)} added beside a member,"
              f" {self.inverters} inverters")


# removal and sweep

def is_logic(inst):
    master = inst.getMaster()
    name = inst.getName()
    if master.getType() != "CORE" or is_flop(master.getName()) or master.getName().startswith("ICG"):
        return False
    if re.match(r"^(clkbuf|clkload|macro_delay|input|output|scan_out)", name):
        return False
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() == "CLOCK":
            return False
    return True


def is_dead(inst):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        net = iterm.getNet()
        if net is not None and (loads(net) or net.getBTerms()):
            return False
    return True


def remove(eco, inst):
    inputs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        eco.touch(net)
        if iterm.isInputSignal():
            inputs.append(net)
    odb.dbInst_destroy(inst)
    eco.removed += 1
    return inputs


def sweep(eco, candidates):
    stack = list(candidates)
    while stack:
        net = stack.pop()
        if net.isSpecial() or loads(net) or net.getBTerms():
            continue
        source = driver(net)
        if source is None:
            continue
        inst = source.getInst()
        if is_logic(inst) and is_dead(inst):
            stack += remove(eco, inst)


def main():
    results = os.environ["RESULTS_DIR"]
    release = os.environ["ECO_RELEASE_ODB"]
    release_dir = os.path.dirname(os.path.abspath(release))

    patterns = []
    with open(os.environ["ECO_REGISTERS"]) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)

    started = time.time()
    tech = Tech()
    design = Design(tech)
    design.readDb(release)
    block = design.getBlock()

    fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
    for inst in fillers:
        odb.dbInst_destroy(inst)
    print(f"eco: {len(fillers)} fillers removed")

    netlist = Netlist(os.environ["ECO_NETLIST"])
    print(f"eco: {len(netlist.cells)} cells in {os.environ['ECO_NETLIST']}")
    eco = Eco(block, netlist, patterns)
    eco.classify()
    cells_before = sum(1 for _ in block.getInsts())

    eco.copy()

    chains = Chains(os.path.join(release_dir, "scan_chains.txt"))
    scan = Scan(eco, chains)
    scan.apply()

    # removed registers, then every gate left unread
    for key in eco.gone:
        remove(eco, eco.database_registers[key])
    sweep(eco, list(block.getNets()))

    empty = [net for net in block.getNets()
             if not net.isSpecial() and not net.getITerms() and not net.getBTerms()]
    for net in empty:
        eco.touched.add(net.getName())
        odb.dbNet_destroy(net)

    undriven = [net.getName() for net in block.getNets()
                if not net.isSpecial() and loads(net) and driver(net) is None
                and not any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())]
    if undriven:
        raise EcoError(f"{len(undriven)} nets are read but not driven: {' '.join(undriven[:10])}")

    cells_after = sum(1 for _ in block.getInsts())
    print(f"eco figures: {len(eco.added)} cells added, {eco.removed} removed,"
          f" {len(eco.touched)} nets touched, {len(empty)} nets deleted,"
          f" {cells_before} cells before and {cells_after} after (fillers aside),"
          f" {time.time() - started:.0f} s")

    design.writeDb(os.path.join(results, "5_1_eco_netlist.odb"))
    shutil.copyfile(os.path.join(release_dir, "6_final.sdc"), os.path.join(results, "5_1_eco_netlist.sdc"))
    chains.write(os.path.join(results, "scan_chains.txt"))


try:
    main()
except EcoError as error:
    print(f"eco: error: {error}", file=sys.stderr)
    sys.exit(1)
