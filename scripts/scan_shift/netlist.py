# ==========================================================================
# netlist.py -- gate netlist reader and scan chain tracer
# ==========================================================================

import os
import re
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import spares  # noqa: E402

# Cells that pass the scan data on, and whether they invert it
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_PINS = {"Y", "Q", "QN", "L", "H"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[\[\]{}():;,.=#]")


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)      # name -> (direction, bits)
    instances: list = field(default_factory=list)  # (cell, name, {pin: [net, ...]})
    assigns: list = field(default_factory=list)    # (lhs net, rhs net)
    buses: dict = field(default_factory=dict)      # name -> bits, most significant first
    nets: set = field(default_factory=set)          # declared wire and port names


def _bits(msb, lsb, name):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class _Reader:
    def __init__(self, tokens):
        self.tokens = list(tokens)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Nets of an expression, most significant first"""
        token = self.peek()
        if token == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression(module)
                if self.take() == "}":
                    return nets
        if token == ")":
            return []
        name = self.take()
        constant = re.fullmatch(r"(\d+)'[bB]([01_xXzZ]+)", name)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return _bits(msb, lsb, name)
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.buses:
            return list(module.buses[name])
        return [name]


def read_verilog(paths):
    """Modules of the given structural Verilog files, by name"""
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = _Reader(_tokens(handle.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            reader.skip_to(";")
            while reader.peek() != "endmodule":
                token = reader.take()
                if token in ("input", "output", "inout", "wire"):
                    bits = None
                    if reader.peek() == "[":
                        bits = reader.range()
                    while True:
                        name = reader.take()
                        module.nets.add(name)
                        nets = _bits(*bits, name) if bits else [name]
                        if bits:
                            module.buses[name] = nets
                        if token != "wire":
                            module.ports[name] = (token, nets)
                        if reader.take() == ";":
                            break
                elif token == "assign":
                    left = reader.expression(module)
                    reader.take("=")
                    right = reader.expression(module)
                    reader.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{module.name}: assign of unequal widths")
                    module.assigns += list(zip(left, right))
                elif token == ";":
                    continue
                else:
                    cell = token
                    if reader.peek() == "#":
                        raise NetlistError(f"{module.name}: parameters on {cell} are not supported")
                    name = reader.take()
                    reader.take("(")
                    pins = {}
                    while reader.peek() != ")":
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        pins[pin] = reader.expression(module)
                        reader.take(")")
                        if reader.peek() == ",":
                            reader.take(",")
                    reader.take(")")
                    reader.take(";")
                    module.instances.append((cell, name, pins))
            reader.take("endmodule")
            modules[module.name] = module
    return modules


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

@dataclass
class Chain:
    index: int
    length: int = 0
    inverted: bool = False
    clocks: set = field(default_factory=set)
    flops: list = field(default_factory=list)
    end: str = ""


class Tracer:
    """Follows every scan_in port of a module to a scan_out port"""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.modules = modules
        self.top = top
        self.subchains = {}

    def _loads(self, module):
        loads = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    loads.setdefault(net, []).append((cell, name, pin, len(nets) - 1 - bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append(("assign", left, "", 0))
        return loads

    def _pin_bits(self, cell, pin):
        """Bit numbers of a submodule's bus pin, most significant first"""
        direction, nets = self.modules[cell].ports[pin]
        return [int(re.search(r"\[(\d+)\]$", net).group(1)) if "[" in net else 0 for net in nets]

    def trace(self, module_name=None):
        module_name = module_name or self.top
        if module_name in self.subchains:
            return self.subchains[module_name]
        module = self.modules[module_name]
        loads = self._loads(module)
        instances = {name: (cell, pins) for cell, name, pins in module.instances}
        outputs = {}
        for net in module.ports.get("scan_out", ("output", []))[1]:
            outputs[net] = int(re.search(r"\[(\d+)\]$", net).group(1)) if "[" in net else 0

        scan_flops = {name for cell, name, pins in module.instances
                      if SCAN_FLOP.match(cell) and not unused_spare(name, pins)}
        other_flops = [name for cell, name, pins in module.instances
                       if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
        chains = []
        visited = {}
        problems = [f"{name} is not a scan flop" for name in other_flops]

        for net in module.ports.get("scan_in", ("input", []))[1]:
            index = int(re.search(r"\[(\d+)\]$", net).group(1)) if "[" in net else 0
            chain = Chain(index)
            inverted = False
            while True:
                sinks = []
                frontier = [(net, inverted)]
                seen = set()
                while frontier:
                    current, parity = frontier.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    if current in outputs:
                        sinks.append(("port", current, parity))
                    for cell, name, pin, bit in loads.get(current, []):
                        if cell == "assign":
                            frontier.append((name, parity))
                        elif SCAN_FLOP.match(cell) and pin == "SI":
                            sinks.append(("flop", name, parity))
                        elif cell in self.modules and pin == "scan_in":
                            sinks.append(("block", (name, self._pin_bits(cell, pin)[-1 - bit]), parity))
                        elif BUFFER.match(cell) and pin == "A":
                            frontier.append((instances[name][1]["Y"][0], parity))
                        elif INVERTER.match(cell) and pin == "A":
                            frontier.append((instances[name][1]["Y"][0], not parity))
                if len(sinks) != 1:
                    where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                    found = ", ".join(str(sink[1]) for sink in sinks) or "nothing"
                    problems.append(f"chain {index}: after {where} the scan path reaches {found}")
                    break
                kind, target, inverted = sinks[0]
                if kind == "port":
                    chain.end = f"scan_out[{outputs[target]}]"
                    chain.inverted = inverted
                    break
                if kind == "flop":
                    if target in visited:
                        problems.append(f"chain {index}: {target} is also on chain {visited[target]}")
                        break
                    visited[target] = index
                    cell, pins = instances[target]
                    chain.flops.append(target)
                    chain.length += 1
                    chain.clocks.add(self._clock(module, instances, pins["CLK"][0]))
                    inverted = not inverted
                    net = pins["QN"][0]
                else:
                    block, bit = target
                    cell, pins = instances[block]
                    inner = {sub.index: sub for sub in self.trace(cell)}
                    if bit not in inner:
                        problems.append(f"chain {index}: {block} scan_in[{bit}] leads to no chain")
                        break
                    sub = inner[bit]
                    out_bit = int(re.search(r"\[(\d+)\]$", sub.end).group(1))
                    key = f"{block}/scan_in[{bit}]"
                    if key in visited:
                        problems.append(f"chain {index}: {key} is also on chain {visited[key]}")
                        break
                    visited[key] = index
                    chain.flops.append(f"{block}:{bit}({sub.length})")
                    chain.length += sub.length
                    for clock in sub.clocks:
                        if clock.startswith("?") or clock not in pins:
                            chain.clocks.add(f"?{block}/{clock}")
                        else:
                            chain.clocks.add(self._clock(module, instances, pins[clock][0]))
                    inverted = inverted ^ sub.inverted
                    bits = self._pin_bits(cell, "scan_out")
                    net = pins["scan_out"][bits.index(out_bit)]
            chains.append(chain)

        left_off = sorted(scan_flops - set(visited))
        if left_off:
            problems.append(f"{len(left_off)} scan flops on no chain, first {left_off[0]}")
        if problems:
            raise NetlistError(f"{module_name}: " + "; ".join(problems[:10]))
        self.subchains[module_name] = chains
        return chains

    def _clock(self, module, instances, net):
        """The clock port behind a net, through buffers, inverters and clock gates"""
        drivers = self._drivers(module)
        for _ in range(64):
            if net in self._inputs(module):
                return net
            driver = drivers.get(net)
            if driver is None:
                return f"?{net}"
            cell, name, pin = driver
            if cell == "assign":
                net = name
            elif cell.startswith("ICG"):
                net = instances[name][1]["CLK"][0]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = instances[name][1]["A"][0]
            else:
                return f"?{net}"
        return f"?{net}"

    def _inputs(self, module):
        if not hasattr(module, "_inputs"):
            module._inputs = {net for direction, nets in module.ports.values()
                              if direction == "input" for net in nets}
        return module._inputs

    def _drivers(self, module):
        if not hasattr(module, "_drivers"):
            drivers = {}
            for cell, name, pins in module.instances:
                for pin, nets in pins.items():
                    if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                        for net in nets:
                            drivers[net] = (cell, name, pin)
            for left, right in module.assigns:
                drivers[left] = ("assign", right, "")
            module._drivers = drivers
        return module._drivers

    def scan_flop_count(self, module_name=None):
        """Scan flops of the module and of every block in it, unused spares left out"""
        module = self.modules[module_name or self.top]
        count = 0
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell) and not unused_spare(name, pins):
                count += 1
            elif cell in self.modules:
                count += self.scan_flop_count(cell)
        return count

    def spare_flop_count(self, module_name=None):
        """Unused spare flops of the module and of every block in it"""
        module = self.modules[module_name or self.top]
        count = 0
        for cell, name, pins in module.instances:
            if FLOP.match(cell) and unused_spare(name, pins):
                count += 1
            elif cell in self.modules:
                count += self.spare_flop_count(cell)
        return count


def unused_spare(name, pins):
    """A spare whose inputs are all on its cluster's tie net and whose outputs are open"""
    def net_of(bits):
        bits = [bit for bit in (bits or []) if bit is not None]
        return bits[0] if len(bits) == 1 else None
    inputs = [net_of(bits) for pin, bits in pins.items() if pin not in OUTPUT_PINS]
    outputs = [net_of(bits) for pin, bits in pins.items() if pin in OUTPUT_PINS]
    return spares.unused(name, inputs, outputs)


def rename_clashing_instances(source, target, modules):
    """Copies a netlist, renaming instances that share a name with a net.

    Verilog gives nets and instances one name space, and a tool that holds
    to it (Verilator) refuses such a netlist.
    """
    clashes = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if name in module.nets:
                clashes[name] = f"{name}_cell"
    pattern = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)(\s*\()", re.M)

    def rename(match):
        name = match.group(2)
        escaped = name.startswith("\\")
        bare = name[1:].rstrip() if escaped else name
        if bare not in clashes:
            return match.group(0)
        new = "\\" + clashes[bare] + " " if escaped else clashes[bare]
        return match.group(1) + new + match.group(3)

    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(pattern.sub(rename, text))
    return len(clashes)
