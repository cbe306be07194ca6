#!/usr/bin/env python3
"""Constraints of one level and mode as plain SDC, for the hand-off.

    handoff_sdc.py --design LEVEL --mode MODE --sdc SDC --netlist FINAL.v --spef SS.spef --lef LEF ... [--lib LIB ...]
                   --out FILE --work DIR

The project's SDC takes its port budgets from sign-off's SDC procedures, which it sources, and from Tcl variables of
the reading session, so another STA cannot read it. Here it is read in OpenROAD (scripts/handoff_sdc.tcl) on the
level's signed-off netlist with its slow-corner parasitics and the clock tree built, and written back by write_sdc,
so that every port delay names the register clock pin that the mean clock arrival chose. write_sdc drops comments
and names no units: the script adds a header, the units of the kit Liberty and the reason of each timing exception,
and stops at an exception whose reason it does not know. Without --spef every delay counts from the ideal clock.
"""

import argparse
import hashlib
import os
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import ROOT, CannotRun, kit_libraries, require, run_logged, tcl_list, tcl_word  # noqa: E402

TCL = ROOT / "scripts" / "handoff_sdc.tcl"
WARNING = re.compile(r"^(Error|Warning|\[ERROR|\[WARNING)")
EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense", "set_logic_zero",
              "set_logic_one", "set_logic_dc", "set_data_check", "create_generated_clock")

# Reasons of the timing exceptions, by the line that write_sdc writes
FUNC_TEST = ("Scan shift off and clock gates under their enables in functional mode. scan_en and test_mode are static "
             "and never registered, and the scan protocol changes them only with the clock stopped, at least 10 ns "
             "before the next rising edge in test mode.")
SHIFT_TEST = ("Scan shift on and clock gates held open in shift mode. scan_en and test_mode are static and stay at 1 "
              "while the chains shift.")
REASONS = {
    "set_case_analysis 0 [get_ports {scan_en}]": FUNC_TEST,
    "set_case_analysis 0 [get_ports {test_mode}]": FUNC_TEST,
    "set_case_analysis 1 [get_ports {scan_en}]": SHIFT_TEST,
    "set_case_analysis 1 [get_ports {test_mode}]": SHIFT_TEST,
}


def md5(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def comment(text):
    return [f"# {line}" for line in textwrap.wrap(text, 110)]


def units(log_text):
    """The session's time and capacitance units from report_units, as SDC unit names."""
    found = dict(re.findall(r"^\s*(time|capacitance)\s+1(\S+)\s*$", log_text, re.M))
    if set(found) != {"time", "capacitance"}:
        raise CannotRun("cannot read the time and capacitance units from report_units")
    return found


def annotate(lines, problems):
    """The written lines with each run of exceptions under its reason."""
    out = []
    previous = None
    for line in lines:
        if line.startswith(EXCEPTIONS):
            reason = REASONS.get(line.strip())
            if reason is None:
                problems.append(f"a timing exception with no reason in {Path(__file__).name}: {line.strip()}")
            elif reason != previous:
                out += comment(reason)
            previous = reason
        else:
            previous = None
        out.append(line)
    return out


def write(args):
    out = Path(args.out).resolve()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    out.parent.mkdir(parents=True, exist_ok=True)
    sdc = require(args.sdc, "SDC")
    netlist = require(args.netlist, "netlist")
    spef = require(args.spef, "SPEF") if args.spef else None
    name = f"{args.design}.{args.mode}"
    # A Liberty folder of its own, as make may write several files at once
    libs = kit_libraries("slow", work / f"{name}.lib") + [require(lib, "Liberty") for lib in args.lib]
    lefs = [require(lef, "LEF") for lef in args.lef]
    config = work / f"{name}.config.tcl"
    config.write_text(
        f"set sdc_lefs {tcl_list(lefs)}\n"
        f"set sdc_libs {tcl_list(libs)}\n"
        f"set sdc_netlist {tcl_word(netlist)}\n"
        f"set sdc_design {tcl_word(args.design)}\n"
        f"set sdc_spef {tcl_word(spef or '')}\n"
        f"set sdc_root {tcl_word(ROOT)}\n"
        f"set sdc_file {tcl_word(sdc)}\n"
        f"set sdc_out {tcl_word(work / (name + '.written.sdc'))}\n")
    log = work / f"{name}.log"
    written = work / f"{name}.written.sdc"
    written.unlink(missing_ok=True)
    run_logged(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)], log, args.timeout,
               env={**os.environ, "HANDOFF_SDC_CONFIG": str(config)})
    text = log.read_text(errors="replace")
    warnings = [line for line in text.splitlines() if WARNING.match(line)]
    if warnings:
        raise CannotRun(f"{name}: {len(warnings)} errors or warnings in {log}, first: {warnings[0]}")
    if "SDC WRITTEN" not in text or not written.is_file():
        raise CannotRun(f"{name}: no SDC written; see {log}")
    version = re.search(r"^OPENROAD (\S+)", text, re.M)
    if not version:
        raise CannotRun(f"{name}: no OpenROAD version in {log}")
    unit = units(text)

    lines = written.read_text().splitlines()
    problems = []
    delays = [line for line in lines if line.startswith(("set_input_delay", "set_output_delay"))]
    if not delays:
        problems.append("no port delay written")
    loose = [line for line in delays if "-reference_pin" not in line]
    if spef and loose:
        problems.append(f"{len(loose)} port delays without a reference pin, first: {loose[0]}")
    body = annotate(lines, problems)
    design_line = [number for number, line in enumerate(body) if line.startswith("current_design ")]
    if len(design_line) != 1:
        problems.append("write_sdc wrote no current_design line")
    if problems:
        raise CannotRun(f"{name}: " + "; ".join(problems))
    body.insert(design_line[0] + 1, f"set_units -time {unit['time']} -capacitance {unit['capacitance']}")

    inputs = [sdc, netlist] + ([spef] if spef else [])
    if spef:
        origin = (f"read on the signed-off netlist of {args.design} with its slow-corner parasitics and the clock tree "
                  f"built. Every port delay counts from the register clock pin nearest the mean clock arrival at the "
                  f"slow corner (-reference_pin).")
    else:
        origin = (f"read on the netlist of {args.design} without parasitics, so every port delay counts from the "
                  f"ideal clock.")
    header = [f"# {args.design} constraints, {args.mode} mode", "#"]
    header += comment(f"Generated by OpenROAD {version.group(1)} write_sdc from the project's "
                      f"{sdc.name}, {origin} Times are in {unit['time']} and capacitances in {unit['capacitance']}. "
                      f"write_sdc drops comments, so the reason above each timing exception is restated here.")
    header += comment("Inputs (md5): " + ", ".join(f"{path.name} {md5(path)}" for path in inputs))
    staging = out.with_name(out.name + ".new")
    staging.write_text("\n".join(header + body) + "\n")
    staging.replace(out)
    print(f"{name}: {len(delays)} port delays, {sum(line.startswith(EXCEPTIONS) for line in body)} exceptions "
          f"in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="*", default=[], help="Liberty of the level's blocks at the slow corner")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    try:
        write(args)
    except CannotRun as problem:
        print(f"FAIL hand-off constraints: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
