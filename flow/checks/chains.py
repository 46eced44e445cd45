#!/usr/bin/env python3
# ============================================================================
# chains.py
# Scan chains traced through the final netlists
# ============================================================================

import argparse
import re
import sys

SPREAD_LIMIT = 4
SLICE_CHAINS = 16
TOP_PORTS = range(16, 24)
SLICE_COUNT = 8

FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.pins = {}
        self.nets = {}
        self.alias = {}

    def width_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def find(self, bit):
        root = bit
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(bit, bit) != root:
            self.alias[bit], bit = root, self.alias[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[b] = a


def statements(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise CheckError(f"{path}: unterminated statement before endmodule")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"{path}: text after the last statement")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def expression(module, tokens, position):
    """Bits of one expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = expression(module, tokens, position)
            bits.extend(more)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        digits = token.split("'")[1][1:].replace("_", "")
        width = int(token.split("'")[0])
        if base != "b" or len(digits) != width:
            raise CheckError(f"constant {token} is not a plain binary constant")
        return [f"1'b{digit}" for digit in digits], position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise CheckError(f"part-select of {name} is not supported")
        return [f"{name}[{index}]"], position + 3
    return module.width_bits(name), position


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(path):
        head = statement[0]
        if head == "module":
            module = Module(name_of(statement[1]))
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(statement[:4])}")
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            if rest and rest[0] == "[":
                bus_range = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            else:
                bus_range = None
            for token in rest:
                if token == ",":
                    continue
                name = name_of(token)
                if bus_range:
                    module.ranges[name] = bus_range
                if head != "wire":
                    module.directions[name] = head
        elif head == "assign":
            equal = statement.index("=")
            left, _ = expression(module, statement, 1)
            right, _ = expression(module, statement, equal + 1)
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths: {' '.join(statement)}")
            for a, b in zip(left, right):
                module.join(a, b)
        else:
            master, instance = head, name_of(statement[1])
            if statement[2] != "(":
                raise CheckError(f"{path}: cannot read the instance {instance}")
            pins = {}
            position = 3
            while statement[position] != ")":
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise CheckError(f"{path}: {instance} has a connection by order")
                pin = name_of(statement[position + 1])
                position += 3
                if statement[position] == ")":
                    bits = []
                else:
                    bits, position = expression(module, statement, position)
                if statement[position] != ")":
                    raise CheckError(f"{path}: cannot read pin {pin} of {instance}")
                pins[pin] = bits
                position += 1
            module.instances[instance] = (master, pins)
    return modules


def connect(module, port_bits):
    """Loads and drivers of every net bit, after the assigns are applied."""
    module.pins = {}
    module.nets = {}
    for instance, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            names = port_bits(master, pin, len(bits))
            for pin_bit, bit in zip(names, bits):
                net = module.find(bit)
                module.pins.setdefault(net, []).append((instance, pin_bit))
                module.nets[(instance, pin_bit)] = net
    for port, direction in module.directions.items():
        for bit in module.width_bits(port):
            if direction == "output":
                module.pins.setdefault(module.find(bit), []).append((None, bit))


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def scan_targets(module, net):
    """Scan inputs reached from a net through buffers and inverters."""
    targets = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.pins.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    targets.append((None, pin))
                continue
            master = module.instances[instance][0]
            if FLOP.match(master) and pin == "SI" or LOCKUP.match(master) and pin == "D":
                targets.append((instance, pin))
            elif master == "nav_slice" and pin.startswith("scan_in["):
                targets.append((instance, pin))
            elif PASS_THROUGH.match(master) and pin == "A":
                following = module.nets.get((instance, "Y"))
                if following is not None:
                    queue.append(following)
    return targets


def other_loads(module, start_bit):
    """Pins other than scan inputs that a scan input port reaches through
    buffers and inverters."""
    loads = []
    queue = [module.find(start_bit)]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.pins.get(net, []):
            if instance is None:
                continue
            master = module.instances[instance][0]
            if FLOP.match(master) and pin == "SI" or LOCKUP.match(master) and pin == "D":
                continue
            if master == "nav_slice" and pin.startswith("scan_in["):
                continue
            if PASS_THROUGH.match(master):
                if pin == "A":
                    following = module.nets.get((instance, "Y"))
                    if following is not None:
                        queue.append(following)
                continue
            loads.append(f"{instance}/{pin}")
    return loads


def trace(module, start_bit):
    """Elements from an input port bit to the output port bit that ends it."""
    elements = []
    net = module.find(start_bit)
    visited = set()
    while True:
        targets = scan_targets(module, net)
        if len(targets) != 1:
            where = elements[-1][1] if elements else start_bit
            if not targets:
                raise CheckError(f"the chain from {start_bit} stops after {where}")
            names = ", ".join(f"{t[0] or 'port'}/{t[1]}" for t in targets[:4])
            raise CheckError(f"the chain from {start_bit} forks after {where} ({names})")
        instance, pin = targets[0]
        if instance is None:
            return elements, pin
        if instance in visited:
            raise CheckError(f"the chain from {start_bit} loops at {instance}")
        visited.add(instance)
        master = module.instances[instance][0]
        if FLOP.match(master):
            elements.append(("flop", instance, master))
            net = module.nets.get((instance, "QN"))
        elif LOCKUP.match(master):
            elements.append(("lockup", instance, master))
            net = module.nets.get((instance, "Q"))
        else:
            elements.append(("block", instance, pin))
            net = module.nets.get((instance, pin.replace("scan_in", "scan_out")))
        if net is None:
            raise CheckError(f"{instance} drives no scan net")


# ----------------------------------------------------------------------------
# Scan reports
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    table = {}
    orders = {}
    channels = {}
    left_out = None
    section = None
    chain = None
    for line in lines:
        row = re.match(r"^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s+[\d.]+\s+\S", line)
        if section is None and row:
            table[int(row.group(1))] = (int(row.group(2)), int(row.group(4)))
            continue
        match = re.match(r"^left out\s+(\d+)$", line)
        if match:
            left_out = int(match.group(1))
        if line.startswith("Channels through the slices"):
            section = "channels"
            continue
        if line.startswith("Order, scan input first"):
            section = "order"
            continue
        if line and not line.startswith(" ") and section == "channels" \
                and not line.startswith("channel"):
            section = None
        if section == "channels":
            match = re.match(r"^\s*(\d+)\s+(\d+)\s+(\d+)$", line)
            if match:
                channels[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif section == "order":
            match = re.match(r"^chain (\d+)$", line)
            if match:
                chain = int(match.group(1))
                orders[chain] = []
            elif line.strip():
                match = re.match(r"^  (\S+) (\S+)$", line)
                if not match or chain is None:
                    raise CheckError(f"{path}: cannot read the line '{line}'")
                orders[chain].append(match.group(2))
    if not table or not orders or left_out is None:
        raise CheckError(f"{path}: no chain table, order or flop count")
    if set(table) != set(orders):
        raise CheckError(f"{path}: the table and the order list name different chains")
    return {"table": table, "orders": orders, "channels": channels, "left_out": left_out}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.failed = 0
        self.figures = []

    def __call__(self, ok, item, detail):
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL':<4} {item:<28} {detail}")

    def figure(self, name, value):
        self.figures.append(f"FIGURE {name} {value}")


def slice_port_bits(slice_module):
    def port_bits(master, pin, width):
        if master == slice_module.name:
            bits = slice_module.width_bits(pin)
            if len(bits) != width:
                raise CheckError(f"{pin} of {master} has {width} bits connected, not {len(bits)}")
            return bits
        return [pin] * width if width == 1 else [f"{pin}[{i}]" for i in range(width)]
    return port_bits


def chain_summary(elements):
    flops = sum(1 for kind, _, _ in elements if kind == "flop")
    lockups = sum(1 for kind, _, _ in elements if kind == "lockup")
    return flops, lockups


def check_level(verdict, label, module, ports, report, end_rule):
    """Traces the chains of one level and compares them with its report."""
    traced = {}
    broken = []
    for port in ports:
        try:
            elements, end = trace(module, f"scan_in[{port}]")
        except CheckError as error:
            broken.append(str(error))
            continue
        if end != f"scan_out[{port}]":
            broken.append(f"scan_in[{port}] reaches {end}")
            continue
        traced[port] = elements
    verdict(not broken, f"{label} chains",
            f"{len(traced)} of {len(ports)} run from scan_in[k] to scan_out[k]")
    for message in broken[:4]:
        print(f"       {message}")

    # Outside shift the constraints hold the paths from scan_in false, which
    # stands only while each port loads nothing but scan pins (SE is scan_en).
    tapped = {port: other_loads(module, f"scan_in[{port}]") for port in ports}
    tapped = {port: loads for port, loads in tapped.items() if loads}
    verdict(not tapped, f"{label} scan inputs",
            f"{len(ports) - len(tapped)} of {len(ports)} load only scan pins"
            + (f", scan_in[{next(iter(tapped))}] also {tapped[next(iter(tapped))][:3]}" if tapped else ""))
    if not traced:
        return traced

    lengths = {port: chain_summary(elements)[0] for port, elements in traced.items()}
    spread = max(lengths.values()) - min(lengths.values())
    verdict(spread <= SPREAD_LIMIT and len(traced) == len(ports), f"{label} chain length",
            f"{min(lengths.values())} to {max(lengths.values())} flops "
            f"(spread {spread}, limit {SPREAD_LIMIT})")

    ends = [elements[-1][0] if elements else "none" for elements in traced.values()]
    wrong_end = [port for port, elements in traced.items()
                 if not end_rule(elements, report["orders"].get(port, []))]
    lockups = sum(chain_summary(elements)[1] for elements in traced.values())
    verdict(not wrong_end, f"{label} chain ends",
            f"{ends.count('lockup')} end in a lockup latch, {ends.count('flop')} on a flop, "
            f"{lockups} lockup latches in all"
            + (f", wrong on {wrong_end[:4]}" if wrong_end else ""))

    mismatched = []
    for port, elements in traced.items():
        names = [name for _, name, _ in elements]
        flops, latches = chain_summary(elements)
        if port not in report["table"]:
            mismatched.append(f"chain {port} is not in the report")
        elif report["table"][port] != (flops, latches):
            mismatched.append(f"chain {port} has {flops} flops and {latches} lockups, "
                              f"the report {report['table'][port][0]} and {report['table'][port][1]}")
        elif names != report["orders"][port]:
            first = next(i for i, (a, b) in enumerate(zip(names, report["orders"][port])) if a != b)
            mismatched.append(f"chain {port} differs at position {first}: {names[first]}, "
                              f"the report {report['orders'][port][first]}")
    verdict(not mismatched, f"{label} against report",
            "order, length and lockups of every chain" if not mismatched
            else f"{len(mismatched)} chains differ")
    for message in mismatched[:4]:
        print(f"       {message}")

    flops = sum(1 for instance in module.instances.values() if FLOP.match(instance[0]))
    chained = sum(lengths.values())
    verdict(chained + report["left_out"] == flops, f"{label} coverage",
            f"{chained} of {flops} scan flops chained, {report['left_out']} left out by the report")
    return traced


def ends_in_lockup(elements, order):
    return bool(elements) and elements[-1][0] == "lockup" and order[-1:] == [elements[-1][1]]


def ends_as_reported(elements, order):
    return bool(elements) and order[-1:] == [elements[-1][1]]


def main():
    parser = argparse.ArgumentParser(description="Scan chains of the final netlists")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--figures", required=True)
    arguments = parser.parse_args()

    verdict = Verdicts()
    print(f"check-chains on {arguments.slice_netlist} and {arguments.top_netlist}")
    try:
        slice_modules = read_netlist(arguments.slice_netlist)
        top_modules = read_netlist(arguments.top_netlist)
        if "nav_slice" not in slice_modules or "milvus_nav" not in top_modules:
            raise CheckError("the netlists hold no nav_slice or no milvus_nav module")
        slice_module = slice_modules["nav_slice"]
        top_module = top_modules["milvus_nav"]
        connect(slice_module, slice_port_bits(slice_module))
        connect(top_module, slice_port_bits(slice_module))
        slice_report = read_report(arguments.slice_report)
        top_report = read_report(arguments.top_report)
    except CheckError as error:
        print(f"FAIL {'inputs':<28} {error}")
        return 1

    # Slice
    slice_chains = check_level(verdict, "slice", slice_module, range(SLICE_CHAINS),
                               slice_report, ends_in_lockup)
    slice_lengths = {port: chain_summary(elements)[0] for port, elements in slice_chains.items()}

    # Top, own chains
    top_chains = check_level(verdict, "top", top_module, TOP_PORTS, top_report, ends_as_reported)

    # Channels through the slices
    slices = sorted((name for name, (master, _) in top_module.instances.items()
                     if master == "nav_slice"), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    verdict(len(slices) == SLICE_COUNT, "slice instances", f"{len(slices)} of {SLICE_COUNT}")
    wrong = []
    lengths = {}
    for channel in range(SLICE_CHAINS):
        try:
            elements, end = trace(top_module, f"scan_in[{channel}]")
        except CheckError as error:
            wrong.append(str(error))
            continue
        visits = [(name, pin) for kind, name, pin in elements if kind == "block"]
        own = [name for kind, name, _ in elements if kind != "block"]
        expected = [(name, f"scan_in[{channel}]") for name in slices]
        if visits != expected or own or end != f"scan_out[{channel}]":
            path = " ".join(f"{name}/{pin}" for name, pin in visits) or "no slice"
            wrong.append(f"channel {channel} runs {path}" + (f" and {len(own)} top cells" if own else "")
                         + f" to {end}")
            continue
        if channel not in slice_lengths:
            wrong.append(f"channel {channel} runs through slice chain {channel}, which is broken")
            continue
        lengths[channel] = len(slices) * slice_lengths[channel]
    tapped = {channel: other_loads(top_module, f"scan_in[{channel}]") for channel in range(SLICE_CHAINS)}
    tapped = {channel: loads for channel, loads in tapped.items() if loads}
    verdict(not tapped, "channel scan inputs",
            f"{SLICE_CHAINS - len(tapped)} of {SLICE_CHAINS} load only scan pins"
            + (f", scan_in[{next(iter(tapped))}] also {tapped[next(iter(tapped))][:3]}" if tapped else ""))
    verdict(not wrong, "channels",
            f"{len(lengths)} of {SLICE_CHAINS} run through chain k of "
            f"{slices[0] if slices else '-'} to {slices[-1] if slices else '-'} in order")
    for message in wrong[:4]:
        print(f"       {message}")
    reported = {channel: row[0] for channel, row in top_report["channels"].items()}
    differ = [channel for channel in range(SLICE_CHAINS)
              if channel in lengths and reported.get(channel) != lengths[channel]]
    if lengths:
        verdict(not differ and len(reported) == SLICE_CHAINS, "channel length",
                f"{min(lengths.values())} to {max(lengths.values())} flops, "
                + (f"channels {differ[:4]} differ from the report" if differ else "as reported"))

    # Figures
    if slice_lengths:
        verdict.figure("slice_chains", len(slice_lengths))
        verdict.figure("slice_chain_flops_min", min(slice_lengths.values()))
        verdict.figure("slice_chain_flops_max", max(slice_lengths.values()))
    top_lengths = [chain_summary(elements)[0] for elements in top_chains.values()]
    if top_lengths:
        verdict.figure("top_chains", len(top_lengths))
        verdict.figure("top_chain_flops_min", min(top_lengths))
        verdict.figure("top_chain_flops_max", max(top_lengths))
    if lengths:
        verdict.figure("channels", len(lengths))
        verdict.figure("channel_flops_min", min(lengths.values()))
        verdict.figure("channel_flops_max", max(lengths.values()))
    verdict.figure("failed", verdict.failed)
    with open(arguments.figures, "w") as handle:
        handle.write("\n".join(verdict.figures) + "\n")

    print(f"{verdict.failed} check(s) failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
