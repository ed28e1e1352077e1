#!/usr/bin/env python3
"""Flat timing of opb_top with its four partitions in OpenSTA, one session for each mode and corner, beside the
partition timed alone for the hold of the same endpoints.

    python3 scripts/flat_timing.py
    python3 scripts/flat_timing.py --top-netlist T.v --part-netlist P.v --top-spef none --part-spef none
    python3 scripts/flat_timing.py --synthesized --modes shift --corners SS
    python3 scripts/flat_timing.py --selftest

A SPEF path may hold {corner}, for parasitics extracted at each corner. Without SPEF the clock tree in the netlists
is still propagated, with no wire delay; --synthesized times ideal clocks.
"""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from flow import read_settings, settings_files  # noqa: E402

MODES = ("func", "mbist", "shift", "capture")
DELAYS = {"SS": ("max", "min"), "FF": ("min",)}
INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CLOCK_PORT = "clk"
SESSION_TIMEOUT = 3600
TCL = ROOT / "scripts/flat_timing.tcl"
CASES = ROOT / "tests/cases/flat_timing"


class CheckError(Exception):
    def __init__(self, kind, text):
        super().__init__(text)
        self.kind = kind


@dataclass
class Session:
    label: str
    design: str
    netlists: list
    sdc: Path
    corner: str
    delays: tuple
    endpoints: str
    spef: Path = None
    part_spef: Path = None
    instances: tuple = ()
    clocks: str = ""
    propagated: bool = True
    extra: Path = None
    figures: dict = field(default_factory=dict)


def label(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def kit_settings():
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    return read_settings(settings_files("top"))


def liberty_files(settings, corner):
    """Every Vt flavour of the flow at one corner, and the macros' single view."""
    folder = Path(settings["PLATFORM_DIR"]) / "lib/NLDM"
    files = []
    for vt in settings["VT_LIST"].split():
        for group in LIBERTY_GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                raise CheckError("missing", f"no {group} {vt} Liberty at {corner} in {folder}")
            files.append(found[0])
    for macro in settings["MACROS"].split():
        files.append(folder / f"{macro}.lib")
    return files


def run_session(session, libraries, folder, threads=1):
    base = folder / session.label
    environment = dict(os.environ, FLAT_LIBERTY=" ".join(str(path) for path in libraries),
                       FLAT_NETLISTS=" ".join(str(path) for path in session.netlists), FLAT_DESIGN=session.design,
                       FLAT_SDC=str(session.sdc), FLAT_SPEF=str(session.spef or ""),
                       FLAT_PART_SPEF=str(session.part_spef or ""), FLAT_INSTANCES=" ".join(session.instances),
                       FLAT_DELAYS=" ".join(session.delays), FLAT_ENDPOINTS=session.endpoints,
                       FLAT_CLOCKS=session.clocks, FLAT_CLOCK_PORT=CLOCK_PORT,
                       FLAT_PROPAGATED="1" if session.propagated else "0", FLAT_EXTRA=str(session.extra or ""),
                       FLAT_OUT=str(base))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(TCL)]
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=SESSION_TIMEOUT)
        text = result.stdout.decode(errors="replace")
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        status = f"a time-out after {SESSION_TIMEOUT} s"
    log = base.with_suffix(".log")
    log.write_text(text)

    if status != 0:
        errors = [line for line in text.splitlines() if line.startswith("Error")] or text.strip().splitlines()[-1:]
        first = errors[0] if errors else "no output"
        kind = "link" if "not linked" in first else "sta"
        raise CheckError(kind, f"{session.label}: sta stopped with exit status {status} ({first}), log {label(log)}")

    # a constraint or parasitic that names nothing in the netlist leaves part of the design untimed
    unmatched = [line for line in text.splitlines() if re.match(r"Warning \d+: .*not found", line)]
    if unmatched:
        kind = "parasitics" if ".spef line" in unmatched[0] else "constraints"
        raise CheckError(kind, f"{session.label}: {len(unmatched)} names match nothing, first '{unmatched[0]}',"
                               f" log {label(log)}")

    figures = {"period": {}}
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["figure", "period"]:
            figures["period"][words[2]] = float(words[3])
        elif words[:1] == ["figure"]:
            figures[words[1]] = words[2:]
    if "end" not in figures:
        raise CheckError("parse", f"{session.label}: the session ended early, log {label(log)}")
    try:
        for delay in session.delays:
            worst, total, failing = figures[delay]
            figures[delay] = (float(worst), float(total), int(failing))
        if session.endpoints:
            figures["endpoints"] = read_slacks(base.with_suffix(".endpoints"), int(figures["endpoints"][0]))
        if session.spef:
            figures["parasitics"] = tuple(int(word) for word in figures["parasitics"])
        if session.clocks:
            figures["shared"] = int(figures["shared"][0])
            figures["clocks"] = [(pin, clock, float(late), port == "1", memory == "1") for pin, clock, early, late, port,
                                 memory in (line.split() for line in base.with_suffix(".clocks").read_text().splitlines())]
    except (KeyError, ValueError) as error:
        raise CheckError("parse", f"{session.label}: cannot read the figures ({error}), log {label(log)}")
    session.figures = figures
    return session


