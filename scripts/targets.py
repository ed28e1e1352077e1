#!/usr/bin/env python3
"""Targets that the sign-off command leaves to the project, measured on the final databases and parasitics: SLVT
share, the partition's utilization and edge ratio, the channels between the partitions, and in flat timing the clock
skew at the registers on both sides of the partitions' pins and the insertion delay at both levels.

    python3 scripts/targets.py
    python3 scripts/targets.py --part-odb P.odb --top-odb T.odb --part-netlist P.v --top-netlist T.v \\
        --part-spef none --top-spef none
    python3 scripts/targets.py --selftest

A SPEF path may hold {corner}, for parasitics extracted at each corner.
"""

import argparse
import csv
import json
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import EDGE_RATIO_TOLERANCE, UTILIZATION_TOLERANCE  # noqa: E402
from flat_timing import (INSTANCES, CheckError, Session, at_corner, case_problems, label, liberty_files,  # noqa: E402
                         kit_settings, run_session, selftest_verdict)
from flow import read_settings, settings_files  # noqa: E402

SLVT_LIMIT_PCT = 32.0
CHANNEL_LIMIT_UM = 10.0
# the sign-off's rule for port registers at each level alone, applied here across the partitions' pins: within 5% of
# the period or 30 ps of their mean, whichever is larger
PORT_SKEW_PCT = 5.0
PORT_SKEW_FLOOR_PS = 30.0
CORNERS = ("SS", "FF")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CASES = ROOT / "tests/cases/targets"


