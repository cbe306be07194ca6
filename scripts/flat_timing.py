#!/usr/bin/env python3
"""Flat timing of Valaam-COR across both levels in OpenSTA.

  flat_timing.py export ...   netlist (and estimated SPEF) of a placed database, for work before routing
  flat_timing.py run ...      one sta session for each corner and mode (scripts/flat_timing.tcl), kept while
                              its inputs are unchanged
  flat_timing.py judge ...    worst and total negative slack of every session; fails on any negative slack

The sessions read the top's SDC of each mode, so the derates are the SDC's: a run fails unless the constraints as
read derate every cell and net by 5% early and late and the memories, which have a typical view only, by 10%.
Every step fails when it cannot run: a missing file, a crash, a time-out, an error or a warning in the
log, or a report that is missing or has a line it cannot read.
"""

import argparse
import fcntl
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "flat_timing.tcl"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LAYER_RC = FLOW_HOME / "platforms" / "asap7" / "setRC.tcl"

# Cell families and the release of each file, as the flow reads them
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
FLAVOURS = ["LVT", "RVT", "SLVT"]
MEMORIES = ["fakeram7_256x32", "fakeram7_64x28"]
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]

# The kit's clock gate passes no rising edge in OpenSTA while its test enable
# is held: a falling-only arc's condition then disables the default arc. The
# same copy that sign-off times with drops that condition.
ICG_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

SUMMARY_KEYS = re.compile(r"^(leaf_instances|clocks|spef_files|unannotated_drivers|partially_unannotated_drivers|"
                          r"(setup|hold)_(wns_ns|tns_ns|violations)|period_ns|top_reference_pin|"
                          r"mean_latency_ns\.u_part\d|registers\.u_part\d|partition_pins|seconds)$")


class CannotRun(Exception):
    pass


def require(path, what):
    path = Path(path).resolve()
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def kit_libraries(corner, lib_out):
    """The kit's cell Liberty of a corner, with the sequential files mended, and the memories' typical views."""
    stem = KIT_CORNERS[corner]
    libs = []
    for family, release in FAMILIES.items():
        for flavour in FLAVOURS:
            name = f"asap7sc7p5t_{family}_{flavour}_{stem}_nldm_{release}.lib"
            found = [LIB_DIR / (name + suffix) for suffix in ("", ".gz") if (LIB_DIR / (name + suffix)).is_file()]
            if len(found) != 1:
                raise CannotRun(f"expected one file {name}[.gz] in {LIB_DIR}, found {len(found)}")
            lib = found[0]
            if family == "SEQ":
                text, count = ICG_CONDITION.subn(r"\1", lib.read_text(errors="replace"))
                if not count:
                    raise CannotRun(f"{lib} no longer has the clock gate's arc condition that this check mends")
                lib = Path(lib_out) / lib.name
                lib.parent.mkdir(parents=True, exist_ok=True)
                if not lib.exists() or lib.read_text(errors="replace") != text:
                    lib.write_text(text)
            libs.append(lib)
    for memory in MEMORIES:
        libs.append(require(LIB_DIR / f"{memory}.lib", "memory Liberty"))
    return libs


