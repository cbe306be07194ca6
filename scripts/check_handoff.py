#!/usr/bin/env python3
"""Opens each hand-off view once and prints one PASS or FAIL line for it.

    check_handoff.py --handoff DIR --part-dir DIR --top-dir DIR --part-signoff DIR --work DIR [--only VIEW ...]
                     [--netlist FILE] [--lef FILE] [--sdc NAME=FILE ...]

  gds          KLayout: one top cell, vcor_top; vcor_part in it; every master of both levels' final DEF present with
               as many instances as the DEF places; no empty cell but the memories; no shape twice in a master
  netlist      OpenSTA at each corner: the flat netlist links with the kit Liberty and no warning; leaf instances of
               the top and of each partition copy as in the two final netlists (6_final.v)
  abstract     OpenROAD on the partition's final database: the LEF's pins, directions and shapes against the
               database's, the pin order table against the database's pin shapes, each Liberty's pins; the budget
               SDC of each mode with every port budgeted, and the same budgets as the partition's sign-off run read
               (PART_SIGNOFF/timing/MODE/SS/effective.sdc)
  parasitics   OpenSTA at each corner: the top's SPEF and the partition's for each copy read on the flat netlist,
               with every loaded driver annotated
  constraints  every SDC of the hand-off (both levels and modes, and the partition's budgets) as another STA reads
               it: plain SDC commands on objects only (no source, Tcl variable, procedure or path), then read in
               OpenSTA at the slow and fast corner on the flat netlist linked at its level, in a fresh folder with
               only the tool on PATH and no project setting. No warning, no Tcl variable or procedure left behind,
               a comment above every timing exception, every input and output but the clock with a -max and a
               -min delay, and, where the hand-off holds the level's parasitics, every delay from a reference pin.

--netlist, --lef and --sdc take another file in place of the hand-off's, to see the check fail on a bad input. The
exit status is 1 when a view fails, and a view fails when a file is missing, a tool stops or warns, or a report has
a line that the check cannot read.
"""

import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import ROOT, CannotRun, INSTANCES, kit_libraries, run_logged, tcl_list, tcl_word  # noqa: E402
from handoff_pins import EDGES  # noqa: E402

VIEWS = ["gds", "netlist", "abstract", "parasitics", "constraints"]
CORNERS = ["slow", "typical", "fast"]
SDC_CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]
LEVELS = ["vcor_part", "vcor_top"]
MEMORY = re.compile(r"fakeram7_.*")
WARNING = re.compile(r"^(Error|Warning|\[ERROR|\[WARNING)")


