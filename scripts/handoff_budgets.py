#!/usr/bin/env python3
"""Partition budgets of each mode as a plain SDC, for the hand-off.

    handoff_budgets.py --netlist FINAL.v --spef SS.spef --out DIR --work DIR [--constraints DIR]
                       [--modes func shift]

For each mode, CONSTRAINTS/vcor_part.MODE.sdc (constraints/ by default) is read in OpenSTA on the partition's
signed-off netlist and slow-corner parasitics, with the built clock tree, and written back by write_sdc as
DIR/vcor_part.MODE.budgets.sdc. The written file needs neither the project's scripts nor sign-off's SDC helpers,
because every port delay already carries the register pin that the mean clock arrival chose.
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import ROOT, CannotRun, kit_libraries, require, run_logged, tcl_list, tcl_word  # noqa: E402

TCL = ROOT / "scripts" / "handoff_budgets.tcl"


def write_budgets(args, mode, libs):
    out = Path(args.out).resolve() / f"vcor_part.{mode}.budgets.sdc"
    work = Path(args.work).resolve()
    sdc = require(Path(args.constraints) / f"vcor_part.{mode}.sdc", "SDC")
    config = work / f"budgets_{mode}.config.tcl"
    log = work / f"budgets_{mode}.log"
    config.write_text(
        f"set budget_libs {tcl_list(libs)}\n"
        f"set budget_netlist {tcl_word(require(args.netlist, 'partition netlist'))}\n"
        f"set budget_spef {tcl_word(require(args.spef, 'partition SPEF'))}\n"
        f"set budget_sdc {tcl_word(sdc)}\n"
        f"set budget_root {tcl_word(ROOT)}\n"
        f"set budget_out {tcl_word(out)}\n")
    out.unlink(missing_ok=True)
    run_logged(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)], log, args.timeout,
               env={**os.environ, "BUDGET_CONFIG": str(config)})
    text = log.read_text(errors="replace")
    problems = [line for line in text.splitlines() if re.match(r"^(Error|Warning|\[ERROR|\[WARNING)", line)]
    if problems:
        raise CannotRun(f"budgets {mode}: {len(problems)} errors or warnings in {log}, first: {problems[0]}")
    if "BUDGETS WRITTEN" not in text or not out.is_file():
        raise CannotRun(f"budgets {mode}: no SDC written; see {log}")

    # write_sdc names no units: they are the kit Liberty's
    written = out.read_text()
    out.write_text(f"# vcor_part budgets, {mode} mode (ps, fF), from {sdc.name} on the signed-off netlist\n" + written)

    # Each delay must have kept its reference register, or the budgets would count from the ideal clock
    delays = [line for line in written.splitlines() if line.startswith(("set_input_delay", "set_output_delay"))]
    if not delays:
        raise CannotRun(f"budgets {mode}: {out} holds no port delay")
    loose = [line for line in delays if "-reference_pin" not in line]
    if loose:
        raise CannotRun(f"budgets {mode}: {len(loose)} port delays without a reference pin, first: {loose[0]}")
    print(f"budgets {mode}: {len(delays)} port delays in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--constraints", default=str(ROOT / "constraints"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        Path(args.out).mkdir(parents=True, exist_ok=True)
        Path(args.work).mkdir(parents=True, exist_ok=True)
        libs = kit_libraries("slow", Path(args.work).resolve() / "lib" / "slow")
        for mode in args.modes:
            write_budgets(args, mode, libs)
    except CannotRun as problem:
        print(f"FAIL hand-off budgets: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
