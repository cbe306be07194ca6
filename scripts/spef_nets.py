#!/usr/bin/env python3
"""Copy chosen nets out of a SPEF file (the header, then their sections).

Used by the pin-budget ECO (flow/eco/eco_budgets.tcl), which estimates the
nets of the chains that it changes with the total resistance and capacitance
that sign-off extracted for them. Writes, for each net named in the list file
(one database net name a line), its *D_NET section with every name-map index
replaced by the name it stands for, so that the output needs
no name map. The header (every line ahead of the name map) comes first.

Exits with status 1 when the SPEF has no units, a named net is missing, or
a section cannot be read to its *END.
"""
import re
import sys


def plain(name):
    """A name with its escapes taken out."""
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print("usage: spef_nets.py SPEF NET_LIST OUT", file=sys.stderr)
        return 2
    spef, net_list, out = sys.argv[1:]
    with open(net_list) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    # SPEF escapes some names and not others (a port's net keeps its
    # brackets plain): names are matched with their escapes taken out
    wanted_escaped = {plain(name): name for name in wanted}
    names = {}
    header = []
    sections = {}
    current = None
    lines = []
    in_map = False
    seen_map = False
    with open(spef) as handle:
        for line in handle:
            if current is None:
                if line.startswith("*D_NET "):
                    token = line.split()[1]
                    name = names.get(token, token) if token.startswith("*") else token
                    if plain(name) in wanted_escaped:
                        current = plain(name)
                        lines = [line]
                    continue
                if line.startswith("*NAME_MAP"):
                    in_map = True
                    seen_map = True
                    continue
                if in_map:
                    if line.startswith("*") and not line.startswith("*D_NET"):
                        fields = line.split()
                        if len(fields) == 2 and fields[0][1:].isdigit():
                            names[fields[0]] = fields[1]
                            continue
                    if line.strip() == "":
                        continue
                    in_map = False
                if not names and not seen_map:
                    header.append(line)
                continue
            lines.append(line)
            if line.startswith("*END"):
                sections[current] = lines
                current = None
    if current is not None:
        print(f"spef_nets: the section of {current} has no *END", file=sys.stderr)
        return 1
    units = [line for line in header if re.match(r"\*[TCR]_UNIT", line)]
    if len(units) != 3:
        print(f"spef_nets: {spef} has no T, C and R units", file=sys.stderr)
        return 1
    missing = [wanted_escaped[e] for e in wanted_escaped if e not in sections]
    if missing:
        print(f"spef_nets: {len(missing)} nets missing from {spef}: {' '.join(missing[:10])}", file=sys.stderr)
        return 1

    def unmap(match):
        return names.get(match.group(0), match.group(0))

    with open(out, "w") as handle:
        handle.write("".join(header))
        handle.write("\n")
        for escaped in sections:
            for line in sections[escaped]:
                handle.write(re.sub(r"\*\d+", unmap, line))
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
