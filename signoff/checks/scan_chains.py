#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes the shift testbench's setup."""

import argparse
import re
import sys
from collections import defaultdict, deque

PATH_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"
FLOP_OUTPUTS = (("Q", False), ("Q_N", True))
FLOP_CLOCK = "CLK"
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam",
            "integer", "genvar", "defparam", "supply0", "supply1", "tri", "logic"}

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*[^)]*\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"`[^\n]*", " ", text)
    return [match.group(0) for match in TOKEN.finditer(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Parser:
    """Declarations, assigns and named instances of structural Verilog. Cell models are
    read for their port directions only."""

    def __init__(self, text, structure=True):
        self.items = tokens(text)
        self.position = 0
        self.structure = structure

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise SyntaxError(f"expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def skip_statement(self):
        depth = 0
        while True:
            item = self.take()
            if item in "({[":
                depth += 1
            elif item in ")}]":
                depth -= 1
            elif item == ";" and depth == 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() in ("module", "primitive"):
                module = self.module()
                found[module.name] = module
        return found

    def number(self):
        return int(self.take())

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                item = self.take()
                if IDENTIFIER.match(item) and item not in KEYWORDS:
                    module.ports.append(item)
            self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item in ("endmodule", "endprimitive"):
                return module
            if item in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, item)
            elif item == "specify":
                while self.take() != "endspecify":
                    pass
            elif item in ("initial", "always", "function", "task", "table"):
                self.skip_block(item)
            elif not self.structure:
                self.position -= 1
                self.skip_statement()
            elif item == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif item not in KEYWORDS and IDENTIFIER.match(item) and \
                    (self.peek() == "#" or IDENTIFIER.match(self.peek() or "")):
                self.instance(module, item)
            else:
                self.position -= 1
                self.skip_statement()

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            item = self.take()
            depth += {"(": 1, ")": -1}.get(item, 0)

    def skip_block(self, keyword):
        ends = {"function": "endfunction", "task": "endtask", "table": "endtable"}
        if keyword in ends:
            while self.take() != ends[keyword]:
                pass
        elif keyword in ("initial", "always"):
            depth = 0
            while True:
                item = self.take()
                if item == "begin":
                    depth += 1
                elif item == "end":
                    depth -= 1
                    if depth == 0:
                        return
                elif item == ";" and depth == 0:
                    return

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.range[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            item = self.take()
            if item == "=":
                self.position -= 1
                self.skip_statement()
                return
            if item == ";":
                return

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in item:
            return constant_bits(item)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{item}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{item}[{high}]"]
        return module.bits(item)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Netlist:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.views = {}

    def direction(self, cell, pin):
        definition = self.modules.get(cell) or self.library.get(cell)
        if definition is None:
            raise KeyError(f"no model for cell {cell}")
        return definition.direction.get(pin)

    def view(self, name):
        if name not in self.views:
            self.views[name] = ModuleView(self, self.modules[name])
        return self.views[name]


class ModuleView:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, netlist, module):
        self.netlist = netlist
        self.module = module
        self.loads = defaultdict(list)
        self.driver = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            self.pins[name] = (cell, pins)
            for pin, bits in pins.items():
                direction = netlist.direction(cell, pin)
                for position, bit in enumerate(bits):
                    if direction == "output":
                        self.driver[bit] = (name, pin, position)
                    elif direction in ("input", "inout"):
                        self.loads[bit].append((name, pin, position))
        for number, (left, right) in enumerate(module.assigns):
            for target, source in zip(left, right):
                name = f"assign#{number}:{target}"
                self.pins[name] = ("assign", {"A": [source], "X": [target]})
                self.driver[target] = (name, "X", 0)
                self.loads[source].append((name, "A", 0))
        self.output_port_bits = {}
        for port, direction in module.direction.items():
            for bit in module.bits(port):
                if direction == "output":
                    self.output_port_bits[bit] = port
                else:
                    self.driver.setdefault(bit, ("port", port, 0))

    def cell(self, name):
        return self.pins[name][0]

    def through(self, name):
        """Output bit, inversion and input bit of a path cell or assign, or None."""
        cell, pins = self.pins[name]
        if cell == "assign":
            return pins["X"][0], False, pins["A"][0]
        if not PATH_CELL.match(cell):
            return None
        ends = {self.netlist.direction(cell, pin): bits[0] for pin, bits in pins.items() if bits}
        if "output" not in ends or "input" not in ends:
            return None
        return ends["output"], bool(INVERTER.match(cell)), ends["input"]

    def stops(self, start, inverted, scan_in_pin):
        """Scan data pins, scan inputs of blocks and scan output ports that a net reaches
        through buffers and inverters."""
        found = []
        queue = deque([(start, inverted)])
        seen = {start}
        while queue:
            bit, parity = queue.popleft()
            if bit in self.output_port_bits and self.output_port_bits[bit] == "scan_out":
                found.append(("port", bit, parity))
            for name, pin, position in self.loads.get(bit, []):
                cell = self.cell(name)
                if pin == SCAN_DATA and cell in self.netlist.library:
                    found.append(("flop", name, parity))
                elif cell in self.netlist.modules and pin == scan_in_pin:
                    found.append(("block", (name, position), parity))
                else:
                    step = self.through(name)
                    if step and step[2] == bit and step[0] not in seen:
                        seen.add(step[0])
                        queue.append((step[0], parity ^ step[1]))
        return found

    def source(self, bit):
        """Port or cell that drives a net, looking back through buffers and inverters."""
        parity = False
        for _ in range(10000):
            if bit.startswith("1'b"):
                return ("constant", bit, parity)
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", bit, parity)
            name, pin, position = driver
            if name == "port":
                return ("port", pin, parity)
            step = self.through(name)
            if step is None:
                return ("cell", f"{self.cell(name)} {name}", parity)
            bit = step[2]
            parity ^= step[1]
        return ("loop", bit, parity)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.block_chains = {}

    def chain(self, module_name, port_bit):
        """Follows one chain from a scan input bit: flops, inversion, end port, fault."""
        view = self.netlist.view(module_name)
        flops = 0
        parity = False
        path = []
        visited = set()
        net = port_bit
        while True:
            stops = view.stops(net, parity, "scan_in")
            if not stops:
                return flops, parity, None, path, f"{net} reaches no scan input or scan output"
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:4])
                return flops, parity, None, path, f"{net} forks to {names}"
            kind, target, parity = stops[0]
            if kind == "port":
                return flops, parity, target, path, None
            if kind == "flop":
                if target in visited:
                    return flops, parity, None, path, f"loop at {target}"
                visited.add(target)
                flops += 1
                cell, pins = view.pins[target]
                outputs = [(pins[pin][0], parity ^ flip) for pin, flip in FLOP_OUTPUTS
                           if pins.get(pin)]
                reaching = [(bit, flip) for bit, flip in outputs
                            if view.stops(bit, flip, "scan_in")]
                if len(reaching) != 1:
                    return flops, parity, None, path, \
                        f"flop {target} has {len(reaching)} outputs on the chain"
                net, parity = reaching[0]
                continue
            name, position = target
            cell, pins = view.pins[name]
            inner = self.netlist.modules[cell]
            inner_bit = inner.bits("scan_in")[position]
            if (cell, inner_bit) not in self.block_chains:
                self.block_chains[(cell, inner_bit)] = self.chain(cell, inner_bit)
            count, flip, end, _, fault = self.block_chains[(cell, inner_bit)]
            flops += count
            parity ^= flip
            if fault:
                return flops, parity, None, path, f"in {name} ({cell}): {fault}"
            out_position = inner.bits("scan_out").index(end)
            path.append(f"{name} {inner_bit} to {end}, {count} flops")
            net = pins["scan_out"][out_position]
            if not view.loads.get(net) and net not in view.output_port_bits:
                return flops, parity, None, path, f"{name} {end} drives nothing"


