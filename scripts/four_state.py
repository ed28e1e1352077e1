#!/usr/bin/env python3
"""Four-state reset check of opb_top in Icarus: no control output is unknown after the resets.

    python3 scripts/four_state.py                                   the RTL
    python3 scripts/four_state.py --netlist                         the final netlists of both levels
    python3 scripts/four_state.py --netlist TOP.v PART.v            netlists, the RTL for any module they leave out
    python3 scripts/four_state.py --selftest                        a run without the core reset must fail
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state/opb_four_state_tb.sv"
BENCH_TOP = "opb_four_state_tb"
CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
CLOCK_TO_Q_NS = 0.02
COMPILE_TIMEOUT = 900
RUN_TIMEOUT = 3600
FINAL_NETLISTS = [Path("build/top/finish/opb_top.v"), Path("build/part/finish/opb_part.v")]


class SetupError(Exception):
    pass


def fail(message):
    print(f"four-state: FAIL, {message}")
    sys.exit(1)


def modules_in(path):
    text = Path(path).read_text(errors="replace")
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)


def rtl_sources():
    common = sorted((ROOT / "rtl/common").glob("*.sv"))
    package = ROOT / "rtl/common/opb_pkg.sv"
    files = [ROOT / "tb/fakeram_faults_pkg.sv", package]
    files += [path for path in common if path != package]
    for folder in ("rtl/models", "rtl/part", "rtl/top"):
        files += sorted((ROOT / folder).glob("*.sv"))
    return files


def kit_models(sources, build, clock_to_q_ns):
    """The kit's behavioural models of every cell that the sources name, as run-time copies under build."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SetupError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    model_of = {}
    for group in CELL_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            raise SetupError(f"no {group} cell models in {folder}")
        for name in modules_in(found[0]):
            model_of[name] = found[0]

    needed = set()
    for path in sources:
        needed |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", Path(path).read_text(errors="replace")))
    missing = sorted(cell for cell in needed if cell.rsplit("_", 1)[0] + "_R" not in model_of)
    if missing:
        raise SetupError(f"no kit model for {', '.join(missing[:8])}")

    # the kit has models of the RVT cells only, and the other flavours behave alike
    # flops and latches get a clock-to-output delay, because in a zero-delay netlist a flop behind a deeper
    # clock buffer chain would otherwise take its neighbour's new value
    models = []
    for flavour in sorted({cell.rsplit("_", 1)[1] for cell in needed}):
        for model in sorted({model_of[cell.rsplit("_", 1)[0] + "_R"] for cell in needed if cell.endswith(f"_{flavour}")}):
            copy = build / "cells" / model.name.replace("_RVT_", f"_{flavour}VT_")
            text = model.read_text()
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({clock_to_q_ns}) (\2,", text, flags=re.MULTILINE)
            copy.parent.mkdir(parents=True, exist_ok=True)
            if not copy.exists() or copy.read_text() != text:
                copy.write_text(text)
            models.append(copy)
    return models


def sources_for(netlists):
    """RTL files in compile order, without those whose module a netlist defines, then the netlists."""
    defined = set()
    for netlist in netlists:
        if not netlist.exists():
            raise SetupError(f"netlist {netlist} does not exist")
        names = modules_in(netlist)
        if not names:
            raise SetupError(f"netlist {netlist} defines no module")
        defined |= set(names)
    rtl = []
    replaced = []
    for path in rtl_sources():
        names = set(modules_in(path))
        if names & defined:
            replaced += sorted(names & defined)
        else:
            rtl.append(path)
    if netlists and "opb_top" not in defined:
        print("four-state: note, no netlist defines opb_top, so the top is simulated from its RTL")
    if netlists and "opb_part" not in defined:
        print("four-state: note, no netlist defines opb_part, so the partitions are simulated from their RTL")
    if replaced:
        print(f"four-state: from netlists: {', '.join(replaced)}")
    return rtl + list(netlists)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise SetupError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        log.write_bytes(expired.stdout or b"")
        raise SetupError(f"{command[0]} ran past {timeout} s, log {log}")
    text = result.stdout.decode(errors="replace")
    log.write_text(text)
    return result.returncode, text


def simulate(netlists, build, plusargs):
    build.mkdir(parents=True, exist_ok=True)
    sources = [BENCH] + sources_for(netlists)
    sources += kit_models(sources, build.parent, CLOCK_TO_Q_NS)
    image = build / "four_state.vvp"
    if image.exists():
        image.unlink()

    # the bench comes first, so its timescale covers the RTL, which has none of its own
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image)] + [str(path) for path in sources]
    returncode, text = run(command, build / "compile.log", COMPILE_TIMEOUT)
    errors = [line for line in text.splitlines() if re.search(r"\berror\b|syntax error", line, flags=re.IGNORECASE)]
    if returncode != 0 or errors or not image.exists():
        print("\n".join((errors or text.splitlines())[:20]))
        raise SetupError(f"the bench did not compile, log {build / 'compile.log'}")

    returncode, text = run(["vvp", "-n", str(image)] + plusargs, build / "run.log", RUN_TIMEOUT)
    lines = [line for line in text.splitlines() if line.startswith("four-state:")]
    print("\n".join(lines))
    passed = returncode == 0 and "four-state: PASS" in lines and not any("FAIL" in line for line in lines)
    unknown = [line for line in lines if " unknown in " in line]
    return passed, unknown


def check(args, build, netlists):
    target = "netlist" if netlists else "rtl"
    if args.selftest:
        passed, unknown = simulate(netlists, build / f"{target}_self_test", ["+skip_core_reset"])
        if passed or not unknown:
            print("four-state: self-test FAIL, the run without a core reset was not caught")
            sys.exit(1)
        print(f"four-state: self-test PASS, the run without a core reset failed with {len(unknown)} unknown outputs")
        return

    passed, _ = simulate(netlists, build / target, [])
    if not passed:
        fail(f"log {build / target / 'run.log'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", nargs="*", type=Path, help="netlists of opb_top and opb_part (none given: the "
                        "final netlists)")
    parser.add_argument("--selftest", action="store_true", help="run without the core reset and expect a failure")
    parser.add_argument("--build", type=Path, default=Path("build/checks/four_state"), help="scratch folder")
    args = parser.parse_args()

    build = args.build if args.build.is_absolute() else ROOT / args.build
    if args.netlist is None:
        netlists = []
    else:
        netlists = [path if path.is_absolute() else ROOT / path for path in args.netlist or FINAL_NETLISTS]
    try:
        check(args, build, netlists)
    except SetupError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
