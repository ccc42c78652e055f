# ============================================================================
# scan_sim_netlist.py
# Gate netlist reader and scan chain tracer
# ============================================================================

import re
from pathlib import Path


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
VT_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def is_physical(cell):
    return cell.startswith(PHYSICAL_CELLS)


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def threshold(cell):
    match = VT_PATTERN.search(cell)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = []
        self.wires = {}


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def read_netlist(path, modules=None):
    """Reads a structural Verilog file into Module objects, keyed by name."""
    modules = {} if modules is None else modules
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    for body in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(net_name(body.group(1)))
        module.port_order = [net_name(port) for port in body.group(2).split(",") if port.strip()]
        for statement in re.split(r";", body.group(3)):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in declaration.group(5).split(","):
                    if kind == "wire":
                        module.wires[net_name(name)] = width
                    else:
                        module.ports[net_name(name)] = (kind, width)
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                module.aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise NetlistError(f"{path}: module {module.name}: unread statement '{statement[:80]}'")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [net_name(part) for part in value[1:-1].split(",")]
                elif value:
                    pins[pin.group(1)] = net_name(value)
            module.instances[net_name(instance.group(2))] = (instance.group(1), pins)
        if module.name in modules:
            raise NetlistError(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def expand(module, modules, pins, cell):
    """Splits the bus pins of a block instance into bits."""
    if cell not in modules:
        return {pin: value for pin, value in pins.items() if isinstance(value, str)}
    block = modules[cell]
    expanded = {}
    for pin, value in pins.items():
        kind, width = block.ports.get(pin, (None, None))
        if kind is None:
            raise NetlistError(f"{module.name}: {cell} has no port {pin}")
        names = bits(pin, width)
        if isinstance(value, list):
            values = value
        elif width is not None and value in module.wires and module.wires[value] is not None:
            values = bits(value, module.wires[value])
        elif width is not None and value in module.ports and module.ports[value][1] is not None:
            values = bits(value, module.ports[value][1])
        else:
            values = [value]
        if len(values) != len(names):
            raise NetlistError(f"{module.name}: {len(values)} nets on {cell} port {pin} of {len(names)} bits")
        expanded.update(zip(names, values))
    return expanded


class Connectivity:
    """Readers and drivers of every net of one module, with assigns folded in."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in module.aliases:
            root[find(left)] = find(right)
        self.find = find
        self.pins = {}
        self.readers = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            self.pins[name] = expand(module, modules, pins, cell)
            for pin, net in self.pins[name].items():
                net = find(net)
                if self.is_output(cell, pin):
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        for port, (kind, width) in module.ports.items():
            for bit in bits(port, width):
                if kind == "output":
                    self.readers.setdefault(find(bit), []).append(("PORT", bit))
                else:
                    self.drivers.setdefault(find(bit), []).append(("PORT", bit))

    def is_output(self, cell, pin):
        if cell in self.modules:
            base = re.sub(r"\[\d+\]$", "", pin)
            return self.modules[cell].ports.get(base, ("input", None))[0] == "output"
        return pin in OUTPUT_PINS

    def net_of(self, instance, pin):
        if instance == "PORT":
            return self.find(pin)
        net = self.pins[instance].get(pin)
        return None if net is None else self.find(net)


def port_bits(module, name):
    if name not in module.ports:
        return []
    return bits(name, module.ports[name][1])


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.stages = []
        self.length = 0
        self.own = 0
        self.inversions = 0
        self.fault = None

    @property
    def inverted(self):
        return self.inversions % 2 == 1


def bus_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def follow(connect, net, limit=10000):
    """Walks buffer and inverter trees from net to the scan endpoints.

    Returns a list of (instance, pin, inversions) endpoints: scan inputs of
    scan flops, scan_in pins of sub-blocks and scan_out ports."""
    module = connect.module
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            raise NetlistError(f"buffer tree from {net} does not end")
        for instance, pin in connect.readers.get(net, []):
            if instance == "PORT":
                if bus_bit(pin)[0] == "scan_out":
                    found.append((instance, pin, inversions))
                continue
            cell = module.instances[instance][0]
            if cell in connect.modules:
                if bus_bit(pin)[0] == "scan_in":
                    found.append((instance, pin, inversions))
            elif is_scan_flop(cell):
                if pin == "SI":
                    found.append((instance, pin, inversions))
            elif is_buffer(cell) or is_inverter(cell):
                output = connect.net_of(instance, "Y")
                if output is not None:
                    waiting.append((output, inversions + (1 if is_inverter(cell) else 0)))
    return found


def trace_chains(module_name, modules, count, sub_chains=None):
    """Traces scan_in[i] to scan_out[i] for i below count.

    sub_chains maps a sub-block module name to its traced chains, so that a
    chain may pass through instances of that block."""
    sub_chains = sub_chains or {}
    module = modules[module_name]
    connect = Connectivity(module, modules)
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = connect.net_of("PORT", f"scan_in[{index}]")
        if f"scan_in[{index}]" not in port_bits(module, "scan_in"):
            chain.fault = f"no port scan_in[{index}]"
            continue
        visited = set()
        while True:
            ends = follow(connect, net)
            if len(ends) != 1:
                chain.fault = (f"stops at net {net}" if not ends else
                               f"forks at net {net} to {', '.join(f'{i}/{p}' for i, p, _ in ends[:3])}")
                break
            instance, pin, inversions = ends[0]
            chain.inversions += inversions
            if instance == "PORT":
                if pin != f"scan_out[{index}]":
                    chain.fault = f"ends at {pin}"
                break
            if instance in visited:
                chain.fault = f"loops at {instance}"
                break
            visited.add(instance)
            cell = module.instances[instance][0]
            if cell in connect.modules:
                _, sub_index = bus_bit(pin)
                sub = sub_chains.get(cell)
                if sub is None or sub_index >= len(sub) or sub[sub_index].fault:
                    chain.fault = f"enters {instance} at {pin}, whose chain is not traced"
                    break
                chain.stages.append(("block", instance, sub_index))
                chain.length += sub[sub_index].length
                chain.inversions += sub[sub_index].inversions
                net = connect.net_of(instance, f"scan_out[{sub_index}]")
            else:
                chain.stages.append(("flop", instance))
                chain.length += 1
                chain.own += 1
                chain.inversions += 1
                net = connect.net_of(instance, "QN")
            if net is None:
                chain.fault = f"stops at an open output of {instance}"
                break
    return chains


def count_chain_ports(module):
    return len(port_bits(module, "scan_in"))
