#!/usr/bin/env python3
"""Bump feed points of the top's grid in signoff/vcor_top_base.toml.

flow/vcor_top/feeds.tcl writes the feed points of the floorplan's M9 straps to
build/vcor_top/power_sources.toml (a [power] table with sources.VDD and
sources.VSS). sign-off reads them from its own configuration, which is
committed, so the two must agree whenever the grid changes. The sources stand
in the settings that the top's two configurations share (signoff/vcor_top.toml
and signoff/vcor_top_eco1.toml include signoff/vcor_top_base.toml).

    power_sources.py --check  [--generated FILE] [--config FILE]
    power_sources.py --update [--generated FILE] [--config FILE]

--check exits 1 when the configuration's sources differ from the floorplan's,
and fails on a missing file or a source line that it cannot read. --update
rewrites the two source lines of the configuration from the floorplan's.
"""
import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^sources\.(VDD|VSS)\s*=\s*(\[.*\])\s*$")


def read_sources(path):
    if not path.exists():
        raise SystemExit(f"FAIL power sources: {path} is missing")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("sources."):
            match = SOURCE.match(line)
            if not match:
                raise SystemExit(f"FAIL power sources: {path}:{number} is not a source line")
            points = re.findall(r'\["M9",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(2))
            if not points or len(points) != match.group(2).count("[\"") or match.group(2).count("[") != len(points) + 1:
                raise SystemExit(f"FAIL power sources: {path}:{number} has points that cannot be read")
            found[match.group(1)] = (line, [(float(x), float(y)) for x, y in points])
    for net in ("VDD", "VSS"):
        if net not in found:
            raise SystemExit(f"FAIL power sources: {path} has no sources.{net}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true")
    action.add_argument("--update", action="store_true")
    parser.add_argument("--generated", default="build/vcor_top/power_sources.toml")
    parser.add_argument("--config", default="signoff/vcor_top_base.toml")
    arguments = parser.parse_args()
    generated = read_sources(Path(arguments.generated))
    config_path = Path(arguments.config)
    config = read_sources(config_path)
    if arguments.update:
        lines = config_path.read_text().splitlines()
        lines = [generated[match.group(1)][0] if (match := SOURCE.match(line)) else line for line in lines]
        config_path.write_text("\n".join(lines) + "\n")
        for net in ("VDD", "VSS"):
            print(f"sources.{net}: {len(generated[net][1])} points written to {config_path}")
        return 0
    status = 0
    for net in ("VDD", "VSS"):
        ours, theirs = config[net][1], generated[net][1]
        if ours == theirs:
            print(f"PASS power sources {net}: {len(ours)} points equal the floorplan's")
        else:
            print(f"FAIL power sources {net}: {len(ours)} points in {config_path}, {len(theirs)} in "
                  f"{arguments.generated}, first difference at point "
                  f"{next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
