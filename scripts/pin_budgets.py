#!/usr/bin/env python3
"""Partition pin budgets of Valaam-COR in all four placed copies, from the flat timing.

Reads the pin tables that scripts/flat_timing.tcl writes (MODE_CORNER.pins.tsv), in which both levels' netlists are
linked and each copy carries its own parasitics, so every copy is timed in its own context. A budget splits the
period at a partition pin between the top and the partition, both counted from the copy's mean clock arrival at its
registers. The budgets are those of the implementation plan's "Budgets" section and the partition's SDC, and are the
top's side:

    func:  smp_* and rst_n in 300 ps, rd_en and rd_addr in 500 ps, scan_in in 750 ps,
           rd_data out 600 ps, scan_out out 800 ps
    shift: every pin 5000 ps both ways

Both sides of every budgeted pin are judged, and each must leave at least MARGIN_PS:

    top side, input:        latest arrival at the pin, less the copy's mean clock arrival, within the budget
    top side, output:       time from the pin to the top's capturing register (or output port), with its setup and
                            uncertainty, counted from the copy's mean clock arrival, within the budget
    partition side, input:  time from the pin to the copy's first register, with its setup and uncertainty and
                            counted from the copy's mean clock arrival, within the period less the budget
    partition side, output: time from the copy's mean clock arrival to the pin, within the period less the budget

The table gives, at the input's first load inside the copy (its port buffer) and at the output's driver inside the
copy, the latest arrival and the earliest required time. Both sides are split at that point, so the short wire
inside the partition counts on the top's side, the delay of the partition's port buffer (which grows with the slew
and load that the top's wire gives it) on the partition's, and the two sides add up to the period less the flat
slack:

    input:   top = arrival - mean             partition = period + mean - required
    output:  top = period + mean - required   partition = arrival - mean

A capturing register clocked before the copy's mean therefore counts against the partition's side of an input, and a
launching register clocked after it against the partition's side of an output. scan_en and test_mode are held by
case analysis in both modes and clk is the clock; they have no budget here.

Hold budgets: the partition's constraints let scan_in change no earlier than 40 ps after the copy's mean clock arrival
in both modes (every other input from 0 ps), so the top's side of each scan_in pin must keep its earliest arrival
(min_arrival_ps, at the same first load) at least that late in every copy, corner and mode. The hold budget is the
bound itself, with no margin: the partition's own hold repair keeps its margin on the inside.

Prints the worst pin of each mode, corner, copy, pin group and side (and hold, where the group has a hold budget) with
its margin and a line for each pin and side that keeps less than MARGIN_PS or arrives before its hold budget, and
fails on any such pin, on a missing or unreadable table or row, on a pin missing or repeated, on a period other than
the mode's, and on a budgeted pin that lacks the timing of either side or, with a hold budget, its earliest arrival.
Lines that begin with # are comments.
"""

import argparse
import sys
from pathlib import Path

COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
HEADER = ["mode", "corner", "copy", "pin", "direction", "state", "arrival_ps", "required_ps", "mean_ps", "period_ps",
          "min_arrival_ps"]
SIDES = ["top", "partition"]

# Each side of every budgeted pin keeps at least this much in every copy, corner and mode, measured on the routed
# views after the clock balance (Valaam-COR implementation plan, "Budgets"). Each level is closed against its own side
# alone and sees the other only as a model: the copies are clocked only to within 15 ps of the top's registers, and
# the top's budget repair estimates a copy's mean clock, an estimate that read up to 24 ps off the flat timing. The
# margin keeps both errors from turning a split that holds on paper into a miss.
MARGIN_PS = 30.0

