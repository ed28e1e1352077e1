#!/usr/bin/env python3
"""Four-state reset check of opb_top in Icarus: no control output is unknown after the resets.

    python3 scripts/four_state.py                                   the RTL
    python3 scripts/four_state.py --netlist                         the final netlists of both levels
    python3 scripts/four_state.py --netlist TOP.v PART.v            netlists, the RTL for any module they leave out
    python3 scripts/four_state.py --selftest                        a run without the core reset must fail
"""

import argparse
import sys
from pathlib import Path

from netlist_sim import CLOCK_TO_Q_NS, SetupError, icarus, kit_models, modules_in, run

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/four_state/opb_four_state_tb.sv"
BENCH_TOP = "opb_four_state_tb"
COMPILE_TIMEOUT = 900
RUN_TIMEOUT = 3600
FINAL_NETLISTS = [Path("build/top/finish/opb_top.v"), Path("build/part/finish/opb_part.v")]


def fail(message):
    print(f"four-state: FAIL, {message}")
    sys.exit(1)


def rtl_sources():
    common = sorted((ROOT / "rtl/common").glob("*.sv"))
    package = ROOT / "rtl/common/opb_pkg.sv"
    files = [ROOT / "tb/fakeram_faults_pkg.sv", package]
    files += [path for path in common if path != package]
    for folder in ("rtl/models", "rtl/part", "rtl/top"):
        files += sorted((ROOT / folder).glob("*.sv"))
    return files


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


def simulate(netlists, build, plusargs):
    build.mkdir(parents=True, exist_ok=True)
    sources = [BENCH] + sources_for(netlists)
    sources += kit_models(sources, build.parent, CLOCK_TO_Q_NS)

    # the bench comes first, so its timescale covers the RTL, which has none of its own
    image = icarus(sources, BENCH_TOP, build / "four_state.vvp", COMPILE_TIMEOUT)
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
