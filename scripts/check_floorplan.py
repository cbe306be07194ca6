#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, checked from its DEF, reports and flow settings.

    check_floorplan.py cells build/LEVEL/reports/synth_stat.txt
    check_floorplan.py level LEVEL [--build DIR] [--def FILE]
    check_floorplan.py checks LEVEL [--build DIR]

Every miss is printed with its reason and the exit status is 1.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SLVT_LIMIT_PCT = 32.0
UTILIZATION_TOLERANCE_PCT = 1.0


class Result:
    def __init__(self):
        self.misses = []
        self.passes = []

    def check(self, ok, what, detail=""):
        (self.passes if ok else self.misses).append(f"{what}{': ' + detail if detail else ''}")
        return ok

    def finish(self, title):
        for line in self.passes:
            print(f"  ok    {line}")
        for line in self.misses:
            print(f"  MISS  {line}")
        verdict = "FAIL" if self.misses else "PASS"
        print(f"{title}: {verdict} ({len(self.passes)} passed, {len(self.misses)} missed)")
        return 1 if self.misses else 0


def read_settings(level):
    settings = {}
    for path in (Path("flow/settings.mk"), Path(f"flow/{level}/settings.mk")):
        for line in path.read_text().splitlines():
            match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_figures(path):
    figures = {}
    if path.exists():
        for line in path.read_text().splitlines():
            parts = line.split()
            if len(parts) >= 2:
                figures[parts[0]] = parts[1:]
    return figures


class Def:
    """The parts of a DEF that the checks read: outline, rows, components, pins, blockages."""

    def __init__(self, path):
        text = path.read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, _, count, _, step, _ = match.groups()
            x0 = int(x) / self.units
            self.rows.append((x0, int(y) / self.units, x0 + int(count) * int(step) / self.units))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, ORIENT.get(orient, orient))
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and layer and place:
                use = re.search(r"\+\s+USE\s+(\S+)", entry)
                self.pins[name.group(1).replace("\\", "")] = {
                    "layer": layer.group(1),
                    "x": int(place.group(1)) / self.units,
                    "y": int(place.group(2)) / self.units,
                    "use": use.group(1) if use else "SIGNAL",
                }
        self.blockages = []
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if rect:
                    self.blockages.append(tuple(int(value) / self.units for value in rect.groups()))

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 0.27)

    def signal_pins(self, pattern):
        return {name: pin for name, pin in self.pins.items()
                if pin["use"] == "SIGNAL" and re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))}


def macro_size(master):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    for lef in (kit / f"{master}.lef", Path(f"build/{master}/{master}.lef")):
        if lef.exists():
            width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()).groups()
            return float(width), float(height)
    raise FileNotFoundError(f"no LEF for {master}")


def edge_of(pin, die, slack=0.3):
    x0, y0, x1, y1 = die
    if abs(pin["y"] - y1) < slack:
        return "north"
    if abs(pin["y"] - y0) < slack:
        return "south"
    if abs(pin["x"] - x0) < slack:
        return "west"
    if abs(pin["x"] - x1) < slack:
        return "east"
    return "inside"


def check_pin_group(result, layout, label, pattern, edge, low, high, axis, layers):
    pins = layout.signal_pins(pattern)
    if not result.check(bool(pins), f"pins {label}", f"{len(pins)} found"):
        return
    wrong = [name for name, pin in pins.items() if edge_of(pin, layout.die) != edge]
    result.check(not wrong, f"pins {label} on the {edge} edge", f"{len(wrong)} elsewhere, e.g. {wrong[:3]}" if wrong else "")
    outside = [name for name, pin in pins.items() if not low - 1e-6 <= pin[axis] <= high + 1e-6]
    result.check(not outside, f"pins {label} within {axis} {low:.2f} to {high:.2f}",
                 f"{len(outside)} outside, e.g. {outside[:3]}" if outside else "")
    off_layer = sorted({pin["layer"] for pin in pins.values()} - set(layers))
    result.check(not off_layer, f"pins {label} on {'/'.join(layers)}", f"also on {off_layer}" if off_layer else "")