def enable_faults(netlist, module_name, spares, flop_cells, prefix):
    """Scan flops, clock gates and blocks whose scan enable is not the scan_en port.

    Listed spares are exempt by name, and must have the listed cell; a spare
    that the list leaves out is a fault.
    """
    view = netlist.view(module_name)
    faults = []
    counts = defaultdict(int)
    for cell, name, pins in view.module.instances:
        if name in spares:
            counts["spare"] += 1
            if spares[name] != cell:
                faults.append(f"{module_name}: spare {name} is {cell}, listed as {spares[name]}")
            elif cell in flop_cells:
                counts["spare flop"] += 1
            continue
        if name.lstrip("\\").startswith(prefix):
            faults.append(f"{module_name}: spare {name} is not in the spare list")
        if cell in netlist.modules:
            pin, kind = "scan_en", "block"
        elif SCAN_DATA in pins:
            pin, kind = SCAN_ENABLE, "flop"
        elif CLOCK_GATE.match(cell):
            pin, kind = SCAN_ENABLE, "clock gate"
        else:
            continue
        counts[kind] += 1
        bits = pins.get(pin) or []
        source = view.source(bits[0]) if bits else ("unconnected", pin, False)
        if source[:2] != ("port", "scan_en") or source[2]:
            faults.append(f"{module_name}: {kind} {name} has {pin} from {source[0]} {source[1]}"
                          + (" inverted" if source[2] else ""))
    return dict(counts), faults