class Miss(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Miss(f"{what} {path} is missing or empty")
    return path.resolve()


def warned(text, where):
    """A miss for the errors and warnings in a tool's output."""
    warnings = [line for line in text.splitlines() if WARNING.match(line)]
    if warnings:
        raise Miss(f"{len(warnings)} errors or warnings in {where}, first: {warnings[0]}")


def tool(command, log, timeout, done, check_warnings=True):
    """Run a tool; a crash, a time-out, a warning or a missing end mark is a miss."""
    try:
        run_logged(command, log, timeout)
    except CannotRun as problem:
        raise Miss(str(problem).splitlines()[0])
    text = Path(log).read_text(errors="replace")
    if check_warnings:
        warned(text, log)
    if done not in text:
        raise Miss(f"{command[0]} did not finish; see {log}")
    return text


def tagged(text, tag):
    """Lines 'TAG word ...' of a tool's log, as lists of words."""
    return [line.split()[1:] for line in text.splitlines() if line.startswith(tag + " ")]


# ---------------------------------------------------------------------------------------------------------------------
# Sources

def def_masters(path):
    """{master: count} of a DEF's COMPONENTS."""
    counts = {}
    inside = False
    with open(need(path, "DEF")) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    raise Miss(f"{path}: cannot read component line {line.strip()!r}")
                counts[words[2]] = counts.get(words[2], 0) + 1
    raise Miss(f"{path} has no complete COMPONENTS section")


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def netlist_instances(path):
    """Instances of the one module in an OpenROAD netlist: {cell: count}."""
    counts = {}
    with open(need(path, "netlist")) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in NOT_CELLS:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


# ---------------------------------------------------------------------------------------------------------------------
# GDS

def gds_census(gds, design, block):
    """Run inside a Python with the klayout module: the layout's cells as JSON on stdout."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    census = {"top_cells": [cell.name for cell in layout.top_cells()], "cells": layout.cells(), "masters": {},
              "children": {}}
    for cell in layout.each_cell():
        entry = {"empty": cell.is_empty(), "repeated": 0}
        if cell.name not in (design, block):
            for layer in layout.layer_indexes():
                keys = [shape.to_s() for shape in cell.shapes(layer).each()]
                entry["repeated"] += len(keys) - len(set(keys))
        census["masters"][cell.name] = entry
    for name in (design, block):
        cell = layout.cell(name)
        if cell is None:
            continue
        children = {}
        for inst in cell.each_inst():
            count = inst.na * inst.nb if inst.is_regular_array() else 1
            children[inst.cell.name] = children.get(inst.cell.name, 0) + count
        census["children"][name] = children
    print(json.dumps(census))


def check_gds(args):
    gds = need(Path(args.handoff) / "gds" / "vcor_top.gds", "GDS")
    log = Path(args.work) / "gds.log"
    command = [sys.executable, str(Path(__file__).resolve()), "gds-census", "--gds", str(gds)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Miss(f"KLayout timed out after {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Miss(f"KLayout stopped with status {result.returncode}; see {log}")
    try:
        census = json.loads(result.stdout)
    except json.JSONDecodeError:
        raise Miss(f"cannot read the KLayout census; see {log}")

    problems = []
    if census["top_cells"] != ["vcor_top"]:
        problems.append(f"top cells {census['top_cells']}, expected vcor_top alone")
    masters = census["masters"]
    for name in ("vcor_top", "vcor_part"):
        if name not in masters or masters[name]["empty"]:
            problems.append(f"no layout for {name}")
    expected = {"vcor_top": def_masters(Path(args.top_dir) / f"{args.top_stage}.def"),
                "vcor_part": def_masters(Path(args.part_dir) / "6_final.def")}
    for level, counts in expected.items():
        placed = census["children"].get(level, {})
        for master, count in sorted(counts.items()):
            if master not in masters:
                problems.append(f"{level}: master {master} is not in the GDS")
            elif placed.get(master, 0) != count:
                problems.append(f"{level}: {placed.get(master, 0)} instances of {master}, the DEF places {count}")
        for master in sorted(set(placed) - set(counts)):
            if not master.startswith("VIA"):
                problems.append(f"{level}: {placed[master]} instances of {master}, which the DEF does not place")
    used = set(expected["vcor_top"]) | set(expected["vcor_part"])
    empty = sorted(name for name, entry in masters.items() if entry["empty"])
    for name in empty:
        if not MEMORY.fullmatch(name):
            problems.append(f"{name} is empty")
    repeated = sorted(name for name, entry in masters.items() if entry["repeated"])
    if repeated:
        problems.append(f"{len(repeated)} cells hold a shape twice, first {repeated[0]}")
    if problems:
        raise Miss("; ".join(problems))
    return (f"{gds.name}, {census['cells']} cells, top vcor_top, vcor_part placed "
            f"{census['children']['vcor_top'].get('vcor_part', 0)} times, {len(used)} masters of both DEFs with "
            f"their instance counts, empty only {' '.join(empty)}")


# ---------------------------------------------------------------------------------------------------------------------
# Flat netlist and parasitics, one OpenSTA session a corner

FLAT_TCL = """\
fconfigure stdout -buffering line
suppress_msg 1212
foreach lib {libs} {{ read_liberty $lib }}
read_verilog {netlist}
link_design vcor_top
puts "COUNT top [llength [get_cells * -filter is_hierarchical==0]]"
puts "COUNT copies [llength [get_cells * -filter is_hierarchical==1]]"
foreach copy {copies} {{
    set cell [get_cells -quiet $copy]
    if {{![llength $cell] || [get_property $cell ref_name] ne "vcor_part" || ![get_property $cell is_hierarchical]}} {{
        puts "MISSING $copy"
        continue
    }}
    puts "COUNT $copy [llength [get_cells $copy/*]]"
}}
puts "LINKED"
if {{{top_spef} eq ""}} {{ exit }}

read_spef {top_spef}
foreach copy {copies} {{ read_spef -path $copy {part_spef} }}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {{![regexp {{Found (\\d+) unannotated drivers}} $report]}} {{ puts "UNREAD annotation report"; exit }}
set kind ""
foreach line [split $report \\n] {{
    if {{[regexp {{^Found \\d+ unannotated drivers}} $line]}} {{ set kind unannotated; continue }}
    if {{[regexp {{^Found \\d+ partially unannotated drivers}} $line]}} {{ set kind partial; continue }}
    set name [string trim $line]
    if {{$name eq "" || $kind eq ""}} continue
    set pin [get_pins -quiet $name]
    if {{![llength $pin]}} {{ set pin [get_ports -quiet $name] }}
    if {{![llength $pin]}} {{ puts "DRIVER $kind $name"; continue }}
    set net [get_nets -quiet -of_objects $pin]
    if {{![llength $net] || $net eq "NULL"}} continue
    if {{[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
         || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}} {{
        puts "DRIVER $kind $name"
    }}
}}
puts "ANNOTATED"
"""


def spef_header(path, design):
    """The header of a SPEF names the level and ends in a net section."""
    with open(need(path, "SPEF")) as handle:
        head = [next(handle, "") for _ in range(12)]
    names = [line.split('"')[1] for line in head if line.startswith("*DESIGN ") and '"' in line]
    if names != [design]:
        raise Miss(f"{path} is the SPEF of {names or 'no design'}, expected {design}")
    with open(path, "rb") as handle:
        handle.seek(max(0, Path(path).stat().st_size - 4096))
        if b"*END" not in handle.read():
            raise Miss(f"{path} ends in the middle of a net")


def flat_session(args, corner, with_parasitics):
    work = Path(args.work)
    netlist = need(args.netlist or Path(args.handoff) / "netlist" / "vcor_top.v", "flat netlist")
    top_spef = part_spef = ""
    if with_parasitics:
        top_spef = need(Path(args.handoff) / "parasitics" / f"vcor_top_{corner}.spef", "top SPEF")
        part_spef = need(Path(args.handoff) / "parasitics" / f"vcor_part_{corner}.spef", "partition SPEF")
        spef_header(top_spef, "vcor_top")
        spef_header(part_spef, "vcor_part")
    libs = kit_libraries(corner, work / "lib" / corner)
    script = work / f"flat_{corner}.tcl"
    script.write_text(FLAT_TCL.format(libs=tcl_list(libs), netlist=tcl_word(netlist), copies=tcl_list(INSTANCES),
                                      top_spef=tcl_word(top_spef), part_spef=tcl_word(part_spef)))
    log = work / f"flat_{corner}.log"
    text = tool(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log, args.timeout, "LINKED",
                check_warnings=False)
    # The netlist's part of the log ends at LINKED, and the parasitics' follows
    linked, _, annotated = text.partition("\nLINKED\n")
    return {"log": log, "linked": linked, "annotated": annotated}


def check_netlist(args, sessions):
    expected_part = sum(netlist_instances(Path(args.part_dir) / "6_final.v").values())
    top_cells = netlist_instances(Path(args.top_dir) / f"{args.top_stage}.v")
    copies = top_cells.pop("vcor_part", 0)
    expected_top = sum(top_cells.values())
    problems = []
    figures = None
    for corner, session in sessions.items():
        text = session["linked"]
        try:
            warned(text, f"{session['log']} before LINKED")
        except Miss as problem:
            problems.append(f"{corner}: {problem}")
        for words in tagged(text, "MISSING"):
            problems.append(f"{corner}: {words[0]} did not link to the vcor_part module")
        counts = {words[0]: int(words[1]) for words in tagged(text, "COUNT")}
        if counts.get("top") != expected_top:
            problems.append(f"{corner}: {counts.get('top')} leaf instances at the top, {args.top_stage}.v has "
                            f"{expected_top}")
        if counts.get("copies") != copies:
            problems.append(f"{corner}: {counts.get('copies')} partition copies, {args.top_stage}.v places {copies}")
        for copy in INSTANCES:
            if counts.get(copy) != expected_part:
                problems.append(f"{corner}: {counts.get(copy)} leaf instances in {copy}, 6_final.v has "
                                f"{expected_part}")
        figures = counts
    if problems:
        raise Miss("; ".join(problems))
    return (f"vcor_top.v linked at {', '.join(sessions)}: {figures['top']} leaf instances at the top and "
            f"{expected_part} in each of {len(INSTANCES)} copies, as in 6_final.v of the partition and "
            f"{args.top_stage}.v of the top")


def check_parasitics(args, sessions):
    problems = []
    for corner, session in sessions.items():
        text = session["annotated"]
        try:
            warned(text, f"{session['log']} after LINKED")
        except Miss as problem:
            problems.append(f"{corner}: {problem}")
        if "ANNOTATED" not in text:
            problems.append(f"{corner}: the parasitics were not read to the end; see {session['log']}")
        if "UNREAD" in text:
            problems.append(f"{corner}: cannot read the annotation report")
        drivers = tagged(text, "DRIVER")
        if drivers:
            problems.append(f"{corner}: {len(drivers)} loaded drivers without parasitics, first {drivers[0][1]}")
    if problems:
        raise Miss("; ".join(problems))
    return (f"vcor_top and vcor_part SPEF at {', '.join(sessions)} read on the flat netlist "
            f"(the partition's at {', '.join(INSTANCES)}), every loaded driver annotated")


# ---------------------------------------------------------------------------------------------------------------------
# Partition abstract

ABSTRACT_TCL = """\
fconfigure stdout -buffering line
read_db {odb}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts "DIE [expr {{[$die xMax] - [$die xMin]}}] [expr {{[$die yMax] - [$die yMin]}}] $unit"
proc corners {{box}} {{
    return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach bterm [$block getBTerms] {{
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {{
        foreach box [$bpin getBoxes] {{
            puts "BTERM [$bterm getName] [$bterm getIoType] $type [corners $box]"
        }}
    }}
}}
read_lef {lef}
set master [[ord::get_db] findMaster vcor_part]
if {{$master eq "NULL"}} {{ puts "NOMASTER"; exit }}
puts "SIZE [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            puts "MTERM [$mterm getName] [$mterm getIoType] [$mterm getSigType] [corners $box]"
        }}
    }}
}}
foreach {{corner library lib}} {libs} {{
    read_liberty $lib
    if {{![llength [get_lib_cells -quiet $library/vcor_part]]}} {{ puts "NOCELL $corner"; continue }}
    foreach pin [get_lib_pins $library/vcor_part/*] {{
        if {{[$pin is_bus] || [$pin is_bundle]}} continue
        puts "LIBPIN $corner [get_name $pin] [get_property $pin direction]"
    }}
}}
puts "ABSTRACT DONE"
"""

def box_um(words, unit):
    return tuple(round(int(word) / unit, 4) for word in words)


def check_abstract(args, abstract_text):
    lef = need(args.lef or Path(args.handoff) / "abstract" / "vcor_part.lef", "partition LEF")
    problems = []
    if "NOMASTER" in abstract_text:
        raise Miss(f"{lef} has no macro vcor_part")
    die = tagged(abstract_text, "DIE")[0]
    unit = int(die[2])
    size = tagged(abstract_text, "SIZE")[0]
    if size != die[:2]:
        problems.append(f"LEF size {size}, database die {die[:2]} (database units)")

    def shapes(tag):
        found = {}
        for name, direction, use, layer, *box in tagged(abstract_text, tag):
            entry = found.setdefault(name, {"direction": direction, "use": use, "shapes": set()})
            entry["shapes"].add((layer, box_um(box, unit)))
        return found

    database = shapes("BTERM")
    abstract = shapes("MTERM")
    for name in sorted(set(database) - set(abstract)):
        problems.append(f"pin {name} of the database is not in the LEF")
    for name in sorted(set(abstract) - set(database)):
        problems.append(f"LEF pin {name} is not in the database")
    for name in sorted(set(database) & set(abstract)):
        ours, theirs = abstract[name], database[name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {name}: LEF {ours['direction']}, database {theirs['direction']}")
        if ours["use"] == "SIGNAL" and ours["shapes"] != theirs["shapes"]:
            problems.append(f"pin {name}: LEF shapes {sorted(ours['shapes'])}, database {sorted(theirs['shapes'])}")
        if ours["use"] != "SIGNAL" and not ours["shapes"]:
            problems.append(f"supply pin {name} has no shape in the LEF")
    signals = {name: entry for name, entry in database.items() if entry["use"] not in ("POWER", "GROUND")}

    # Pin order table against the database's pin shapes
    table = need(Path(args.handoff) / "abstract" / "vcor_part_pins.csv", "pin order table")
    width, height = int(die[0]) / unit, int(die[1]) / unit
    rows = list(csv.DictReader(open(table)))
    listed = {}
    for number, row in enumerate(rows, 2):
        try:
            listed[row["pin"]] = (row["edge"], int(row["order"]), row["layer"], float(row["position_um"]))
        except (KeyError, TypeError, ValueError):
            problems.append(f"{table}:{number}: cannot read {row}")
    for name in sorted(set(signals) ^ set(listed)):
        problems.append(f"pin {name} is {'missing from' if name in signals else 'extra in'} the pin order table")
    for name in sorted(set(signals) & set(listed)):
        if len(signals[name]["shapes"]) != 1:
            problems.append(f"pin {name} has {len(signals[name]['shapes'])} shapes in the database, expected one")
            continue
        layer, (x0, y0, x1, y1) = next(iter(signals[name]["shapes"]))
        sides = {"south": y0 == 0, "north": abs(y1 - height) < 1e-4, "west": x0 == 0, "east": abs(x1 - width) < 1e-4}
        edge, order, row_layer, position = listed[name]
        along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
        if layer != row_layer or not sides.get(edge) or abs(along - position) > 0.0015:
            problems.append(f"pin {name}: table {edge} {row_layer} at {position}, database {layer} box "
                            f"{(x0, y0, x1, y1)}")
    ranks = [(EDGES.index(row[0]), row[1]) for row in sorted(listed.values(), key=lambda row: (EDGES.index(row[0]),
                                                                                                row[3]))]
    if ranks != sorted(ranks):
        problems.append("the pin order table's ranks do not follow the positions")

    # Liberty of each corner
    for corner in CORNERS:
        if f"NOCELL {corner}" in abstract_text:
            problems.append(f"the {corner} Liberty has no cell vcor_part")
            continue
        pins = {words[1]: words[2] for words in tagged(abstract_text, "LIBPIN") if words[0] == corner}
        for name in sorted(set(database) ^ set(pins)):
            problems.append(f"{corner} Liberty: pin {name} {'missing' if name in database else 'not in the database'}")
        for name in sorted(set(signals) & set(pins)):
            if pins[name] != signals[name]["direction"].lower():
                problems.append(f"{corner} Liberty: pin {name} is {pins[name]}")

    # Budgets: every signal port but the clock, and the values the partition was signed off with
    for mode in MODES:
        budgets = need(Path(args.handoff) / "abstract" / f"vcor_part.{mode}.budgets.sdc", "budget SDC")
        ours = sdc_delays(budgets)
        for name in sorted(signals):
            if name == "clk":
                continue
            kind = "input" if signals[name]["direction"] == "INPUT" else "output"
            for side in ("max", "min"):
                if (kind, name, side) not in ours["delays"]:
                    problems.append(f"{mode} budgets: no {kind} {side} delay on {name}")
        effective = Path(args.part_signoff) / "timing" / mode / "SS" / "effective.sdc"
        signed = sdc_delays(need(effective, "sign-off's constraints as read"))
        scale = ours["period"] / signed["period"] * 1000 if signed["period"] else 0
        differ = [f"{key[1]} {key[0]} {key[2]} {ours['delays'].get(key)} ps, signed off with "
                  f"{round(value * scale / 1000, 4)} ps"
                  for key, value in sorted(signed["delays"].items())
                  if key not in ours["delays"] or abs(ours["delays"][key] - value * scale / 1000) > 0.01]
        if differ:
            problems.append(f"{mode} budgets differ from the sign-off run in {len(differ)} delays, first {differ[0]}")
    if problems:
        raise Miss("; ".join(problems[:6]) + (f" (and {len(problems) - 6} more)" if len(problems) > 6 else ""))
    counts = ", ".join(f"{edge} {sum(row[0] == edge for row in listed.values())}" for edge in EDGES
                       if any(row[0] == edge for row in listed.values()))
    return (f"vcor_part.lef {len(database)} pins as in 6_final.odb, pin order {len(listed)} signal pins ({counts}), "
            f"Liberty {' '.join(CORNERS)} with those pins, budgets {' '.join(MODES)} as signed off")


DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*-(max|min)\b.*\[get_ports \{(\S+?)\}\]\s*$")


def sdc_delays(path):
    """Port delays {(kind, port, side): value} and the clock period of a written SDC; an unknown line is a miss."""
    delays = {}
    period = None
    known = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_driving_cell",
             "set_case_analysis", "set_timing_derate", "current_design", "set_multicycle_path", "set_units")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                raise Miss(f"{path}:{number}: cannot read {line!r}")
            kind, value, side, port = match.groups()
            delays[(kind, port, side)] = float(value)
        elif line.startswith(known):
            found = re.search(r"-period\s+([\d.]+)", line)
            if found:
                period = float(found.group(1))
        else:
            raise Miss(f"{path}:{number}: cannot read {line!r}")
    if period is None:
        raise Miss(f"{path} creates no clock")
    return {"delays": delays, "period": period}


def abstract_session(args):
    work = Path(args.work)
    lef = need(args.lef or Path(args.handoff) / "abstract" / "vcor_part.lef", "partition LEF")
    libs = []
    for corner in CORNERS:
        lib = need(Path(args.handoff) / "abstract" / f"vcor_part_{corner}.lib", "partition Liberty")
        with open(lib) as handle:
            name = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", handle.read(4096), re.M)
        if not name:
            raise Miss(f"{lib} names no library")
        libs += [corner, name.group(1), lib]
    script = work / "abstract.tcl"
    script.write_text(ABSTRACT_TCL.format(odb=tcl_word(need(Path(args.part_dir) / "6_final.odb", "partition database")),
                                          lef=tcl_word(lef), libs=tcl_list(libs)))
    return tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], work / "abstract.log",
                args.timeout, "ABSTRACT DONE")


# ---------------------------------------------------------------------------------------------------------------------
# Constraints, read as chip integration reads them: plain SDC in a fresh folder and a clean environment

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_case_analysis", "set_timing_derate", "set_false_path", "set_multicycle_path", "set_max_delay",
    "set_min_delay", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_data_check", "set_sense", "group_path",
    "set_min_pulse_width", "set_max_area", "set_operating_conditions", "set_wire_load_model"}
OBJECT_COMMANDS = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
                   "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def handoff_sdcs(args):
    """{name in the hand-off: (level, mode, file)}, with --sdc NAME=FILE in place of the hand-off's file."""
    files = {f"constraints/{level}.{mode}.sdc": (level, mode) for level in LEVELS for mode in MODES}
    files.update({f"abstract/vcor_part.{mode}.budgets.sdc": ("vcor_part", mode) for mode in MODES})
    swapped = {}
    for entry in args.sdc or []:
        name, _, path = entry.partition("=")
        if name not in files or not path:
            raise SystemExit(f"--sdc {entry}: expected NAME=FILE with NAME one of {', '.join(files)}")
        swapped[name] = path
    return {name: (level, mode, Path(swapped.get(name) or Path(args.handoff) / name))
            for name, (level, mode) in files.items()}


def closing(text, start):
    """Index of the bracket that closes the one at start, skipping braced words."""
    depth = braces = 0
    for index in range(start, len(text)):
        char = text[index]
        if braces:
            braces += {"{": 1, "}": -1}.get(char, 0)
        elif char == "{":
            braces = 1
        elif char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if not depth:
                return index
    return None


def plain_words(text, problems, where):
    """Words of one command, with no substitution but object queries; each departure is a problem."""
    words, word, index = [], "", 0
    while index < len(text):
        char = text[index]
        if char == "{" and not word:
            depth, end = 0, index
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if not depth:
                    break
            if depth:
                problems.append(f"{where}: unbalanced braces")
                return words
            word = text[index:end + 1]
            index = end + 1
            continue
        if char == "[":
            end = closing(text, index)
            if end is None:
                problems.append(f"{where}: unbalanced brackets")
                return words
            inner = plain_words(text[index + 1:end], problems, where)
            if not inner or inner[0] not in OBJECT_COMMANDS:
                problems.append(f"{where}: [{inner[0] if inner else ''} ...] is not an object query")
            word += text[index:end + 1]
            index = end + 1
            continue
        if char == "$":
            problems.append(f"{where}: a Tcl variable ({text[index:].split()[0]})")
        elif char in ';"\\':
            problems.append(f"{where}: {char!r} outside braces")
        if char.isspace():
            if word:
                words.append(word)
            word = ""
        else:
            word += char
        index += 1
    if word:
        words.append(word)
    return words


def plain_sdc(path):
    """The commands of an SDC as (line, words); anything but plain SDC commands on objects is a miss."""
    commands, problems = [], []
    pending, start = "", 0
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending, start = pending + line, start or number
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        if pending.count("{") > pending.count("}") or pending.count("[") > pending.count("]"):
            pending += "\n"
            continue
        where = f"line {start}"
        words = plain_words(pending.replace("\n", " "), problems, where)
        pending, start = "", 0
        if not words:
            continue
        if words[0] == "source":
            problems.append(f"{where}: source {' '.join(words[1:])}")
            continue
        if words[0] not in SDC_COMMANDS:
            problems.append(f"{where}: {words[0]} is not an SDC command")
        for word in words:
            if word.strip("{}").startswith("/") or str(ROOT) in word:
                problems.append(f"{where}: names the path {word}")
        commands.append((start, words))
    if pending:
        problems.append(f"line {start}: the command does not end")
    if problems:
        problems.sort(key=lambda problem: ": source " not in problem)
        raise Miss(f"{path.name} is not plain SDC, {len(problems)} problems: " + "; ".join(problems[:4]))
    return commands


EXCEPTIONS = ("set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense", "set_logic_zero",
              "set_logic_one", "set_logic_dc", "set_data_check")


def unexplained(path):
    """Line numbers of timing exceptions with no comment above them or above their run of exceptions."""
    found, explained = [], False
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if line.startswith(EXCEPTIONS):
            if not explained:
                found.append(number)
            continue
        explained = line.startswith("#") and not line.startswith("##")
    return found


def object_names(word):
    """Names in [get_ports {a b}] or [get_ports a]."""
    inner = word[1:-1].split(None, 1)
    if len(inner) < 2:
        return []
    return [name for name in inner[1].replace("{", " ").replace("}", " ").split() if not name.startswith("-")]


def port_delays(path, commands):
    """{(kind, port): {(side, edge)}} of the SDC's port delays, and how many of them name a reference pin."""
    covered, referenced, total = {}, 0, 0
    for number, words in commands:
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        kind = words[0].split("_")[1]
        flags, positional, index = set(), [], 1
        while index < len(words):
            if words[index] in ("-clock", "-reference_pin"):
                flags.add(words[index])
                index += 1
            elif words[index].startswith("-") and not re.fullmatch(r"-[\d.]+", words[index]):
                flags.add(words[index])
            else:
                positional.append(words[index])
            index += 1
        try:
            float(positional[0])
        except (IndexError, ValueError):
            raise Miss(f"{path.name}:{number}: cannot read the delay of {' '.join(words)}")
        if len(positional) != 2 or not positional[1].startswith("[get_ports"):
            raise Miss(f"{path.name}:{number}: a delay on something other than ports: {' '.join(words)}")
        if "-clock" not in flags:
            raise Miss(f"{path.name}:{number}: a port delay with no clock: {' '.join(words)}")
        sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
        for port in object_names(positional[1]):
            covered.setdefault((kind, port), set()).update((side, edge) for side in sides for edge in edges)
        total += 1
        referenced += "-reference_pin" in flags
    return covered, referenced, total


SANDBOX_TCL = """\
fconfigure stdout -buffering line
suppress_msg 1212
foreach lib {libs} {{ read_liberty $lib }}
unsuppress_msg 1212
read_verilog {netlist}
link_design {design}

# Nothing sourced, and no Tcl variable, procedure or namespace left behind
rename source ::checked_source
proc source {{args}} {{ error "source in an SDC: $args" }}
set before [list {{}} [info procs ::*] [namespace children ::]]
lset before 0 [info globals]
read_sdc {sdc}
puts "SDC READ"
foreach name [info globals] {{ if {{$name ni [lindex $before 0]}} {{ puts "TCL variable $name" }} }}
foreach name [info procs ::*] {{ if {{$name ni [lindex $before 1]}} {{ puts "TCL procedure $name" }} }}
foreach name [namespace children ::] {{ if {{$name ni [lindex $before 2]}} {{ puts "TCL namespace $name" }} }}

check_setup -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
foreach port [all_inputs] {{ puts "PORT input [get_full_name $port]" }}
foreach port [all_outputs] {{ puts "PORT output [get_full_name $port]" }}
foreach clock [all_clocks] {{
    foreach pin [get_property $clock sources] {{ puts "CLOCK_PORT [get_full_name $pin]" }}
}}
puts "CONSTRAINTS DONE"
"""


def sandbox_session(args, name, design, sdc, corner):
    """One SDC read in sta in a fresh folder, with only the tool on PATH and no project setting."""
    work = Path(args.work).resolve()
    netlist = need(args.netlist or Path(args.handoff) / "netlist" / "vcor_top.v", "flat netlist")
    sdc = need(sdc, "SDC")
    libs = kit_libraries(corner, work / "lib" / corner)
    log = work / f"sdc_{name.replace('/', '_')}_{corner}.log"
    sta = shutil.which("sta")
    if not sta:
        raise Miss("sta is not on PATH")
    with tempfile.TemporaryDirectory(prefix="handoff_sdc_") as folder:
        shutil.copyfile(sdc, Path(folder) / sdc.name)
        script = Path(folder) / "read.tcl"
        script.write_text(SANDBOX_TCL.format(libs=tcl_list(libs), netlist=tcl_word(netlist), design=design,
                                             sdc=tcl_word(sdc.name)))
        command = [sta, "-no_init", "-no_splash", "-threads", "1", "-exit", script.name]
        with open(log, "w") as handle:
            handle.write(f"# in {folder}: {' '.join(command)}\n")
            handle.flush()
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                        cwd=folder, env={"PATH": str(Path(sta).parent), "HOME": folder})
            except subprocess.TimeoutExpired:
                raise Miss(f"sta timed out after {args.timeout} s; see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "CONSTRAINTS DONE" not in text:
        errors = [line for line in text.splitlines() if WARNING.match(line)]
        raise Miss(f"sta stopped (status {result.returncode}) at {corner}"
                   + (f", first of {len(errors)} errors and warnings: {errors[0]}" if errors else "") + f"; see {log}")
    return {"log": log, "text": text}


def check_constraints(args, files, results):
    problems, figures = [], []
    for name, (level, mode, path) in files.items():
        texts = {}
        for corner in SDC_CORNERS:
            outcome, session = results[f"sdc {name} {corner}"]
            if outcome != "ok":
                problems.append(f"{name}: {session}")
                continue
            texts[corner] = session["text"]
            leftovers = [line for line in session["text"].splitlines()
                         if WARNING.match(line) or line.startswith("TCL ")]
            if leftovers:
                problems.append(f"{name}: {len(leftovers)} errors, warnings or Tcl leftovers at {corner}, first: "
                                f"{leftovers[0]}; see {session['log']}")
        try:
            commands = plain_sdc(need(path, "SDC"))
            if not any(words[0] == "create_clock" for _, words in commands):
                raise Miss(f"{path.name} creates no clock")
            covered, referenced, total = port_delays(path, commands)
        except Miss as problem:
            problems.append(f"{name}: {problem}")
            continue
        bare = unexplained(path)
        if bare:
            problems.append(f"{name}: {len(bare)} timing exceptions without a reason above them, first at line "
                            f"{bare[0]}")
        if not texts:
            continue
        text = next(iter(texts.values()))
        clocks = {words[0] for words in tagged(text, "CLOCK_PORT")}
        ports = [(words[0], words[1]) for words in tagged(text, "PORT") if words[1] not in clocks]
        missing = [f"{kind} delay -{side} ({edge}) on {port}" for kind, port in ports for side in ("max", "min")
                   for edge in ("rise", "fall") if (side, edge) not in covered.get((kind, port), set())]
        if missing:
            problems.append(f"{name}: {len(missing)} port budgets missing, first: no {missing[0]}")
        if (Path(args.handoff) / "parasitics" / f"{level}_slow.spef").is_file() and referenced != total:
            problems.append(f"{name}: {total - referenced} of {total} port delays count from the ideal clock, though "
                            f"the hand-off holds {level}'s parasitics")
        origin = ("reference pin" if referenced == total else "ideal clock" if not referenced
                  else f"{referenced} of {total} from a reference pin")
        figures.append(f"{path.name} {len(ports)} ports, {total} delays ({origin})")
    if problems:
        raise Miss("; ".join(problems[:6]) + (f" (and {len(problems) - 6} more)" if len(problems) > 6 else ""))
    return (f"{len(files)} SDC files plain, read in a fresh folder and a clean environment at "
            f"{' and '.join(SDC_CORNERS)} on the flat netlist without a warning, every exception under its reason, "
            f"every port but the clock with -max and -min delays: {', '.join(figures)}")


# ---------------------------------------------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command")
    census_parser = commands.add_parser("gds-census")
    census_parser.add_argument("--gds", required=True)
    parser.add_argument("--handoff")
    parser.add_argument("--part-dir")
    parser.add_argument("--top-dir")
    parser.add_argument("--top-stage", default="6_final",
                        help="the top's final stage in --top-dir (7_eco: the pin-budget ECO of release 1.1)")
    parser.add_argument("--part-signoff")
    parser.add_argument("--work")
    parser.add_argument("--only", nargs="+", choices=VIEWS, default=VIEWS)
    parser.add_argument("--netlist", help="a flat netlist in place of the hand-off's")
    parser.add_argument("--lef", help="a partition LEF in place of the hand-off's")
    parser.add_argument("--sdc", nargs="+", metavar="NAME=FILE",
                        help="an SDC in place of the hand-off's NAME (constraints/vcor_part.func.sdc, ...)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "gds-census":
        gds_census(args.gds, "vcor_top", "vcor_part")
        return 0
    for option in ("handoff", "part_dir", "top_dir", "part_signoff", "work"):
        if getattr(args, option) is None:
            parser.error(f"--{option.replace('_', '-')} is needed")
    Path(args.work).mkdir(parents=True, exist_ok=True)

    # The mended Liberty copies are written once here, so that the sessions only read them
    for corner in CORNERS:
        try:
            kit_libraries(corner, Path(args.work) / "lib" / corner)
        except CannotRun:
            pass

    # Tool sessions, at most JOBS at a time
    sessions = {}
    if "netlist" in args.only or "parasitics" in args.only:
        for corner in CORNERS:
            sessions[f"flat {corner}"] = (flat_session, args, corner, "parasitics" in args.only)
    if "abstract" in args.only:
        sessions["abstract"] = (abstract_session, args)
    sdc_files = handoff_sdcs(args)
    if "constraints" in args.only:
        for name, (level, mode, path) in sdc_files.items():
            for corner in SDC_CORNERS:
                sessions[f"sdc {name} {corner}"] = (sandbox_session, args, name, level, path, corner)
    if "gds" in args.only:
        sessions["gds"] = (check_gds, args)

    def attempt(job):
        try:
            return ("ok", job[0](*job[1:]))
        except (Miss, CannotRun) as problem:
            return ("miss", str(problem))
        except Exception as problem:  # a fault of this script counts as a miss too
            return ("miss", f"{type(problem).__name__}: {problem}")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(attempt, job) for name, job in sessions.items()}
        results = {name: future.result() for name, future in futures.items()}

    def judged(view, judge, needed):
        missed = [f"{name}: {results[name][1]}" for name in needed if results[name][0] != "ok"]
        if missed:
            return f"FAIL {view}: " + "; ".join(missed)
        try:
            return f"PASS {view}: " + judge()
        except (Miss, CannotRun) as problem:
            return f"FAIL {view}: {problem}"

    flat = [f"flat {corner}" for corner in CORNERS]
    flat_texts = lambda: {name.split()[1]: results[name][1] for name in flat}  # noqa: E731
    lines = []
    for view in args.only:
        if view == "gds":
            lines.append(judged(view, lambda: results["gds"][1], ["gds"]))
        elif view == "netlist":
            lines.append(judged(view, lambda: check_netlist(args, flat_texts()), flat))
        elif view == "parasitics":
            lines.append(judged(view, lambda: check_parasitics(args, flat_texts()), flat))
        elif view == "abstract":
            lines.append(judged(view, lambda: check_abstract(args, results["abstract"][1]), ["abstract"]))
        elif view == "constraints":
            lines.append(judged(view, lambda: check_constraints(args, sdc_files, results), []))
    for line in lines:
        print(line)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"check-handoff: {len(lines) - failed} of {len(lines)} views pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
