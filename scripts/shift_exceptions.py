#!/usr/bin/env python3
"""Structural grounds for the hold cuts on the read clock crossings in sdc/shift.sdc.

Run with: python3 scripts/shift_exceptions.py NETLIST [LEF ...]

Pin directions come from the LEF views, by default the kit's cells and SRAMs.
"""
import os
import re
import sys

LANES = (0, 1)
FIRST_STAGES = ("u_lane{lane}.u_pointer_sync.stage1*", "u_lane{lane}.u_ready_sync.stage1*",
                "u_lane{lane}.u_echo_sync.stage1*", "u_capture{lane}.u_request_sync.stage1*")
SCAN_ENABLE = "scan_en"
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)")
BUFFER = re.compile(r"(BUF|HB)")
TIE = re.compile(r"TIE")
SRAM = re.compile(r"fakeram")
KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def count(number, noun):
    return f"{number} {noun}{'s' * (number != 1)}"


def fail(message):
    print(f"shift_exceptions: {message}")
    print("SHIFT EXCEPTIONS FAIL")
    sys.exit(1)


def read_lefs(paths):
    """Signal pins of every macro as {name: (direction, bits)}, bits None for a scalar pin."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = pin = None
        skipping = False
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
            elif words == ["PROPERTYDEFINITIONS"]:
                skipping = True
            elif macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {}
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
                if not match:
                    fail(f"{path}:{number}: pin {pin} of {macro} not understood")
                base, bit = match.group(1), match.group(2)
                direction, bits = masters[macro].get(base, (words[1], None if bit is None else []))
                if direction != words[1] or (bit is None) != (bits is None):
                    fail(f"{path}:{number}: pin {base} of {macro} is declared two ways")
                if bit is not None:
                    bits.append(int(bit))
                masters[macro][base] = (direction, bits)
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
        if macro is not None:
            fail(f"{path}: macro {macro} has no END")
    if not masters:
        fail("no macros in the LEF views")
    return masters


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bB][01xXzZ_]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
KEYWORDS = ("module", "always", "initial", "generate", "reg", "supply0", "supply1", "tri", "defparam",
            "parameter", "localparam", "function", "task", "specify", "primitive")


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = self.tokenize()
        self.token = next(self.tokens)

    def tokenize(self):
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                fail(f"{self.line(position)}: cannot read '{self.text[position:position + 30].split()[0]}'")
            kind = match.lastgroup
            if kind != "space":
                value = match.group(kind)
                if kind == "escaped":
                    kind = "name"
                    if SIMPLE_NAME.fullmatch(value[1:]):
                        value = value[1:]
                yield kind, value, position
            position = match.end()
        while True:
            yield "end", "end of file", position

    def line(self, position):
        return f"line {self.text.count(chr(10), 0, position) + 1}"

    def take(self, kind, value=None):
        if self.token[0] != kind or (value and self.token[1] != value):
            fail(f"{self.line(self.token[2])}: expected {value or kind}, found '{self.token[1]}'")
        value = self.token[1]
        self.token = next(self.tokens)
        return value

    def accept(self, mark):
        if self.token[0] == "mark" and self.token[1] == mark:
            self.token = next(self.tokens)
            return True
        return False

    def bounds(self):
        if not self.accept("["):
            return None
        high = int(self.take("number"))
        self.take("mark", ":")
        low = int(self.take("number"))
        self.take("mark", "]")
        return high, low

    def names(self):
        names = [self.take("name")]
        while self.accept(","):
            names.append(self.take("name"))
        return names

    def expression(self):
        """Terms, most significant first: ("net", name, select) or ("constant", text)."""
        kind, value, position = self.token
        if kind == "constant":
            self.token = next(self.tokens)
            return [("constant", value)]
        if kind == "name":
            self.token = next(self.tokens)
            select = None
            if self.accept("["):
                high = int(self.take("number"))
                select = (high, int(self.take("number"))) if self.accept(":") else (high, high)
                self.take("mark", "]")
            return [("net", value, select)]
        if self.accept("{"):
            terms = self.expression()
            while self.accept(","):
                terms += self.expression()
            self.take("mark", "}")
            return terms
        fail(f"{self.line(position)}: connection '{value}' not understood")

    def module(self):
        self.take("name", "module")
        top = self.take("name")
        self.take("mark", "(")
        ports = [] if self.token[1] == ")" else self.names()
        self.take("mark", ")")
        self.take("mark", ";")

        directions, vectors, assigns, instances = {}, {}, [], []
        while True:
            position = self.token[2]
            word = self.take("name")
            if word == "endmodule":
                break
            if word in KEYWORDS:
                fail(f"{self.line(position)}: '{word}' is not expected in a flat gate-level netlist")
            if word in ("input", "output", "inout", "wire"):
                bounds = self.bounds()
                for name in self.names():
                    if bounds:
                        vectors[name] = bounds
                    if word != "wire":
                        directions[name] = word
                self.take("mark", ";")
            elif word == "assign":
                left = self.expression()
                self.take("mark", "=")
                right = self.expression()
                self.take("mark", ";")
                assigns.append((left, right, position))
            else:
                name = self.take("name")
                connections = []
                self.take("mark", "(")
                while self.token[1] != ")":
                    if not self.accept("."):
                        fail(f"{self.line(self.token[2])}: {plain(name)} has a connection by position")
                    pin = self.take("name")
                    self.take("mark", "(")
                    terms = [] if self.token[1] == ")" else self.expression()
                    self.take("mark", ")")
                    connections.append((pin, terms))
                    if not self.accept(","):
                        break
                self.take("mark", ")")
                self.take("mark", ";")
                instances.append((word, name, connections, position))
        if self.token[0] != "end":
            fail(f"{self.line(self.token[2])}: more than one module")
        for port in ports:
            if port not in directions:
                fail(f"port {port} of {top} has no direction")
        return directions, vectors, assigns, instances


class Place:
    """A position in the netlist, turned into a line number only for a message."""

    def __init__(self, parser, position):
        self.parser = parser
        self.position = position

    def __str__(self):
        return self.parser.line(self.position)


class Netlist:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        parser = Parser(open(path).read())
        directions, self.vectors, assigns, instances = parser.module()
        self.masters = masters
        self.cells = {}
        self.drivers = {}

        for port, direction in directions.items():
            if direction == "inout":
                fail(f"port {port} is inout")
            if direction == "input":
                for net in self.bits(port, None, "port"):
                    self.drive(net, ("port", port))

        for left, right, position in assigns:
            where = Place(parser, position)
            targets = self.expand(left, where)
            sources = self.expand(right, where)
            if len(targets) != len(sources) or any(target.startswith("'") for target in targets):
                fail(f"{where}: assign not understood")
            for target, source in zip(targets, sources):
                self.drive(target, ("alias", source))

        for master, name, connections, position in instances:
            where = Place(parser, position)
            if master not in masters:
                fail(f"{where}: no LEF view of {master} ({plain(name)})")
            if name in self.cells:
                fail(f"{where}: instance {plain(name)} appears twice")
            pins = {}
            for pin, terms in connections:
                if pin not in masters[master]:
                    fail(f"{where}: {master} has no pin {pin} ({plain(name)})")
                if not terms:
                    continue
                direction, bits = masters[master][pin]
                nets = self.expand(terms, where)
                names = [pin] if bits is None else [f"{pin}[{bit}]" for bit in sorted(bits, reverse=True)]
                if len(nets) != len(names):
                    fail(f"{where}: {plain(name)} connects {len(nets)} bits to {pin}, which has {len(names)}")
                for bit, net in zip(names, nets):
                    if bit in pins:
                        fail(f"{where}: {bit} of {plain(name)} is connected twice")
                    if direction == "OUTPUT":
                        if net.startswith("'"):
                            fail(f"{where}: output {bit} of {plain(name)} is tied to a constant")
                        self.drive(net, ("pin", name, bit))
                    elif direction != "INPUT":
                        fail(f"{where}: {bit} of {plain(name)} is {direction.lower()}")
                    pins[bit] = net
            self.cells[name] = (master, pins)

    def drive(self, net, driver):
        if net in self.drivers:
            fail(f"net {plain(net)} has two drivers, {self.describe(self.drivers[net])} and {self.describe(driver)}")
        self.drivers[net] = driver

    def describe(self, driver):
        if driver[0] == "pin":
            master = self.cells[driver[1]][0] if driver[1] in self.cells else "a cell"
            return f"{plain(driver[1])} ({master} pin {driver[2]})"
        return f"{'port' if driver[0] == 'port' else 'assign from'} {plain(driver[1])}"

    def bits(self, name, select, where):
        bounds = self.vectors.get(name)
        if bounds is None:
            if select is not None:
                fail(f"{where}: {plain(name)} is not a vector")
            return [name]
        high, low = select or bounds
        if not (min(bounds) <= min(high, low) and max(high, low) <= max(bounds)):
            fail(f"{where}: {plain(name)}[{high}:{low}] is outside [{bounds[0]}:{bounds[1]}]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expand(self, terms, where):
        nets = []
        for term in terms:
            if term[0] == "constant":
                width, digits = re.fullmatch(r"(\d*)'[sS]?[bB]([01xXzZ_]+)", term[1]).groups()
                digits = digits.replace("_", "")
                width = int(width) if width else len(digits)
                nets += [f"'{digit.lower()}" for digit in digits.rjust(width, "0")[-width:]]
            else:
                nets += self.bits(term[1], term[2], where)
        return nets

    def inputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in pins.items()
                if self.masters[master][re.sub(r"\[\d+\]$", "", pin)][0] == "INPUT" and not net.startswith("'")]


def match_instances(netlist, pattern):
    regex = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
    return sorted(name for name in netlist.cells if regex.fullmatch(plain(name)))


def scan_enable_buffers(netlist, flop):
    net = netlist.cells[flop][1].get("SE")
    if net is None:
        fail(f"SE of {plain(flop)} is not connected")
    buffers = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            fail(f"SE of {plain(flop)} is on {plain(net)}, which has no driver")
        if driver == ("port", SCAN_ENABLE):
            return buffers
        if driver[0] == "alias":
            net = driver[1]
            continue
        if driver[0] == "pin":
            sources = netlist.inputs(driver[1])
            if BUFFER.match(netlist.cells[driver[1]][0]) and len(sources) == 1:
                net = sources[0]
                buffers += 1
                continue
        fail(f"SE of {plain(flop)} is driven by {netlist.describe(driver)} on {plain(net)},"
             f" not by buffers from {SCAN_ENABLE}")
    fail(f"SE of {plain(flop)} sits on a loop through {plain(net)}")


def fanin(netlist, net):
    """Nets one step back towards the sources, and the cells crossed; None at an SRAM output."""
    driver = netlist.drivers.get(net)
    if driver is None:
        if net.startswith("'"):
            return [], 0
        fail(f"{plain(net)} has no driver, and it feeds an SI pin")
    if driver[0] == "alias":
        return [driver[1]], 0
    if driver[0] == "port":
        return [], 0
    master = netlist.cells[driver[1]][0]
    if SRAM.match(master):
        return None, 0
    if SEQUENTIAL.match(master) or TIE.match(master):
        return [], 0
    return netlist.inputs(driver[1]), 1


def shift_sources(netlist):
    cells = {}
    towards = {}
    walked = 0
    longest = 0
    for flop, (master, pins) in sorted(netlist.cells.items()):
        if not master.startswith("SDF"):
            continue
        start = pins.get("SI")
        if start is None:
            fail(f"SI of {plain(flop)} is not connected")
        walked += 1

        # depth first, without recursion, since a logic cone can be deep
        stack = [start]
        opened = set()
        while stack:
            net = stack[-1]
            if net in cells:
                stack.pop()
                continue
            sources, step = fanin(netlist, net)
            if sources is None:
                path = [net]
                while path[-1] != start:
                    path.append(towards[path[-1]])
                driver = netlist.drivers[net]
                fail(f"SI of {plain(flop)} is fed from SRAM {plain(driver[1])} pin {driver[2]}"
                     f" over {' <- '.join(plain(hop) for hop in reversed(path))}")
            if net not in opened:
                opened.add(net)
                for source in sources:
                    if source in opened:
                        fail(f"combinational loop through {plain(source)} before SI of {plain(flop)}")
                    if source not in cells:
                        towards[source] = net
                        stack.append(source)
                continue
            cells[net] = step + max((cells[source] for source in sources), default=0)
            opened.discard(net)
            stack.pop()
        longest = max(longest, cells[start])
    return walked, longest


def main():
    if len(sys.argv) < 2:
        fail("usage: shift_exceptions.py NETLIST [LEF ...]")
    lefs = sys.argv[2:]
    if not lefs:
        kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = [os.path.join(kit, name) for name in KIT_LEFS]
    netlist = Netlist(sys.argv[1], read_lefs(lefs))

    # synchroniser first stages
    checked = 0
    stage_buffers = 0
    for lane in LANES:
        for pattern in FIRST_STAGES:
            pattern = pattern.format(lane=lane)
            flops = match_instances(netlist, pattern)
            if not flops:
                fail(f"no instance matches {pattern}")
            for flop in flops:
                master = netlist.cells[flop][0]
                if not master.startswith("SDF"):
                    fail(f"{plain(flop)} is {master}, not a scan flop")
                stage_buffers = max(stage_buffers, scan_enable_buffers(netlist, flop))
            print(f"shift_exceptions: {pattern} matches {count(len(flops), 'scan flop')}, SE from {SCAN_ENABLE}")
            checked += len(flops)

    # Every scan flop is held to the same rule, because SRAM outputs reach D
    # pins, and a flop that took its D pin during shift would shift that out.
    scan_flops = [name for name, (master, _) in netlist.cells.items() if master.startswith("SDF")]
    most_buffers = max((scan_enable_buffers(netlist, flop) for flop in scan_flops), default=0)

    # shift path against the SRAM outputs
    srams = sum(1 for master, _ in netlist.cells.values() if SRAM.match(master))
    if not srams:
        fail("no SRAM in the netlist")
    walked, longest = shift_sources(netlist)
    if not walked:
        fail("no scan flop in the netlist")

    print(f"shift_exceptions: {checked} first-stage flops take SE from {SCAN_ENABLE} through buffers only,"
          f" at most {stage_buffers} deep")
    print(f"shift_exceptions: so do all {count(len(scan_flops), 'scan flop')}, through at most {most_buffers} buffers")
    print(f"shift_exceptions: {count(walked, 'SI pin')} walked back, none fed from {count(srams, 'SRAM')},"
          f" longest buffer chain {count(longest, 'cell')}")
    print("SHIFT EXCEPTIONS PASS")


if __name__ == "__main__":
    main()