def read_library(paths):
    library = {}
    for path in paths:
        with open(path) as handle:
            library.update(Parser(handle.read(), structure=False).modules())
    return library


def write_setup(path, top, module, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["flops"] if chain["end"] else 0) for chain in chains)
    inverts = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    ends = ", ".join(str(chain["out_index"]) for chain in chains)
    width_in = len(module.bits("scan_in"))
    width_out = len(module.bits("scan_out"))
    connections = []
    for port in module.ports:
        if port in ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif module.direction.get(port) == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    text = f"""// Chains of {top}, from the netlist
`timescale 1ns/1ps

package scan_chains;
  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int OUT_BIT [CHAINS] = '{{{ends}}};
  localparam int IN_WIDTH = {width_in};
  localparam int OUT_WIDTH = {width_out};
endpackage

module scan_dut (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [{width_in - 1}:0] scan_in,
  output logic [{width_out - 1}:0] scan_out
);

  {top} u_dut (
{(","+chr(10)).join(connections)}
  );

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--setup", required=True, help="SystemVerilog file to write")
    parser.add_argument("--spares", action="append", default=[], metavar="MODULE=LIST",
                        help="spare list of a module, whose flops stay out of the chains")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    # spares, by module
    spares = {}
    for item in args.spares:
        module, path = item.split("=", 1)
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle][1:]
        spares[module] = {row[0]: row[1] for row in rows}

    modules = {}
    for path in args.netlist:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    library = read_library(args.cells)
    for name in modules:
        library.pop(name, None)
    if args.top not in modules:
        sys.exit(f"scan chains: no module {args.top} in {' '.join(args.netlist)}")
    netlist = Netlist(modules, library)
    missing = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                      if cell not in modules and cell not in library})
    if missing:
        sys.exit(f"scan chains: no model for {', '.join(missing)}")
    flop_cells = {name for name, model in library.items() if FLOP_CLOCK in model.ports}
    unknown = sorted({cell for listed in spares.values() for cell in listed.values() if cell not in library})
    if unknown:
        sys.exit(f"scan chains: no model for listed spare cells {', '.join(unknown)}")

    top = modules[args.top]
    tracer = Tracer(netlist)
    chains = []
    for port_bit in top.bits("scan_in"):
        flops, inverted, end, path, fault = tracer.chain(args.top, port_bit)
        chains.append({"in": port_bit, "end": end, "flops": flops, "inverted": inverted,
                       "path": path, "fault": fault,
                       "out_index": int(re.search(r"\[(\d+)\]", end).group(1)) if end else 0})
    chains.sort(key=lambda chain: int(re.search(r"\[(\d+)\]", chain["in"]).group(1)))

    faults = []
    broken = 0
    lines = [f"{'chain':<8}{'scan_out':<14}{'flops':>7}  {'inverted':<10}path"]
    for number, chain in enumerate(chains):
        if chain["fault"]:
            broken += 1
            lines.append(f"{number:<8}{'-':<14}{chain['flops']:>7}  {'-':<10}"
                         f"broken: {chain['fault']}")
            continue
        expected = f"scan_out[{number}]"
        if chain["end"] != expected:
            faults.append(f"chain {number} ({chain['in']}) ends at {chain['end']}")
        lines.append(f"{number:<8}{chain['end']:<14}{chain['flops']:>7}  "
                     f"{'yes' if chain['inverted'] else 'no':<10}{'; '.join(chain['path'])}")
    if broken:
        faults.append(f"{broken} of {len(chains)} chains broken")

    used = {args.top} | {cell for module in modules.values() for cell, _, _ in module.instances
                         if cell in modules}
    lines.append("")
    for name in sorted(used):
        listed_spares = spares.get(name, {})
        counts, enable = enable_faults(netlist, name, listed_spares, flop_cells, args.spare_prefix)
        faults += enable
        listed_flops = sum(1 for cell in listed_spares.values() if cell in flop_cells)
        if counts.get("spare flop", 0) != listed_flops or counts.get("spare", 0) != len(listed_spares):
            faults.append(f"{name}: {counts.get('spare', 0)} spares and {counts.get('spare flop', 0)} spare flops "
                          f"found, {len(listed_spares)} and {listed_flops} listed")
        listed = ", ".join(f"{count} {kind}s" for kind, count in sorted(counts.items()))
        lines.append(f"{name}: scan enable checked on {listed}, {len(enable)} not on scan_en")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS every chain traced"]

    write_setup(args.setup, args.top, top, chains)
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