def read_slacks(path, count):
    lines = path.read_text().splitlines()
    if len(lines) != count:
        raise ValueError(f"{path.name} holds {len(lines)} endpoints, not {count}")
    slacks = {}
    for line in lines:
        name, value = line.rsplit(" ", 1)
        if value != "INF":
            slacks[name] = float(value)
    return slacks


def compare_hold(flat, alone):
    """Worst hold inside the partitions flat and alone over the endpoints timed in both, and the most that flat
    timing takes from one endpoint's hold."""
    inside = None
    by_itself = None
    taken = None
    matched = 0
    for name, slack in flat.items():
        instance, local = name.split("/", 1)
        if local not in alone:
            continue
        matched += 1
        inside = slack if inside is None else min(inside, slack)
        by_itself = alone[local] if by_itself is None else min(by_itself, alone[local])
        loss = alone[local] - slack
        if taken is None or loss > taken[0]:
            taken = (loss, name)
    return matched, inside, by_itself, taken


def at_corner(path, corner):
    return Path(str(path).replace("{corner}", corner)) if path else None


def sessions_for(args, mode, corner):
    propagated = not args.synthesized
    part_spef = at_corner(args.part_spef, corner)
    flat = Session(f"{mode}_{corner}_flat", "opb_top", [args.part_netlist, args.top_netlist],
                   ROOT / args.top_sdc.format(mode=mode), corner, DELAYS[corner], "u_part*/*",
                   at_corner(args.top_spef, corner), part_spef, INSTANCES if part_spef else (), propagated=propagated)
    alone = Session(f"{mode}_{corner}_part", "opb_part", [args.part_netlist], ROOT / args.part_sdc.format(mode=mode),
                    corner, ("min",), "*/*", part_spef, propagated=propagated)
    return flat, alone


