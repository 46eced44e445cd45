#!/usr/bin/env python3
# ============================================================================
# flat_report.py
# Slack and clock skew tables from the flat sessions
# ============================================================================

import argparse
import re
import sys

SLICE_SKEW_LIMIT = 80.0
CHIP_SKEW_LIMIT = 100.0
TAP_SPREAD_LIMIT = 20.0
SLICE_COUNT = 8

LIBERTY = {"slow": "SS", "fast": "FF"}


class CheckError(Exception):
    pass


def read_session(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"no result in {path} ({error.strerror}), see its log")
    session = {"arrival": [], "unannotated_net": []}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "session" and len(fields) == 3:
            session["corner"], session["mode"] = fields[1:]
        elif key in ("setup", "hold") and len(fields) == 3:
            session[key] = tuple(float(value) for value in fields[1:])
        elif key == "unannotated" and len(fields) == 3:
            session[key] = int(fields[1])
        elif key == "unannotated_net" and len(fields) == 2:
            session[key].append(fields[1])
        elif key == "arrival" and len(fields) == 4:
            session[key].append((fields[1], fields[2], float(fields[3])))
        else:
            raise CheckError(f"{path}: cannot read the line '{line}'")
    for key in ("corner", "setup", "hold", "unannotated"):
        if key not in session:
            raise CheckError(f"{path}: no {key} line")
    return session


class Verdicts:
    def __init__(self, figures):
        self.failed = 0
        self.figures_file = figures
        self.figures = []

    def fail(self, message):
        self.failed += 1
        print(f"FAIL {message}")

    def figure(self, name, value):
        self.figures.append(f"FIGURE {name} {value}")

    def finish(self):
        self.figure("failed", self.failed)
        with open(self.figures_file, "w") as handle:
            handle.write("\n".join(self.figures) + "\n")
        print(f"{self.failed} check(s) failed")
        return 1 if self.failed else 0


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

def timing(sessions, verdict):
    print(f"{'mode':<8} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} "
          f"{'hold WNS':>10} {'hold TNS':>12} {'unannotated':>12}  result")
    for session in sessions:
        setup, hold = session["setup"], session["hold"]
        misses = []
        if setup[0] < 0:
            misses.append("setup")
        if hold[0] < 0:
            misses.append("hold")
        if session["unannotated"] > 0:
            misses.append("parasitics")
        print(f"{session['mode']:<8} {session['corner']:<6} {setup[0]:10.1f} {setup[1]:12.1f} "
              f"{hold[0]:10.1f} {hold[1]:12.1f} {session['unannotated']:12d}  "
              + ("FAIL " + ",".join(misses) if misses else "PASS"))
        for name in session["unannotated_net"][:3]:
            print(f"{'':<16} no parasitics on the net of {name}")
        if misses:
            verdict.failed += 1
        tag = f"{session['mode']}_{session['corner']}"
        verdict.figure(f"setup_wns_{tag}_ps", setup[0])
        verdict.figure(f"setup_tns_{tag}_ps", setup[1])
        verdict.figure(f"hold_wns_{tag}_ps", hold[0])
        verdict.figure(f"hold_tns_{tag}_ps", hold[1])
        verdict.figure(f"unannotated_{tag}", session["unannotated"])
    verdict.figure("setup_wns_ps", min(session["setup"][0] for session in sessions))
    verdict.figure("hold_wns_ps", min(session["hold"][0] for session in sessions))
    print("Slack in ps. Unannotated counts nets that have loads and no parasitics.")


# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

def spread(values):
    return min(values), max(values), max(values) - min(values)


def skew(sessions, verdict):
    print("Arrival of the rising edge of clk at every register clock pin, midway between")
    print("early and late, in flat timing with the func mode constraints (ps). A slice's")
    print("clk pin is read at the cell inputs on its net inside the slice. Macro clock")
    print("pins are listed and not judged.")
    print()
    print(f"{'corner':<9} {'group':<24} {'pins':>6} {'min':>8} {'max':>8} {'skew':>8} {'limit':>6}  result")
    for session in sessions:
        corner = session["corner"]
        label = f"{corner} ({LIBERTY.get(corner, '?')})"
        groups = {}
        for kind, pin, arrival in session["arrival"]:
            match = re.match(r"^(u_slice\d+)/", pin)
            owner = match.group(1) if match else "top"
            groups.setdefault((kind, owner), []).append(arrival)
        slices = sorted({owner for kind, owner in groups if owner != "top"},
                        key=lambda name: int(name[7:]))

        def row(group, values, limit):
            low, high, width = spread(values)
            ok = limit is None or width <= limit
            result = "info" if limit is None else ("PASS" if ok else "FAIL")
            limit_text = "-" if limit is None else f"{limit:.0f}"
            print(f"{label:<9} {group:<24} {len(values):6d} {low:8.1f} {high:8.1f} {width:8.1f} "
                  f"{limit_text:>6}  {result}")
            if not ok:
                verdict.failed += 1
            return width

        if len(slices) != SLICE_COUNT:
            verdict.fail(f"{corner}: registers found in {len(slices)} slices, not {SLICE_COUNT}")
            continue
        slice_skews = [row(f"registers {name}", groups[("register", name)], SLICE_SKEW_LIMIT)
                       for name in slices]
        chip = [arrival for (kind, owner), values in groups.items() if kind == "register"
                for arrival in values]
        if ("register", "top") not in groups:
            verdict.fail(f"{corner}: no register of the top is clocked by clk")
        chip_skew = row("registers, whole chip", chip, CHIP_SKEW_LIMIT)
        taps = {}
        for kind, pin, arrival in session["arrival"]:
            if kind == "tap":
                taps.setdefault(pin.split("/")[0], []).append(arrival)
        if sorted(taps, key=lambda name: int(name[7:])) != slices:
            verdict.fail(f"{corner}: slice clk pins found on {sorted(taps)}")
            continue
        tap_spread = row("slice clk pins (taps)", [min(values) for values in taps.values()],
                         TAP_SPREAD_LIMIT)
        macros = [arrival for (kind, owner), values in groups.items() if kind == "macro"
                  for arrival in values]
        if macros:
            row("macro clock pins", macros, None)

        verdict.figure(f"slice_skew_{corner}_ps", f"{max(slice_skews):.1f}")
        verdict.figure(f"chip_skew_{corner}_ps", f"{chip_skew:.1f}")
        verdict.figure(f"tap_spread_{corner}_ps", f"{tap_spread:.1f}")
        verdict.figure(f"latency_min_{corner}_ps", f"{min(chip):.1f}")
        verdict.figure(f"latency_max_{corner}_ps", f"{max(chip):.1f}")


def main():
    parser = argparse.ArgumentParser(description="Tables of the flat timing sessions")
    parser.add_argument("table", choices=("timing", "skew"))
    parser.add_argument("--figures", required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    verdict = Verdicts(arguments.figures)
    try:
        sessions = [read_session(path) for path in arguments.results]
        if arguments.table == "skew":
            sessions = [session for session in sessions if session["arrival"]]
            if not sessions:
                raise CheckError("no session holds clock arrivals")
    except CheckError as error:
        verdict.fail(f"inputs: {error}")
        return verdict.finish()
    if arguments.table == "timing":
        timing(sessions, verdict)
    else:
        skew(sessions, verdict)
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