def check_halos(result, layout, macros, halo_x, halo_y):
    crowded = []
    for name, (x0, y0, x1, y1) in macros.items():
        for row_x0, row_y, row_x1 in layout.rows:
            if row_x0 < x1 + halo_x - 1e-3 and row_x1 > x0 - halo_x + 1e-3 and row_y < y1 + halo_y - 1e-3 and row_y + 0.27 > y0 - halo_y + 1e-3:
                crowded.append(name)
                break
    result.check(not crowded, f"no rows within the {halo_x:.2f} x {halo_y:.2f} um halo of a macro",
                 f"rows in the halo of {crowded}" if crowded else "")


def check_partition(result, layout, settings, build):
    die = layout.die
    core = layout.core()
    result.check(abs((die[2] - die[0]) - (die[3] - die[1])) < 0.01, "square die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Utilization at floorplan
    figures = read_figures(build / "reports/2_floorplan.txt")
    target = 100.0 * float(settings["CORE_UTILIZATION"])
    if result.check("floorplan_utilization_pct" in figures, "floorplan utilization reported"):
        value = float(figures["floorplan_utilization_pct"][0])
        result.check(abs(value - target) <= UTILIZATION_TOLERANCE_PCT, f"floorplan utilization {target:.0f}% within {UTILIZATION_TOLERANCE_PCT}", f"{value:.2f}%")

    # Accumulators: facing pair flush with the south-east corner of the core
    memories = {name: entry for name, entry in layout.components.items() if entry[0] == "fakeram7_256x32"}
    if not result.check(len(memories) == 2, "two accumulator macros", f"{len(memories)} found"):
        return
    boxes = {}
    for name, (master, x, y, orient) in memories.items():
        width, height = macro_size(master)
        boxes[name] = (x, y, x + width, y + height)
    west, east = sorted(memories, key=lambda name: boxes[name][0])
    result.check(memories[east][3] == "R0", f"eastern accumulator {east} in R0", memories[east][3])
    result.check(memories[west][3] == "MY", f"western accumulator {west} in MY, pins facing the channel", memories[west][3])
    result.check(abs(boxes[east][2] - core[2]) < 0.01 and abs(boxes[east][1] - core[1]) < 0.01,
                 "eastern accumulator flush with the core's south-east corner", f"at {boxes[east][:2]}, core {core}")
    result.check(abs(boxes[west][1] - core[1]) < 0.01, "western accumulator flush with the core's south edge", f"y {boxes[west][1]:.3f}")
    channel = boxes[east][0] - boxes[west][2]
    expected = float(settings["MACRO_CHANNEL"])
    result.check(abs(channel - expected) < 1.0, f"channel of about {expected:.0f} um between the pin edges", f"{channel:.2f} um")
    check_halos(result, layout, boxes, float(settings["MACRO_ROW_HALO_X"]), float(settings["MACRO_ROW_HALO_Y"]))

    # Pins by group
    width = die[2] - die[0]
    check_pin_group(result, layout, "sample and reset", r"smp_data|smp_frame|rst_n", "north", die[0], die[2], "x", ["M5"])
    check_pin_group(result, layout, "clock and test", r"clk|scan_en|test_mode|scan_in|scan_out", "south",
                    die[0] + 0.35 * width, die[0] + 0.65 * width, "x", ["M5"])
    check_pin_group(result, layout, "readout", r"rd_en|rd_addr|rd_data", "south", boxes[west][2], boxes[east][0], "x", ["M5"])

    # Block supply pins on M6, where the top lands its straps
    supply_layers = {pin["layer"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
    if supply_layers:
        result.check(supply_layers == {"M6"}, "supply pins on M6", str(sorted(supply_layers)))


def check_top(result, layout, settings, build):
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    result.check(1.35 <= width / height <= 1.65, "outline about 3:2", f"{width:.2f} x {height:.2f} um")

    # Places derived from the partition's side, as in flow/vcor_top/outline.tcl
    side = macro_size("vcor_part")[0]
    west = float(settings["TOP_WEST_STRIP"])
    gap = float(settings["TOP_VERTICAL_GAP"])
    channel = (west + side, west + side + gap)
    east_column = west + 2 * side + gap
    corridor = (east_column + float(settings["TOP_CORRIDOR_OFFSET"]),
                east_column + float(settings["TOP_CORRIDOR_OFFSET"]) + float(settings["TOP_CORRIDOR_WIDTH"]))

    # Partitions: south row mirrored, north row upright
    expected = {"u_part0": ("MX", "south", "west"), "u_part1": ("R0", "north", "west"),
                "u_part2": ("MX", "south", "east"), "u_part3": ("R0", "north", "east")}
    parts = {name: entry for name, entry in layout.components.items() if entry[0] == "vcor_part"}
    result.check(sorted(parts) == sorted(expected), "four partitions u_part0 to u_part3", str(sorted(parts)))
    for name, (orient, row, column) in expected.items():
        if name not in parts:
            continue
        _, x, y, actual = parts[name]
        result.check(actual == orient, f"{name} in {orient}", actual)
        result.check((y + side / 2 < (die[1] + die[3]) / 2) == (row == "south") and (x + side / 2 < channel[0] + gap / 2) == (column == "west"),
                     f"{name} in the {row}-{column} place", f"at {x:.2f}, {y:.2f}")
        result.check(abs(x / 0.048 - round(x / 0.048)) < 1e-6, f"{name} on the M5 track grid", f"x {x:.3f}")

    # Memories in the east column, clear of the snapshot corridor
    memories = {name: entry for name, entry in layout.components.items() if entry[0].startswith("fakeram7_")}
    result.check(len(memories) == 5, "four grid banks and the table", f"{len(memories)} found")
    misplaced = [name for name, entry in memories.items() if entry[1] < corridor[1]]
    result.check(not misplaced, f"memories in the east column east of the corridor (x from {corridor[1]:.1f})", str(misplaced))

    # Pins by group
    check_pin_group(result, layout, "sample and reset", r"smp_data|smp_frame|rst_n", "west", die[1], die[3], "y", ["M4", "M6"])
    check_pin_group(result, layout, "snapshot in", r"snp_in_data|snp_in_valid", "south", corridor[0], corridor[1], "x", ["M5", "M7"])
    check_pin_group(result, layout, "snapshot out", r"snp_out_data|snp_out_valid", "north", corridor[0], corridor[1], "x", ["M5", "M7"])
    check_pin_group(result, layout, "configuration", r"cfg_data|cfg_valid|cfg_ready", "east", die[1], die[1] + height / 2, "y", ["M4", "M6"])
    check_pin_group(result, layout, "results", r"res_data|res_valid|res_ready", "east", die[1] + height / 2, die[3], "y", ["M4", "M6"])
    check_pin_group(result, layout, "clock", r"clk", "north", channel[0], channel[1], "x", ["M5", "M7"])
    check_pin_group(result, layout, "test", r"scan_en|test_mode|scan_in|scan_out", "north", die[0], die[0] + width / 2, "x", ["M5", "M7"])

    # Soft blockages over the channels between the partitions
    result.check(len(layout.blockages) >= 2, "placement blockages over the channels", f"{len(layout.blockages)} found")
    boxes = {name: (entry[1], entry[2], entry[1] + side, entry[2] + side) for name, entry in parts.items()}
    check_halos(result, layout, boxes, float(settings["MACRO_ROW_HALO_X"]), float(settings["MACRO_ROW_HALO_Y"]))


# A chain's first and last flop sit next to their pins (Valaam-COR implementation plan, "Budgets"): within this
# distance (um, Manhattan, flop origin to pin) once placed
CHAIN_END_DISTANCE_UM = 10.0


def read_chain_file(path):
    """Chains of a chain file written by flow/scan_stitch.tcl: {index: [flop, ...]}; a bad line is an error."""
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if (words[0] != "chain" or len(words) < 4 or not words[1].isdigit() or not words[2].isdigit()
                or int(words[2]) != len(words) - 3 or int(words[1]) in chains):
            raise ValueError(f"{path}:{number} cannot be read")
        chains[int(words[1])] = [name.replace("\\", "") for name in words[3:]]
    return chains


def check_chain_members(result, layout, build, expected, chain_file):
    """Members and port pairs of the chains as fixed at placement: every scan flop of the layout in exactly one
    chain, chains 0 to N-1 each between its own scan_in and scan_out pin, the first and last flop at their pins.
    After the tree the order within a chain may change (flow/scan_reorder.tcl keeps the placement-time file as
    scan_chains_placed.txt); members and pins may not."""
    if chain_file:
        path = Path(chain_file)
    else:
        path = build / "scan_chains_placed.txt"
        if not path.exists():
            path = build / "scan_chains.txt"
    if not path.exists():
        result.check(False, "scan chain file", f"{path} is missing")
        return
    try:
        chains = read_chain_file(path)
    except ValueError as error:
        result.check(False, "scan chain file", str(error))
        return
    result.check(sorted(chains) == list(range(expected)), f"chains 0 to {expected - 1} listed", str(sorted(chains)))
    flops = {name for name, (master, *_rest) in layout.components.items() if master.startswith("SDFH")}
    listed = [name for members in chains.values() for name in members]
    repeated = sorted({name for name in listed if listed.count(name) > 1}) if len(listed) != len(set(listed)) else []
    missing = sorted(flops - set(listed))
    unknown = sorted(set(listed) - flops)
    result.check(not repeated and not missing and not unknown and flops,
                 f"every scan flop in exactly one chain ({len(flops)} flops)",
                 f"{len(missing)} in no chain (first {missing[:1]}), {len(unknown)} not scan flops of the layout "
                 f"(first {unknown[:1]}), {len(repeated)} in two chains")
    far = []
    for index, members in sorted(chains.items()):
        for port, flop in ((f"scan_in[{index}]", members[0]), (f"scan_out[{index}]", members[-1])):
            pin = layout.pins.get(port)
            place = layout.components.get(flop)
            if pin is None or place is None:
                far.append(f"{port} or {flop} not in the layout")
                continue
            distance = abs(place[1] - pin["x"]) + abs(place[2] - pin["y"])
            if distance > CHAIN_END_DISTANCE_UM:
                far.append(f"{flop} {distance:.1f} um from {port}")
    result.check(not far, f"each chain's first and last flop within {CHAIN_END_DISTANCE_UM:.0f} um of its scan_in and "
                 f"scan_out pin ({path.name})", "; ".join(far[:3]))


def check_level(arguments):
    level = arguments.level
    build = Path(arguments.build or f"build/{level}")
    settings = read_settings(level)
    result = Result()

    def_path = Path(arguments.def_file) if arguments.def_file else None
    if def_path is None:
        for name in ("3_place.def", "3_gpl.def", "2_floorplan.def"):
            if (build / name).exists():
                def_path = build / name
                break
    if def_path is None or not def_path.exists():
        print(f"check_floorplan: no DEF for {level} under {build}")
        return 1
    print(f"check_floorplan: {level} from {def_path}")
    layout = Def(def_path)

    # Routing layers of the level
    top_layer = {"vcor_part": "M6", "vcor_top": "M7"}[level]
    result.check(settings.get("MAX_ROUTING_LAYER") == top_layer, f"signal routing up to {top_layer}", settings.get("MAX_ROUTING_LAYER", "unset"))
    high_pins = [name for name, pin in layout.pins.items()
                 if pin["use"] == "SIGNAL" and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer)]
    result.check(not high_pins, f"signal pins at or below {top_layer}", str(high_pins[:3]))

    if level == "vcor_part":
        check_partition(result, layout, settings, build)
    else:
        check_top(result, layout, settings, build)

    # Scan chains, once stitched
    chains = read_figures(build / "reports/3_scan_chains.txt")
    if chains or arguments.stitched:
        expected = int(settings["SCAN_CHAINS"])
        found = int(chains["scan_chains"][0]) if "scan_chains" in chains else 0
        listed = len(re.findall(r"^chain ", (build / "scan_chains.txt").read_text(), re.M)) if (build / "scan_chains.txt").exists() else 0
        result.check(found == expected and listed == expected, f"{expected} scan chains", f"{found} reported, {listed} listed")
        check_chain_members(result, layout, build, expected, arguments.chains)

    # Threshold flavours once placed
    placed = read_figures(build / "reports/3_place.txt") or read_figures(build / "reports/3_global_place.txt")
    if "slvt_pct" in placed:
        share = float(placed["slvt_pct"][0])
        result.check(share <= SLVT_LIMIT_PCT, f"SLVT at most {SLVT_LIMIT_PCT:.0f}% of cells", f"{share:.2f}%")

    return result.finish(f"check_floorplan {level}")


def check_cells(arguments):
    counts = {"L": 0, "R": 0, "SL": 0}
    macros = 0
    total = 0
    flops = 0
    for line in Path(arguments.stat).read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+[\d.E+-]+\s+(\S+)$", line)
        if not match or match.group(2) == "cells":
            continue
        count, cell = int(match.group(1)), match.group(2)
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        if flavour:
            counts[flavour.group(1)] += count
            total += count
            if cell.startswith(("DFF", "SDF")):
                flops += count
        elif cell.startswith("fakeram") or cell == "vcor_part":
            macros += count
    share = 100.0 * counts["SL"] / total if total else 0.0
    print(f"cells {total} (flops {flops}, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, "
          f"SLVT {share:.2f}%), macros and blocks {macros}")
    if share > SLVT_LIMIT_PCT:
        print(f"MISS: SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
        return 1
    return 0


def check_flow_checks(arguments):
    """Reports of flow/checks.tcl: names that match nothing, unconstrained endpoints, macros, supplies."""
    build = Path(arguments.build or f"build/{arguments.level}")
    result = Result()
    for mode in ("func", "shift"):
        log = build / f"logs/check_{mode}.log"
        if not result.check(log.exists(), f"{mode}: check log present", str(log)):
            continue
        text = log.read_text()
        sdc = text.split("CHECK read_sdc done")[0].split("CHECK read_sdc")[-1]
        unmatched = re.findall(r"^\[WARNING STA-\d+\].*(?:not found|matches nothing|no matches).*$", sdc, re.M)
        result.check(not unmatched, f"{mode}: every constraint name matches", "; ".join(unmatched[:3]))
        errors = re.findall(r"^\[ERROR .*$|^Error: .*$", sdc, re.M)
        result.check(not errors, f"{mode}: constraints read without error", "; ".join(errors[:3]))
        setup = (build / f"reports/check_setup_{mode}.rpt")
        lines = [line for line in setup.read_text().splitlines() if line.strip()] if setup.exists() else ["missing report"]
        result.check(not lines, f"{mode}: check_setup clean (no unconstrained endpoint, unclocked register or loop)", "; ".join(lines[:3]))
    macros = (build / "reports/check_macros.txt")
    problems = re.findall(r"^error (.*)$", macros.read_text(), re.M) if macros.exists() else ["missing report"]
    result.check(not problems, "macros legal: inside the core, on grid, fixed, apart", "; ".join(problems[:3]))
    supply = read_figures(build / "reports/check_supply.txt")
    unconnected = int(supply.get("unconnected_supply_pins", ["-1"])[0])
    result.check(unconnected == 0, "every supply pin on its net", f"{unconnected} unconnected")
    supply_text = (build / "reports/check_supply.txt").read_text() if (build / "reports/check_supply.txt").exists() else ""
    for net in ("VDD", "VSS"):
        status = re.search(rf"^grid {net} (.*)$", supply_text, re.M)
        result.check(bool(status) and status.group(1) == "connected", f"grid {net} in one piece", status.group(1) if status else "missing")
    return result.finish(f"flow checks {arguments.level}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("stat")
    level = commands.add_parser("level")
    level.add_argument("level", choices=["vcor_part", "vcor_top"])
    level.add_argument("--build")
    level.add_argument("--def", dest="def_file")
    level.add_argument("--stitched", action="store_true", help="require the scan chain report")
    level.add_argument("--chains", help="chain file in place of the build's (a bad input for the check's own test)")
    checks = commands.add_parser("checks")
    checks.add_argument("level", choices=["vcor_part", "vcor_top"])
    checks.add_argument("--build")
    arguments = parser.parse_args()
    handler = {"cells": check_cells, "level": check_level, "checks": check_flow_checks}[arguments.command]
    sys.exit(handler(arguments))


if __name__ == "__main__":
    main()