def check(args, folder, rows, failures):
    """Runs every session and fills the rows of the table and the failures, as (kind, text)."""
    settings = kit_settings()
    pairs = [(mode, corner, *sessions_for(args, mode, corner)) for mode in args.modes for corner in args.corners]

    named = {path for pair in pairs for session in pair[2:] for path in
             [*session.netlists, session.sdc, session.spef, session.part_spef] if path}
    missing = sorted(label(path) for path in named if not Path(path).exists())
    if missing:
        raise CheckError("missing", f"missing {', '.join(missing)}")
    if bool(args.top_spef) != bool(args.part_spef):
        raise CheckError("missing", "flat timing needs the SPEF of both levels or of neither")
    libraries = {corner: liberty_files(settings, corner) for corner in args.corners}
    missing = sorted(str(path) for files in libraries.values() for path in files if not path.exists())
    if missing:
        raise CheckError("missing", f"missing {', '.join(missing)}")

    sessions = [session for pair in pairs for session in pair[2:]]
    sessions_folder = folder / "sessions"
    sessions_folder.mkdir(exist_ok=True)
    with ThreadPoolExecutor(args.jobs) as pool:
        results = [pool.submit(run_session, session, libraries[session.corner], sessions_folder, args.threads)
                   for session in sessions]
    for result in results:
        try:
            result.result()
        except CheckError as error:
            failures.append((error.kind, str(error)))
    if failures:
        return

    for mode, corner, flat, alone in pairs:
        for session in (flat, alone):
            none, partial, unloaded = session.figures.get("parasitics", (0, 0, 0))
            if none or partial:
                failures.append(("parasitics", f"{session.label}: {none} loaded drivers without parasitics and"
                                               f" {partial} only partly annotated, listed in"
                                               f" sessions/{session.label}.unannotated"))
        setup = flat.figures.get("max", (None, None, None))
        hold = flat.figures["min"]
        matched, inside, by_itself, taken = compare_hold(flat.figures["endpoints"], alone.figures["endpoints"])
        if not matched:
            failures.append(("compare", f"{mode} {corner}: no endpoint inside the partitions is timed at both levels"))
            continue
        row = {"mode": mode, "corner": corner, "setup_wns_ps": setup[0], "setup_tns_ps": setup[1],
               "setup_failing": setup[2], "hold_wns_ps": hold[0], "hold_tns_ps": hold[1], "hold_failing": hold[2],
               "inside_hold_wns_ps": inside, "alone_hold_wns_ps": by_itself, "hold_wns_taken_ps": by_itself - inside,
               "most_hold_taken_ps": taken[0], "most_hold_taken_at": taken[1], "endpoints_compared": matched}
        rows.append(row)

        # the partition alone is the sign-off's to judge, and stands here only for the comparison
        for name, value, kind in (("setup WNS", setup[0], "setup"), ("hold WNS", hold[0], "hold"),
                                  ("hold WNS inside the partitions", inside, "hold")):
            if value is not None and value < 0:
                failures.append((kind, f"{mode} {corner}: {name} {value:.2f} ps"))