def dump(odb_path, out_path, fill_cells, part_master, edit):
    """Runs inside openroad -python: cell counts by Vt, areas and boxes."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    if edit:
        exec(Path(edit).read_text(), {"block": block, "odb": odb})
    unit = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit]

    def area(rect):
        return (rect.xMax() - rect.xMin()) * (rect.yMax() - rect.yMin()) / unit ** 2

    vts = {}
    unknown = set()
    cell_area = 0.0
    macro_area = 0.0
    parts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macro_area += area(inst.getBBox())
            if name == part_master:
                parts[inst.getName()] = box(inst.getBBox())
            continue
        if name.split("_ASAP7")[0] not in fill_cells:
            cell_area += area(inst.getBBox())
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        match = VT_SUFFIX.search(name)
        if match:
            vts[VT_NAMES[match[1]]] = vts.get(VT_NAMES[match[1]], 0) + 1
        else:
            unknown.add(name)
    figures = {"vts": vts, "unknown": sorted(unknown), "cell_area": cell_area, "macro_area": macro_area,
               "core": box(block.getCoreArea()), "parts": parts}
    Path(out_path).write_text(json.dumps(figures))


def measure_layout(odb_path, settings, edit=None):
    if not odb_path.exists():
        raise CheckError("missing", f"missing {label(odb_path)}")
    with tempfile.TemporaryDirectory() as folder:
        out = Path(folder) / "layout.json"
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", __file__, "--dump", str(odb_path),
                   str(out), settings["FINAL_FILL_CELLS"], "opb_part", str(edit or "")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not out.exists():
            raise CheckError("openroad", f"reading {label(odb_path)} failed: {result.stdout[-1500:]}"
                                         f"{result.stderr[-1500:]}")
        figures = json.loads(out.read_text())
    if figures["unknown"]:
        raise CheckError("slvt", f"{label(odb_path)} has cells of no known Vt: {', '.join(figures['unknown'][:5])}")
    return figures


def flat_session(args, mode, corner, extra=None):
    part_spef = at_corner(args.part_spef, corner)
    return Session(f"top_{mode}_{corner}", "opb_top", [args.part_netlist, args.top_netlist],
                   ROOT / f"sdc/opb_top/{mode}.sdc", corner, (), "", at_corner(args.top_spef, corner), part_spef,
                   INSTANCES if part_spef else (), clocks=" ".join(INSTANCES), extra=extra)


def clock_sessions(args):
    sessions = []
    for corner in CORNERS:
        sessions.append(Session(f"part_func_{corner}", "opb_part", [args.part_netlist],
                                ROOT / "sdc/opb_part/func.sdc", corner, (), "", at_corner(args.part_spef, corner),
                                clocks="ports"))
        sessions += [flat_session(args, mode, corner) for mode in ("func", "shift")]
    return sessions


# the clocks that must reach registers in each session
EXPECTED = {"part_func": ["clk"],
            "top_func": ["clk_core", "clk_apb"],
            "top_shift": [f"clk_shift{k}" for k in range(4)]}


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def run_sessions(args, sessions):
    """Runs each session, given as (session, folder)."""
    files = [args.part_netlist, args.top_netlist]
    for corner in CORNERS:
        files += [at_corner(path, corner) for path in (args.part_spef, args.top_spef) if path]
    for path in files:
        if not path.exists():
            raise CheckError("missing", f"missing {label(path)}")
    settings = kit_settings()
    libraries = {corner: liberty_files(settings, corner) for corner in CORNERS}
    for session, folder in sessions:
        folder.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = [pool.submit(run_session, session, libraries[session.corner], folder) for session, folder in sessions]
    for result in results:
        result.result()


def measure_clocks(args, folder):
    sessions = clock_sessions(args)
    run_sessions(args, [(session, folder) for session in sessions])
    return clock_figures(sessions, folder)


def clock_figures(sessions, folder):
    figures = []
    for session in sessions:
        if any(session.figures.get("parasitics", (0, 0, 0))[:2]):
            raise CheckError("parasitics", f"{session.label}: drivers without parasitics, listed in"
                                           f" {label(folder / session.label)}.unannotated")
        if session.figures["shared"]:
            raise CheckError("clocks", f"{session.label}: {session.figures['shared']} registers are reached by"
                                       f" several clocks")
        periods = session.figures["period"]
        flat = session.label.startswith("top")

        # registers by clock and by where they sit: the partition alone, the top's own cells or one partition
        groups = {}
        for pin, clock, late, port, memory in session.figures["clocks"]:
            where = pin.split("/", 1)[0] if flat and pin.split("/", 1)[0] in INSTANCES else \
                "own" if flat else "alone"
            groups.setdefault(clock, []).append((where, late, port, memory))
        for clock in EXPECTED[session.label.rsplit("_", 1)[0]]:
            if not any(not memory for where, late, port, memory in groups.get(clock, [])):
                raise CheckError("clocks", f"{session.label}: {clock} reaches no register")
        mode = session.label.split("_")[1]

        for clock, registers in sorted(groups.items()):
            for where in sorted({entry[0] for entry in registers}):
                level = "opb_part" if where == "alone" else f"opb_top {where}" if where != "own" else "opb_top"
                for figure, macros in (("insertion_ps", False), ("macro_insertion_ps", True)):
                    values = [late for place, late, port, memory in registers if place == where and memory == macros]
                    if values:
                        figures.append((level, figure, f"{mode} {session.corner}", clock, *spread(values), None))

            # the macros are clocked early on purpose and stand apart from the registers' mean, as at sign-off
            if flat:
                values = [late for where, late, port, memory in registers if port and not memory]
                inside = {where for where, late, port, memory in registers if port and not memory and where != "own"}
                if values and inside:
                    low, mean, high = spread(values)
                    limit = max(PORT_SKEW_PCT / 100 * periods[clock], PORT_SKEW_FLOOR_PS)
                    figures.append(("opb_top flat", "port_skew_ps", f"{mode} {session.corner}", clock, low - mean,
                                    mean, high - mean, limit))
        if flat and not any(figure[1] == "port_skew_ps" and figure[2] == f"{mode} {session.corner}"
                            for figure in figures):
            raise CheckError("clocks", f"{session.label}: no registers at the partitions' pins")
    return figures


def judge(part, top, clocks, settings, start=None):
    """Rows of the table as (level, figure, corner, clock, measured, limit, passed), and the failures."""
    rows = []
    failures = []

    def row(level, figure, corner, clock, measured, limit, passed):
        rows.append((level, figure, corner, clock, measured, limit, passed))
        if passed is False:
            where = " ".join(word for word in (corner, clock) if word != "-")
            failures.append(f"{level} {figure}{' ' + where if where else ''}: {measured}, limit {limit}")

    # slvt share of the logic cells
    levels = [("opb_part", part["vts"])] if part else []
    if top:
        levels.append(("opb_top", top["vts"]))
    if part and top:
        copies = len(top["parts"])
        total = {vt: top["vts"].get(vt, 0) + copies * part["vts"].get(vt, 0) for vt in set(top["vts"]) | set(part["vts"])}
        levels.append((f"hierarchy ({copies} partitions)", total))
    for level, vts in levels:
        share = 100 * vts.get("SLVT", 0) / max(1, sum(vts.values()))
        row(level, "slvt_share_pct", "-", "-", f"{share:.1f} ({vts.get('SLVT', 0)} of {sum(vts.values())})",
            f"{SLVT_LIMIT_PCT:.0f}", share <= SLVT_LIMIT_PCT and sum(vts.values()) > 0)

    # partition core
    if part:
        core = part["core"]
        width = core[2] - core[0]
        height = core[3] - core[1]
        target = 100 * float(settings["FLOORPLAN_UTILIZATION"])
        tolerance = 100 * UTILIZATION_TOLERANCE
        if start:
            used = 100 * (start["cell_area"] + start["macro_area"]) / (width * height)
            row("opb_part", "starting_utilization_pct", "-", "-", f"{used:.1f}", f"{target:.0f} +- {tolerance:.0f}",
                abs(used - target) <= tolerance)
        used = 100 * (part["cell_area"] + part["macro_area"]) / (width * height)
        row("opb_part", "utilization_pct", "-", "-", f"{used:.1f}", "-", None)
        target = float(settings["FLOORPLAN_EDGE_RATIO"])
        row("opb_part", "edge_ratio", "-", "-", f"{height / width:.3f} ({height:.2f} / {width:.2f} um)",
            f"{target} +- {EDGE_RATIO_TOLERANCE}", abs(height / width - target) <= EDGE_RATIO_TOLERANCE)

    # channels between the stacked partitions
    if top:
        boxes = sorted(top["parts"].items(), key=lambda item: -item[1][1])
        if len(boxes) != len(INSTANCES):
            row("opb_top", "channel_um", "-", "-", f"{len(boxes)} partitions found", str(len(INSTANCES)), False)
        for (upper, above), (lower, below) in zip(boxes, boxes[1:]):
            gap = above[1] - below[3]
            row("opb_top", "channel_um", "-", f"{upper} {lower}", f"{gap:.2f}", f"0 to {CHANNEL_LIMIT_UM:.0f}",
                0 < gap <= CHANNEL_LIMIT_UM)

    # clocks
    for level, figure, corner, clock, low, mean, high, limit in clocks:
        if limit is None:
            row(level, figure, corner, clock, f"{low:.1f} to {high:.1f}, mean {mean:.1f}", "-", None)
        else:
            worst = max(-low, high)
            row(level, figure, corner, clock, f"{low:+.1f} to {high:+.1f} about a mean of {mean:.1f}",
                f"{limit:.1f}", worst <= limit)
    return rows, failures


def write_table(rows, failures, folder, sources):
    folder.mkdir(parents=True, exist_ok=True)
    heads = ("level", "figure", "mode and corner", "clock", "measured", "limit", "result")
    results = [(*line[:6], "-" if line[6] is None else "pass" if line[6] else "FAIL") for line in rows]
    with open(folder / "targets.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(heads)
        writer.writerows(results)
    table = [heads] + results
    widths = [max(len(str(line[index])) for line in table) for index in range(len(heads))]
    lines = ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    text = ["Targets of opb_part and opb_top", ""] + [f"{name:11} {value}" for name, value in sources] + [""]
    text += lines + ["", "Port skew is the late clock arrival, in flat timing, at the registers on both sides of the"
                     " partitions' data pins, about their mean.", "Insertion delay is the late arrival at the registers"
                     " from the clock's source, apart from that at the macros, for the partition alone, for the top's"
                     " own cells", "and for each partition inside the top.", ""]
    text += ["PASS" if not failures else "FAIL"] + [f"  {failure}" for failure in failures]
    (folder / "targets.txt").write_text("\n".join(text) + "\n")


def resolve(path):
    return path if path.is_absolute() else ROOT / path


def parse(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part-odb", type=Path, default=Path("build/part/finish/opb_part.odb"))
    parser.add_argument("--part-floorplan-odb", type=Path, default=Path("build/part/floorplan/opb_part.odb"),
                        help="the partition's floorplan, for its starting utilization")
    parser.add_argument("--top-odb", type=Path, default=Path("build/top/finish/opb_top.odb"))
    parser.add_argument("--part-netlist", type=Path, default=Path("build/part/finish/opb_part.v"))
    parser.add_argument("--top-netlist", type=Path, default=Path("build/top/finish/opb_top.v"))
    parser.add_argument("--part-spef", default="build/part/finish/opb_part.spef", help="'none' while developing")
    parser.add_argument("--top-spef", default="build/top/finish/opb_top.{corner}.spef", help="'none' while developing")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time, one thread each")
    parser.add_argument("--out", type=Path, default=Path("build/checks/targets"))
    parser.add_argument("--selftest", action="store_true",
                        help="each case in tests/cases/targets on the databases, netlists and parasitics")
    args = parser.parse_args(argv)
    for name in ("part_spef", "top_spef"):
        value = getattr(args, name)
        setattr(args, name, None if value == "none" else Path(value))
    for name in ("part_odb", "part_floorplan_odb", "top_odb", "part_netlist", "top_netlist", "part_spef", "top_spef",
                 "out"):
        if getattr(args, name) is not None:
            setattr(args, name, resolve(getattr(args, name)))
    return args


def settings_for():
    return read_settings(settings_files("part"))


def check(args):
    settings = settings_for()
    failures = []
    part = top = start = None
    clocks = []
    try:
        part = measure_layout(args.part_odb, settings)
        start = measure_layout(args.part_floorplan_odb, settings)
        top = measure_layout(args.top_odb, settings)
        clocks = measure_clocks(args, args.out / "sessions")
    except CheckError as error:
        failures.append(f"{error.kind}: {error}")
    rows, misses = judge(part, top, clocks, settings, start)
    failures += misses
    parasitics = ", ".join(label(path) for path in (args.part_spef, args.top_spef) if path) or \
        "none, clock tree propagated without wires"
    sources = [("databases", f"{label(args.part_odb)}, {label(args.top_odb)}"),
               ("floorplan", label(args.part_floorplan_odb)),
               ("netlists", f"{label(args.part_netlist)}, {label(args.top_netlist)}"),
               ("parasitics", parasitics)]
    write_table(rows, failures, args.out, sources)
    return failures


def selftest(args):
    """Each case, a Python edit of a database or a Tcl file read in flat timing, must fail the figure that its first
    line names where the design without it passes."""
    settings = settings_for()
    cases = sorted(CASES.glob("*.py"))
    if not cases:
        raise SystemExit(f"targets: no cases in {label(CASES)}")

    def failed(edits):
        part = measure_layout(args.part_odb, settings, edits.get("part"))
        top = measure_layout(args.top_odb, settings, edits.get("top"))
        rows, failures = judge(part, top, [], settings)
        for failure in failures:
            print(f"   {failure}")
        return {line[1] for line in rows if line[6] is False}

    print(f"-- {label(args.part_odb)}, {label(args.top_odb)}")
    baseline = failed({})
    problems = []
    for case in cases:
        text = case.read_text()
        expected = re.search(r"^# fails: (\w+) on (part|top)$", text, re.M)
        if not expected:
            raise SystemExit(f"targets: {case.name} lacks a '# fails: FIGURE on part|top' line")
        print(f"-- {label(case)}")
        problems += case_problems(case.name, expected[1], failed({expected[2]: case}), baseline, "do the databases")

    # Tcl cases are read in the flat session of func mode at SS, after the constraints
    timing_cases = sorted(CASES.glob("*.tcl"))
    if timing_cases:
        runs = [(None, flat_session(args, "func", "SS"))]
        runs += [(case, flat_session(args, "func", "SS", case)) for case in timing_cases]
        run_sessions(args, [(session, args.out / "selftest" / (case.stem if case else "baseline"))
                            for case, session in runs])
        found = {}
        for case, session in runs:
            rows, failures = judge(None, None, clock_figures([session], args.out / "selftest"), settings)
            print(f"-- {label(case) if case else 'flat timing, func mode, SS'}")
            for failure in failures:
                print(f"   {failure}")
            found[case] = {line[1] for line in rows if line[6] is False}
        for case in timing_cases:
            expected = re.search(r"^# fails: (\w+) on flat$", case.read_text(), re.M)
            if not expected:
                raise SystemExit(f"targets: {case.name} lacks a '# fails: FIGURE on flat' line")
            problems += case_problems(case.name, expected[1], found[case], found[None])
    return selftest_verdict("targets", problems)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3], sys.argv[4].split(), sys.argv[5], sys.argv[6])
        return
    args = parse(sys.argv[1:])
    if args.selftest:
        try:
            sys.exit(0 if selftest(args) else 1)
        except CheckError as error:
            raise SystemExit(f"targets selftest: FAIL, {error.kind}: {error}")
    failures = check(args)
    print((args.out / "targets.txt").read_text(), end="")
    print(f"targets: {'FAIL' if failures else 'PASS'}, table in {label(args.out / 'targets.txt')}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