# The period of each mode (ps); a table with another period was timed against other constraints
PERIODS = {"func": 1000.0, "shift": 10000.0}


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Pin groups: (name, direction, every pin of the group, the top's side of the budget in ps by mode). The
# partition's side is the period less the budget.
GROUPS = [
    ("smp", "input", bus("smp_data", 96) + ["smp_frame"], {"func": 300, "shift": 5000}),
    ("rst_n", "input", ["rst_n"], {"func": 300, "shift": 5000}),
    ("rd_in", "input", ["rd_en"] + bus("rd_addr", 8), {"func": 500, "shift": 5000}),
    ("scan_in", "input", bus("scan_in", 4), {"func": 750, "shift": 5000}),
    ("rd_data", "output", bus("rd_data", 32), {"func": 600, "shift": 5000}),
    ("scan_out", "output", bus("scan_out", 4), {"func": 800, "shift": 5000}),
]
UNBUDGETED = {"clk": "clock", "scan_en": "constant", "test_mode": "constant"}

# Hold budgets (ps after the copy's mean clock arrival, both modes) by pin group: the partition SDC's -min input delay
HOLD_BUDGETS = {"scan_in": 40.0}


class CannotRun(Exception):
    pass


def group_of(pin):
    for group in GROUPS:
        if pin in group[2]:
            return group
    return None


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing: run the flat timing first")
    # Lines that begin with # say what a test case holds
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != HEADER:
        raise CannotRun(f"{path}: the first line is not the expected header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER) or any(field == "" for field in fields):
            raise CannotRun(f"{path}: cannot read {line!r}")
        row = dict(zip(HEADER, fields))
        try:
            for key in ("arrival_ps", "required_ps", "min_arrival_ps"):
                row[key] = None if row[key] == "-" else float(row[key])
            row["mean_ps"] = float(row["mean_ps"])
            row["period_ps"] = float(row["period_ps"])
        except ValueError:
            raise CannotRun(f"{path}: cannot read {line!r}")
        rows.append(row)
    return rows


def side_values(row, direction, budget):
    """{side: (ps used or None, ps allowed, what is missing)} of one timed pin."""
    period, mean, arrival, required = row["period_ps"], row["mean_ps"], row["arrival_ps"], row["required_ps"]
    allowed = {"top": float(budget), "partition": period - budget}
    if direction == "input":
        used = {"top": None if arrival is None else arrival - mean,
                "partition": None if required is None else period + mean - required}
        missing = {"top": "arrival", "partition": "required time"}
    else:
        used = {"top": None if required is None else period + mean - required,
                "partition": None if arrival is None else arrival - mean}
        missing = {"top": "required time", "partition": "arrival"}
    return {side: (used[side], allowed[side], missing[side]) for side in SIDES}


def check(rows, modes, corners, margins=None):
    """Worst pin of each mode, corner, copy, group and side; failures. margins, a list, gains a row for every pin
    and side judged: (mode, corner, copy, group, pin, direction, side, used, allowed, margin, needed)."""
    failures = []
    results = []
    if margins is None:
        margins = []
    seen = {}
    pins_seen = set()
    sessions = set()
    for row in rows:
        if row["mode"] not in modes or row["corner"] not in corners:
            continue
        sessions.add((row["mode"], row["corner"]))
        where = f"{row['mode']} {row['corner']}"
        if row["copy"] not in COPIES:
            failures.append(f"{where}: unknown copy {row['copy']}")
            continue
        pin = row["pin"]
        key = (row["mode"], row["corner"], row["copy"], pin)
        if key in pins_seen:
            failures.append(f"{where} {row['copy']}: {pin} is in the tables more than once")
            continue
        pins_seen.add(key)
        if row["period_ps"] != PERIODS[row["mode"]]:
            failures.append(f"{where} {row['copy']}: {pin} was timed at a period of {row['period_ps']:.0f} ps, "
                            f"not the {PERIODS[row['mode']]:.0f} ps of {row['mode']}")
            continue
        if pin in UNBUDGETED:
            continue
        group = group_of(pin)
        if group is None:
            failures.append(f"{where} {row['copy']}: pin {pin} belongs to no budget group")
            continue
        name, direction = group[0], group[1]
        if row["direction"] != direction:
            failures.append(f"{where} {row['copy']}: {pin} is an {row['direction']}, expected an {direction}")
            continue
        seen.setdefault((row["mode"], row["corner"], row["copy"], name), []).append(row)

    for mode in modes:
        for corner in corners:
            if (mode, corner) not in sessions:
                failures.append(f"{mode} {corner}: no rows in the tables")
                continue
            for copy in COPIES:
                for name, direction, members, budgets in GROUPS:
                    pins = seen.get((mode, corner, copy, name), [])
                    label = f"{mode} {corner} {copy} {name}"
                    found = {row["pin"] for row in pins}
                    for pin in members:
                        if pin not in found:
                            failures.append(f"{label}: {pin} has no row in the tables")
                    budget = budgets[mode]
                    worst = {}
                    for row in pins:
                        if row["state"] != "timed":
                            failures.append(f"{label}: {row['pin']} is {row['state']}, so its budget cannot be judged")
                            continue
                        for side, (used, allowed, missing) in side_values(row, direction, budget).items():
                            if used is None:
                                failures.append(f"{label} {side} side: {row['pin']} has no {missing}, so its "
                                                f"{side} side cannot be judged")
                                continue
                            margin = allowed - used
                            margins.append((mode, corner, copy, name, row["pin"], direction, side, used, allowed,
                                            margin, MARGIN_PS))
                            if margin < MARGIN_PS:
                                failures.append(f"{label} {side} side: {direction} {row['pin']} takes {used:.1f} ps "
                                                f"of {allowed:.0f} ps and leaves {margin:.1f} ps, less than "
                                                f"{MARGIN_PS:.0f} ps")
                            if side not in worst or margin < worst[side][2]:
                                worst[side] = (used, allowed, margin, row["pin"])
                        if name in HOLD_BUDGETS:
                            hold_budget = HOLD_BUDGETS[name]
                            if row["min_arrival_ps"] is None:
                                failures.append(f"{label} hold: {row['pin']} has no earliest arrival, so its hold "
                                                f"budget cannot be judged")
                                continue
                            early = row["min_arrival_ps"] - row["mean_ps"]
                            margins.append((mode, corner, copy, name, row["pin"], direction, "hold", early,
                                            hold_budget, early - hold_budget, 0.0))
                            if early < hold_budget:
                                failures.append(f"{label} hold: input {row['pin']} arrives {early:.1f} ps after the "
                                                f"copy's mean clock, earlier than its {hold_budget:.0f} ps hold budget")
                            if "hold" not in worst or early - hold_budget < worst["hold"][2]:
                                worst["hold"] = (early, hold_budget, early - hold_budget, row["pin"])
                    for side in SIDES + ["hold"]:
                        if side in worst:
                            results.append((mode, corner, copy, name, side, direction) + worst[side])
    return results, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tables", nargs="+", help="MODE_CORNER.pins.tsv files")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=sorted(PERIODS))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--margins", help="also write every pin's margin on each side to this table (TSV), for the "
                        "top's budget ECO (flow/eco/eco_budgets.tcl)")
    args = parser.parse_args()

    try:
        rows = []
        for table in args.tables:
            rows.extend(read_table(table))
        margins = []
        results, failures = check(rows, args.modes, args.corners, margins)
    except CannotRun as problem:
        print(f"FAIL pin budgets cannot run: {problem}")
        return 2
    if args.margins:
        # used, allowed and margin as judged above; needed is the least margin that passes
        with open(args.margins, "w") as table:
            table.write("mode\tcorner\tcopy\tgroup\tpin\tdirection\tside\tused_ps\tallowed_ps\tmargin_ps\tneeded_ps\n")
            for row in margins:
                table.write("\t".join(list(row[:7]) + [f"{value:.2f}" for value in row[7:]]) + "\n")

    print(f"{'mode':5} {'corner':6} {'copy':7} {'group':8} {'side':9} {'dir':6} {'used_ps':>9} {'allowed_ps':>10} "
          f"{'margin_ps':>9}  pin")
    for mode, corner, copy, name, side, direction, used, allowed, margin, pin in results:
        # The hold line gives the earliest arrival and the hold budget; its margin must not be negative
        flag = "" if margin >= (0.0 if side == "hold" else MARGIN_PS) else "  <"
        print(f"{mode:5} {corner:6} {copy:7} {name:8} {side:9} {direction:6} {used:9.1f} {allowed:10.0f} "
              f"{margin:9.1f}  {pin}{flag}")
    for failure in failures:
        print(f"FAIL pin budget {failure}")
    if failures:
        print(f"FAIL pin budgets: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}; each side "
              f"must keep at least {MARGIN_PS:.0f} ps, and each input with a hold budget arrive no earlier")
        return 1
    sides = [result for result in results if result[4] in SIDES]
    holds = [result for result in results if result[4] == "hold"]
    print(f"PASS pin budgets: both sides of {len(sides) // len(SIDES)} groups of four copies keep at least "
          f"{MARGIN_PS:.0f} ps, and {len(holds)} groups keep their hold budgets, in {', '.join(args.modes)} at "
          f"{', '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