def write_table(rows, failures, args, folder):
    columns = list(rows[0]) if rows else []
    with open(folder / "flat_timing.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)

    def cell(value):
        return "-" if value is None else f"{value:.1f}" if isinstance(value, float) else str(value)

    heads = ["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing",
             "inside", "alone", "taken", "most taken"]
    keys = ["mode", "corner", "setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps",
            "hold_failing", "inside_hold_wns_ps", "alone_hold_wns_ps", "hold_wns_taken_ps", "most_hold_taken_ps"]
    table = [heads] + [[cell(row[key]) for key in keys] for row in rows]
    widths = [max(len(line[index]) for line in table) for index in range(len(heads))]
    lines = ["  ".join(text.rjust(width) for text, width in zip(line, widths)) for line in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    if args.part_spef:
        parasitics = f"{label(args.top_spef)}, {label(args.part_spef)}"
    else:
        parasitics = "none, clocks ideal" if args.synthesized else "none, clock tree propagated without wires"
    text = [
        "Flat timing of opb_top with u_part0 to u_part3, slack in ps",
        "",
        f"netlists    {label(args.top_netlist)}, {label(args.part_netlist)}",
        f"parasitics  {parasitics}",
        f"constraints {args.top_sdc}, and {args.part_sdc} for the partition alone",
        "",
        *lines,
        "",
        "inside: hold WNS of the partitions' endpoints in the flat design; alone: the same endpoints in the partition",
        "timed alone; taken: what flat timing takes from that WNS; most taken: the most it takes from the hold slack",
        "of one endpoint.",
        "",
    ]
    text += [f"{row['mode']} {row['corner']}: most hold taken at {row['most_hold_taken_at']},"
             f" {row['endpoints_compared']} endpoints compared" for row in rows]
    text += ["", "PASS" if not failures else "FAIL"] + [f"  {kind}: {reason}" for kind, reason in failures]
    (folder / "flat_timing.txt").write_text("\n".join(text) + "\n")


def parse(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--part-netlist", type=Path)
    parser.add_argument("--top-spef", help="SPEF of the top, 'none' while developing")
    parser.add_argument("--part-spef", help="SPEF of the partition, 'none' while developing")
    parser.add_argument("--top-sdc", default="sdc/opb_top/{mode}.sdc")
    parser.add_argument("--part-sdc", default="sdc/opb_part/{mode}.sdc")
    parser.add_argument("--synthesized", action="store_true",
                        help="the synthesized netlists, without parasitics and with ideal clocks")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=sorted(DELAYS), default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/flat_timing"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args(argv)
    stage = "synth" if args.synthesized else "finish"
    args.top_netlist = args.top_netlist or Path(f"build/top/{stage}/opb_top.v")
    args.part_netlist = args.part_netlist or Path(f"build/part/{stage}/opb_part.v")
    if args.synthesized:
        args.top_spef = args.top_spef or "none"
        args.part_spef = args.part_spef or "none"
    else:
        args.top_spef = args.top_spef or "build/top/finish/opb_top.{corner}.spef"
        args.part_spef = args.part_spef or "build/part/finish/opb_part.spef"
    for name in ("top_spef", "part_spef"):
        value = getattr(args, name)
        setattr(args, name, None if value == "none" else Path(value))
    for name in ("top_netlist", "part_netlist", "top_spef", "part_spef", "out"):
        path = getattr(args, name)
        if path is not None and not path.is_absolute():
            setattr(args, name, ROOT / path)
    return args


def run(args, folder):
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    failures = []
    try:
        check(args, folder, rows, failures)
    except CheckError as error:
        failures.append((error.kind, str(error)))
    write_table(rows, failures, args, folder)
    return failures


def case_problems(name, expected, failed, baseline, reference="does the design"):
    """What is wrong with a self-test case, if anything: it must fail the expected figure, which the design without
    it passes."""
    if expected not in failed:
        return [f"{name} did not fail {expected}"]
    if expected in baseline:
        return [f"{name} fails {expected}, but so {reference} without it"]
    return []


def selftest_verdict(tool, problems):
    for problem in problems:
        print(f"{tool}: {problem}")
    print(f"{tool} selftest: {'FAIL' if problems else 'PASS'}")
    return not problems


def selftest(argv, folder):
    """The synthesized design in shift mode at SS, then each case, which must fail as its first line says and in a
    way that the design alone does not."""
    base = ["--synthesized", "--modes", "shift", "--corners", "SS"] + argv
    print("-- the synthesized design, shift mode, SS")
    baseline = run(parse(base), folder / "baseline")
    for kind, reason in baseline:
        print(f"   {kind}: {reason}")
    cases = sorted(CASES.glob("*"))
    if not cases:
        raise SystemExit(f"flat_timing: no cases in {label(CASES)}")
    problems = []
    for case in cases:
        text = case.read_text()
        expected = re.search(r"^(?:#|//) fails: (\w+)", text, re.M)
        arguments = re.search(r"^(?:#|//) arguments: (.*)$", text, re.M)
        if not expected or not arguments:
            raise SystemExit(f"flat_timing: {case.name} lacks a '# fails:' or '# arguments:' line")
        print(f"-- {label(case)}")
        failures = run(parse(base + shlex.split(arguments[1])), folder / case.stem)
        for kind, reason in failures:
            print(f"   {kind}: {reason}")
        problems += case_problems(case.name, expected[1], {kind for kind, reason in failures},
                                  {kind for kind, reason in baseline})
    return selftest_verdict("flat_timing", problems)


def main():
    args = parse(sys.argv[1:])
    if args.selftest:
        argv = [word for word in sys.argv[1:] if word != "--selftest"]
        sys.exit(0 if selftest(argv, args.out / "selftest") else 1)
    failures = run(args, args.out)
    print((args.out / "flat_timing.txt").read_text(), end="")
    print(f"flat_timing: {'FAIL' if failures else 'PASS'}, table in {label(args.out / 'flat_timing.txt')}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
