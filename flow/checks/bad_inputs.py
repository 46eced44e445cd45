#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py
# Damaged copies of the views for the checks' self-test
# ============================================================================

import argparse
import re
import sys

from chains import CheckError, read_report


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def nets(text):
    """The SPEF split at every *D_NET, header first."""
    return re.split(r"(?m)^(?=\*D_NET )", text)


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def drop_nets(arguments):
    parts = nets(read(arguments.input))
    kept = [parts[0]]
    dropped = 0
    for index, part in enumerate(parts[1:]):
        if index % arguments.every == 0:
            dropped += 1
        else:
            kept.append(part)
    if dropped == 0:
        raise CheckError(f"{arguments.input} holds no *D_NET")
    write(arguments.output, "".join(kept))
    print(f"bad_inputs: {dropped} of {len(parts) - 1} nets dropped")


def scale_resistance(arguments):
    parts = nets(read(arguments.input))
    pattern = re.compile(arguments.nets)
    chosen = 0
    matched = 0
    for index, part in enumerate(parts):
        name = part.split(None, 2)[1] if part.startswith("*D_NET") else ""
        if not pattern.fullmatch(name):
            continue
        matched += 1
        if matched % arguments.every:
            continue
        head, found, rest = part.partition("*RES\n")
        if not found:
            raise CheckError(f"net {name} has no *RES section")
        body, end, tail = rest.partition("*END")
        lines = []
        for line in body.splitlines():
            fields = line.split()
            if len(fields) == 4:
                fields[3] = f"{float(fields[3]) * arguments.factor:g}"
            lines.append(" ".join(fields))
        parts[index] = head + found + "\n".join(lines) + "\n" + end + tail
        chosen += 1
    if chosen == 0:
        raise CheckError(f"no net of {arguments.input} matches {arguments.nets}")
    write(arguments.output, "".join(parts))
    print(f"bad_inputs: resistance of {chosen} of {matched} nets times {arguments.factor:g}")


# ----------------------------------------------------------------------------
# Scan connections
# ----------------------------------------------------------------------------

def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        raise CheckError(f"instance {name} is not in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def swap_scan_inputs(arguments):
    text = read(arguments.input)
    orders = read_report(arguments.report)["orders"]
    first = orders[arguments.chains[0]]
    second = orders[arguments.chains[1]]
    names = [first[len(first) // 10], second[3 * len(second) // 4]]
    spans = sorted((instance_span(text, name), name) for name in names)
    nets = []
    for (start, end), name in spans:
        found = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not found:
            raise CheckError(f"{name} has no SI connection")
        nets.append(found.group(1))
    # The later statement is edited first, so the earlier keeps its offsets.
    (first, _), (second, _) = spans
    for (start, end), net in ((second, nets[0]), (first, nets[1])):
        statement = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end], count=1)
        text = text[:start] + statement + text[end:]
    write(arguments.output, text)
    print(f"bad_inputs: scan inputs of {names[0]} and {names[1]} swapped")


def swap_slice_bits(arguments):
    text = read(arguments.input)
    start, end = instance_span(text, arguments.instance)
    statement = text[start:end]
    found = re.search(r"\.scan_in\(\{([^{}]*)\}\)", statement)
    if not found:
        raise CheckError(f"{arguments.instance} has no scan_in concatenation")
    bits = found.group(1).split(",")
    width = len(bits)
    a, b = (width - 1 - bit for bit in arguments.bits)
    bits[a], bits[b] = bits[b], bits[a]
    statement = statement[:found.start(1)] + ",".join(bits) + statement[found.end(1):]
    write(arguments.output, text[:start] + statement + text[end:])
    print(f"bad_inputs: scan_in{arguments.bits} of {arguments.instance} swapped")


def tap_scan_input(arguments):
    text = read(arguments.input)
    found = re.search(r"(?m)^\s*(?:AND2x2|NAND2xp5|NOR2xp33|OR2x2)_ASAP7_75t_\w+\s+\S+\s*\(", text)
    if not found:
        raise CheckError(f"{arguments.input} has no two-input gate to tap")
    end = text.index(";", found.end())
    statement = text[found.start():end]
    tapped = re.sub(r"\.A\([^()]*\)", f".A(scan_in[{arguments.port}])", statement, count=1)
    if tapped == statement:
        raise CheckError("the chosen gate has no A connection")
    write(arguments.output, text[:found.start()] + tapped + text[end:])
    print(f"bad_inputs: scan_in[{arguments.port}] drives {statement.split()[1]}/A")


def main():
    parser = argparse.ArgumentParser(description="Damaged copies of the views")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("drop-nets", help="leave every Nth net out of a SPEF")
    command.add_argument("--every", type=int, default=20)
    command.set_defaults(run=drop_nets)

    command = commands.add_parser("scale-resistance", help="scale the resistors of some nets")
    command.add_argument("--nets", required=True, help="regular expression of net names")
    command.add_argument("--every", type=int, default=1)
    command.add_argument("--factor", type=float, required=True)
    command.set_defaults(run=scale_resistance)

    command = commands.add_parser("swap-scan", help="swap the scan inputs of two chained flops")
    command.add_argument("--report", required=True)
    command.add_argument("--chains", type=int, nargs=2, default=[2, 9])
    command.set_defaults(run=swap_scan_inputs)

    command = commands.add_parser("swap-slice-bits", help="swap two scan_in bits of a slice")
    command.add_argument("--instance", default="u_slice3")
    command.add_argument("--bits", type=int, nargs=2, default=[4, 5])
    command.set_defaults(run=swap_slice_bits)

    command = commands.add_parser("tap-scan-input", help="give a scan input a functional load")
    command.add_argument("--port", type=int, default=16)
    command.set_defaults(run=tap_scan_input)

    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (CheckError, OSError) as error:
        print(f"bad_inputs: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
