#!/usr/bin/env python3
"""Flat netlist for the hand-off: the partition's module, then the top's, in one Verilog file.

    handoff_netlist.py --part PART.v --top TOP.v --out FILE

Both inputs are the netlists that sign-off wrote from the final databases, with the physical-only cells left out.
They are joined as they are, so every instance keeps the path that the flat timing and the parasitics use
(u_part0/... inside a copy, and the top's own names at the top).
"""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\S+?)\s*\(", re.M)


def modules(path, expected):
    text = Path(path).read_text()
    names = MODULE.findall(text)
    if names != [expected]:
        raise SystemExit(f"FAIL hand-off netlist: {path} defines {names}, expected {expected} alone")
    if len(re.findall(r"^endmodule\b", text, re.M)) != 1:
        raise SystemExit(f"FAIL hand-off netlist: {path} does not end its one module")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--part-module", default="vcor_part")
    parser.add_argument("--top-module", default="vcor_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    part = modules(args.part, args.part_module)
    top = modules(args.top, args.top_module)
    copies = re.findall(rf"^\s*{re.escape(args.part_module)}\s+(\S+)\s*\(", top, re.M)
    if not copies:
        raise SystemExit(f"FAIL hand-off netlist: {args.top} places no {args.part_module}")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    staging = out.with_suffix(".v.new")
    with open(staging, "w") as handle:
        placed = ", ".join(copies)
        handle.write(f"// {args.top_module} with {args.part_module} ({placed}), down to cells and memories\n")
        handle.write(part if part.endswith("\n") else part + "\n")
        handle.write("\n")
        handle.write(top if top.endswith("\n") else top + "\n")
    staging.replace(out)
    print(f"wrote {out}: {args.part_module} placed {len(copies)} times in {args.top_module}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