def digest(paths, settings):
    hasher = hashlib.md5()
    for path in paths:
        hasher.update(str(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    hasher.update(repr(settings).encode())
    return hasher.hexdigest()


def tcl_word(text):
    text = str(text)
    if any(char in text for char in "{}\\\n"):
        raise CannotRun(f"cannot pass {text!r} to Tcl")
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def run_logged(command, log, timeout, env=None):
    """Run a tool with its output in log; a non-zero exit or a time-out is a failure."""
    with open(log, "w") as handle:
        handle.write("# " + " ".join(str(word) for word in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env,
                                    cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s; see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{command[0]} exited with {result.returncode}; see {log}\n" + "\n".join(tail))


# ---------------------------------------------------------------------------------------------------------------------
# export: a placed database's netlist and estimated parasitics

EXPORT_TCL = """\
foreach lib {libs} {{ read_liberty $lib }}
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signals 0
        foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
        if {{!$signals}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {netlist_new}
file rename -force {netlist_new} {netlist}
if {{{spef} ne {{}}}} {{
    source {layer_rc}
    estimate_parasitics -placement -spef_file {spef_new}
    file rename -force {spef_new} {spef}
}}
puts EXPORT-DONE
"""


def export(args):
    odb = require(args.odb, "database")
    libs = [str(lib) for lib in kit_libraries("slow", args.lib_out)] + [str(require(lib, "Liberty"))
                                                                       for lib in args.extra_lib]
    netlist = Path(args.netlist).resolve()
    netlist.parent.mkdir(parents=True, exist_ok=True)
    stamp = netlist.with_suffix(".export.inputs")
    key = digest([odb] + [Path(lib) for lib in libs], (str(netlist), args.spef))
    outputs = [netlist] + ([Path(args.spef).resolve()] if args.spef else [])
    if stamp.exists() and stamp.read_text().strip() == key and all(path.exists() for path in outputs):
        print(f"export of {odb}: unchanged, kept {netlist}")
        return
    stamp.unlink(missing_ok=True)
    script = netlist.with_suffix(".export.tcl")
    spef = str(Path(args.spef).resolve()) if args.spef else ""
    script.write_text(EXPORT_TCL.format(libs=tcl_list(libs), odb=tcl_word(odb), netlist=tcl_word(netlist),
                                        netlist_new=tcl_word(f"{netlist}.new"), spef=tcl_word(spef),
                                        spef_new=tcl_word(f"{spef}.new"), layer_rc=tcl_word(LAYER_RC)))
    log = netlist.with_suffix(".export.log")
    run_logged(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(script)], log,
               args.timeout)
    if "EXPORT-DONE" not in log.read_text(errors="replace"):
        raise CannotRun(f"the export did not finish; see {log}")
    stamp.write_text(key + "\n")
    print(f"exported {netlist}" + (f" and {args.spef} (estimated from placement)" if args.spef else ""))


# ---------------------------------------------------------------------------------------------------------------------
# run: one sta session for each corner and mode

def corner_files(entries, what):
    """CORNER=PATH entries as a dictionary."""
    found = {}
    for entry in entries or []:
        if "=" not in entry:
            raise CannotRun(f"{what} entry {entry!r} is not CORNER=PATH")
        corner, path = entry.split("=", 1)
        found[corner] = path
    return found


def check_derates(path):
    """The constraints as read must derate every cell and net by 5% early and late, and the memories by 10%."""
    found = {}
    for line in Path(path).read_text().splitlines():
        if not line.startswith("set_timing_derate"):
            continue
        words = line.replace("[", " ").replace("]", " ").replace("{", " ").replace("}", " ").split()
        side = "early" if "-early" in words else "late"
        value = float(words[words.index("-" + side) + 1])
        kinds = [kind for kind in ("cell_delay", "net_delay") if "-" + kind in words] or ["cell_delay", "net_delay"]
        target = "all"
        if "get_lib_cells" in words:
            target = words[words.index("get_lib_cells") + 1].split("/")[-1]
        for kind in kinds:
            found[(target, kind, side)] = value
    missing = []
    for target, kinds, early, late in [("all", ("cell_delay", "net_delay"), 0.95, 1.05)] + \
            [(memory, ("cell_delay",), 0.90, 1.10) for memory in MEMORIES]:
        for kind in kinds:
            if found.get((target, kind, "early"), 1.0) > early + 1e-6:
                missing.append(f"{target} {kind} early {early}")
            if found.get((target, kind, "late"), 1.0) < late - 1e-6:
                missing.append(f"{target} {kind} late {late}")
    if missing:
        raise CannotRun(f"{path}: the constraints lack the derates " + ", ".join(missing))


def session(args, mode, corner, libs, part_spef, top_spef):
    out = Path(args.out).resolve()
    prefix = out / f"{mode}_{corner}"
    sdc = [require(ROOT / f"constraints/vcor_top.{mode}.sdc", "SDC")]
    extra = [require(path, "extra SDC") for path in args.extra_sdc]
    netlists = [require(args.part_netlist, "partition netlist"), require(args.top_netlist, "top netlist")]
    inputs = libs + sdc + extra + netlists + [TCL, Path(__file__)] + [Path(p) for p in (part_spef, top_spef) if p]
    settings = (mode, corner, args.clocks, [str(p) for p in inputs])
    stamp = prefix.with_suffix(".inputs")
    key = digest(inputs, settings)
    outputs = [prefix.with_suffix(".summary"), prefix.with_suffix(".pins.tsv")]
    if stamp.exists() and stamp.read_text().strip() == key and all(path.exists() for path in outputs):
        print(f"flat {mode} {corner}: inputs unchanged, kept {prefix}.*")
        return
    for path in outputs + [stamp]:
        path.unlink(missing_ok=True)

    config = prefix.with_suffix(".config.tcl")
    entries = {
        "root": ROOT, "mode": mode, "corner": corner, "signoff_corner": KIT_CORNERS[corner], "out": prefix,
        "top": "vcor_top", "part_cell": "vcor_part", "propagated": int(args.clocks == "propagated"),
        "top_spef": top_spef or "", "part_spef": part_spef or "",
    }
    lists = {"libs": libs, "netlists": netlists, "sdc": sdc, "extra_sdc": extra, "instances": INSTANCES,
             "memories": MEMORIES}
    body = " ".join(f"{key} {tcl_word(value)}" for key, value in entries.items())
    body += " " + " ".join(f"{key} {tcl_list(value)}" for key, value in lists.items())
    config.write_text(f"set ::flat_config [list {body}]\n")

    log = prefix.with_suffix(".log")
    env = dict(os.environ, FLAT_CONFIG=str(config))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL)]
    prefix.with_suffix(".cmd").write_text(f"cd {ROOT} && FLAT_CONFIG={config} {' '.join(command)}\n")
    started = time.time()
    print(f"flat {mode} {corner}: sta session, log {log}", flush=True)
    run_logged(command, log, args.timeout, env)
    text = log.read_text(errors="replace")
    if "FLAT TIMING DONE" not in text or "FLAT TIMING ERROR" in text:
        raise CannotRun(f"flat {mode} {corner} did not finish; see {log}")
    errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        raise CannotRun(f"flat {mode} {corner}: {len(errors)} errors in {log}, first: {errors[0]}")
    # A warning is a line of the inputs that was not read as meant: a parasitics line or a constraint that names
    # nothing in the netlist, a library entry that was skipped
    warnings = [line for line in text.splitlines() if re.match(r"^(Warning|\[WARNING)", line)]
    if warnings:
        raise CannotRun(f"flat {mode} {corner}: {len(warnings)} warnings in {log}, first: {warnings[0]}")
    for path in outputs + [prefix.with_suffix(".sdc")]:
        if not path.exists() or path.stat().st_mtime < started:
            raise CannotRun(f"flat {mode} {corner} wrote no {path}")
    check_derates(prefix.with_suffix(".sdc"))
    stamp.write_text(key + "\n")
    print(f"flat {mode} {corner}: done in {time.time() - started:.0f} s", flush=True)


def run(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    part_spefs = corner_files(args.part_spef, "--part-spef")
    top_spefs = corner_files(args.top_spef, "--top-spef")
    with open(out / ".lock", "w") as lock:
        # Two checks that share these sessions wait for each other instead of racing
        fcntl.flock(lock, fcntl.LOCK_EX)
        for corner in args.corners:
            libs = kit_libraries(corner, out / "lib" / corner)
            part_spef = part_spefs.get(corner, part_spefs.get("all"))
            top_spef = top_spefs.get(corner, top_spefs.get("all"))
            if not args.no_spef:
                if not part_spef or not top_spef:
                    raise CannotRun(f"no SPEF given for the {corner} corner (use --no-spef to time without wires)")
                require(part_spef, "partition SPEF")
                require(top_spef, "top SPEF")
            else:
                part_spef = top_spef = None
            for mode in args.modes:
                session(args, mode, corner, libs, part_spef, top_spef)


# ---------------------------------------------------------------------------------------------------------------------
# judge: slack of every session

def read_summary(path):
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"{path} is missing: run the sessions first")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not SUMMARY_KEYS.match(words[0]):
            raise CannotRun(f"{path}:{number}: cannot read {line!r}")
        values[words[0]] = words[1]
    for key in ("setup_wns_ns", "setup_tns_ns", "setup_violations", "hold_wns_ns", "hold_tns_ns", "hold_violations",
                "clocks", "spef_files", "period_ns"):
        if key not in values:
            raise CannotRun(f"{path} has no {key}")
    return values


def judge(args):
    failures = []
    notes = []
    for corner in args.corners:
        for mode in args.modes:
            summary = read_summary(Path(args.out) / f"{mode}_{corner}.summary")
            name = f"{mode}.{corner}"
            for key in ("setup_wns_ns", "setup_tns_ns", "setup_violations", "hold_wns_ns", "hold_tns_ns",
                        "hold_violations"):
                print(f"flat_{key}.{name} {summary[key]}")
            spef_files = int(summary["spef_files"])
            if spef_files:
                unannotated = int(summary.get("unannotated_drivers", "-1"))
                print(f"flat_unannotated_drivers.{name} {unannotated}")
                if unannotated != 0:
                    failures.append(f"{name}: {unannotated} drivers without parasitics")
            else:
                notes.append(f"{name}: no parasitics read, wires count as zero")
            if summary["clocks"] != "propagated":
                notes.append(f"{name}: clocks ideal (no tree yet)")
            for side in ("setup", "hold"):
                wns = float(summary[f"{side}_wns_ns"])
                if wns < 0:
                    failures.append(f"{name}: {side} WNS {wns:.4f} ns, TNS {float(summary[side + '_tns_ns']):.4f} ns, "
                                    f"{summary[side + '_violations']} endpoints")
                elif side == "hold" and wns < args.hold_floor_ns:
                    failures.append(f"{name}: hold WNS {wns:.4f} ns, below the floor of {args.hold_floor_ns:.4f} ns")
    for note in sorted(set(notes)):
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL flat timing {failure}")
    if failures:
        return 1
    floor = f", hold at least {args.hold_floor_ns:.4f} ns" if args.hold_floor_ns > 0 else ""
    print(f"PASS flat timing: no negative setup or hold slack{floor} in {', '.join(args.modes)} at "
          f"{', '.join(args.corners)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    export_parser = commands.add_parser("export", help="netlist and estimated SPEF of a placed database")
    export_parser.add_argument("--odb", required=True)
    export_parser.add_argument("--netlist", required=True)
    export_parser.add_argument("--spef")
    export_parser.add_argument("--extra-lib", action="append", default=[])
    export_parser.add_argument("--lib-out", default="build/checks/lib/slow")
    export_parser.add_argument("--threads", type=int, default=4)
    export_parser.add_argument("--timeout", type=int, default=1800)

    run_parser = commands.add_parser("run", help="the sta sessions")
    run_parser.add_argument("--part-netlist", required=True)
    run_parser.add_argument("--top-netlist", required=True)
    run_parser.add_argument("--part-spef", action="append", help="CORNER=PATH, or all=PATH")
    run_parser.add_argument("--top-spef", action="append", help="CORNER=PATH, or all=PATH")
    run_parser.add_argument("--no-spef", action="store_true")
    run_parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    run_parser.add_argument("--extra-sdc", action="append", default=[])
    run_parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "typical", "fast"])
    run_parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    run_parser.add_argument("--out", default="build/checks/flat")
    run_parser.add_argument("--threads", type=int, default=4)
    run_parser.add_argument("--timeout", type=int, default=3600)

    judge_parser = commands.add_parser("judge", help="slack of every session")
    judge_parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    judge_parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    judge_parser.add_argument("--out", default="build/checks/flat")
    judge_parser.add_argument("--hold-floor-ns", type=float, default=0.0,
                              help="least hold slack that passes (the ECO's own check asks for 0.005)")

    args = parser.parse_args()
    try:
        if args.command == "export":
            export(args)
            return 0
        if args.command == "run":
            run(args)
            return 0
        return judge(args)
    except CannotRun as problem:
        print(f"FAIL flat timing cannot run: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
