#!/usr/bin/env python3
# =============================================================================
# def_stubs.py
# Short end stubs removed from a routed DEF
# =============================================================================

"""The router ends some wires with a straight stub shorter than half the wire
width and no end extension. OpenROAD's own shapes keep the extension of the
segment before the stub, but the DEF path ends at the stub, so the GDS loses
a few nanometres of metal at each such end (six M2 wire ends in the slice).
The stub's point is dropped, so that the path ends with its default
extension, which covers the stub, and the GDS draws the database's shapes."""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
ROUTE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}

# Longest segment, in DEF units, that the reader treats as short-edged: half
# the narrowest routing width (M2 to M3 are 18 nm in the kit).
SHORT = 9


def straight_continuation(p0, p1, p2):
    """True when p0 -> p1 -> p2 is one straight run in one direction."""
    if p0[1] == p1[1] == p2[1]:
        axis = 0
    elif p0[0] == p1[0] == p2[0]:
        axis = 1
    else:
        return False
    first = p1[axis] - p0[axis]
    second = p2[axis] - p1[axis]
    return first * second > 0 and abs(second) <= SHORT


def rewrite_statement(text):
    """Returns the statement with the joints removed, and their count."""
    removals = []
    history = []          # (kind, point, span) of the current path
    point = None
    tokens = list(TOKEN.finditer(text))
    index = 0
    expect_layer = False
    while index < len(tokens):
        word = tokens[index].group()
        if word in ROUTE_WORDS:
            history = []
            point = None
            expect_layer = True
            index += 1
            continue
        if expect_layer:
            expect_layer = False
            index += 1
            continue
        if word == "(":
            close = index + 1
            while close < len(tokens) and tokens[close].group() != ")":
                close += 1
            values = [tokens[k].group() for k in range(index + 1, close)]
            span = (tokens[index].start(), tokens[close].end())
            index = close + 1
            if len(values) not in (2, 3) or point is None and "*" in values:
                history = []
                point = None
                if len(values) in (2, 3) and "*" not in values:
                    point = (int(values[0]), int(values[1]))
                    history.append(("point", point, span, len(values)))
                continue
            try:
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
            except ValueError:
                history = []
                point = None
                continue
            point = (x, y)
            history.append(("point", point, span, len(values)))
            if len(values) == 3 and len(history) >= 3:
                last, middle, before = history[-1], history[-2], history[-3]
                if (middle[0] == "point" and middle[3] == 2
                        and straight_continuation(before[1], middle[1], last[1])):
                    removals.append(last[2])
                    history.pop()
                    point = middle[1]
            continue
        if word in (")", ";") or word.startswith("+"):
            history = []
            point = None
            index += 1
            continue
        # A via or a keyword: a via sits at the current point and ends the
        # straight run there.
        if point is not None and re.fullmatch(r"[A-Za-z_][\w\[\]\.]*", word):
            history.append(("via", point, None, 0))
        index += 1

    if not removals:
        return text, 0
    parts = []
    position = 0
    for start, end in removals:
        parts.append(text[position:start])
        position = end
    parts.append(text[position:])
    return "".join(parts), len(removals)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"def_stubs: no NETS section in {args.source}")

    pieces = [text[:start]]
    removed = 0
    section = text[start:end]
    position = 0
    while position < len(section):
        stop = section.find(";", position)
        if stop < 0:
            stop = len(section) - 1
        statement, count = rewrite_statement(section[position:stop + 1])
        pieces.append(statement)
        removed += count
        position = stop + 1
    pieces.append(text[end:])

    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"def_stubs: {removed} short end stubs removed")


if __name__ == "__main__":
    main()
