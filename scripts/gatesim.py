#!/usr/bin/env python3
"""Memory BIST at speed on the gate-level netlists: the testbench's BIST runs in Verilator at the core period of the
mbist SDC, with opb_top's netlist and opb_part's netlist in all four partitions. Cells are modelled from the kit's
Liberty without delay, so the runs check function and not timing.

    python3 scripts/gatesim.py                                       final netlists of both levels
    python3 scripts/gatesim.py --top-netlist TOP.v --part-netlist PART.v
    python3 scripts/gatesim.py --level part --part-netlist PART.v   the partition's netlist in the top's RTL
    python3 scripts/gatesim.py --selftest                            a netlist fault that the runs must catch
"""

import argparse
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from netlist_sim import (SetupError, case_values, cell_models, module_bodies, module_tree, rtl_library, run, shown,
                         verilate)

BENCH_TOP = "opb_tb"
BENCH_PACKAGE = ROOT / "tb/opb_bench_pkg.sv"
BENCH = ROOT / "tb/opb_tb.sv"
FAULT_PACKAGE = ROOT / "tb/fakeram_faults_pkg.sv"
DESIGN_PACKAGE = ROOT / "rtl/common/opb_pkg.sv"
RUN_LIST = ROOT / "tb/runs.txt"
RUN_PREFIX = "mbist"
CASES = ROOT / "tests/cases/gatesim"
THREADS = 2
COMPILE_TIMEOUT = 3600
RUN_TIMEOUT = 1800

LEVELS = {
    "top": {"netlists": ("top_netlist", "part_netlist"), "defines": ("opb_top", "opb_part"),
            "sdc": "sdc/opb_top/mbist.sdc", "clock": "clk_core"},
    "part": {"netlists": ("part_netlist",), "defines": ("opb_part",),
             "sdc": "sdc/opb_part/mbist.sdc", "clock": "clk"},
}
FINAL = {"top_netlist": "build/top/finish/opb_top.v", "part_netlist": "build/part/finish/opb_part.v"}

def note(message):
    print(f"gatesim: {message}", flush=True)


def period_ns(sdc, clock):
    """The clock's period in the SDC or the files that it sources, in ns (ASAP7 constraints are in ps)."""
    if not sdc.exists():
        raise SetupError(f"constraint file {sdc} does not exist")
    text = sdc.read_text()
    for match in re.finditer(r"create_clock\s+(.*)", text):
        line = match[1]
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        if name and name[1] == clock and period:
            return float(period[1]) / 1000.0
    for match in re.finditer(r"^\s*source\s+.*?([\w.]+\.(?:tcl|sdc))\]?\s*$", text, flags=re.MULTILINE):
        sourced = sdc.parent / match[1]
        if sourced.exists():
            try:
                return period_ns(sourced, clock)
            except SetupError:
                pass
    raise SetupError(f"no create_clock for {clock} in {sdc} or the files that it sources")


def bench_runs(names=None):
    """Plusargs of the named runs (the value of +test=) from the bench's run list, by default the BIST runs."""
    if not RUN_LIST.exists():
        raise SetupError(f"run list {RUN_LIST} does not exist")
    known = {}
    for number, line in enumerate(RUN_LIST.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        match = re.search(r"\+test=(\w+)", line)
        if not match:
            raise SetupError(f"{RUN_LIST}:{number}: no +test= in '{line}'")
        known[match[1]] = line.split()
    if names is None:
        names = [name for name in known if name.startswith(RUN_PREFIX)]
        if not names:
            raise SetupError(f"{RUN_LIST} has no run whose name begins with {RUN_PREFIX}")
    missing = [name for name in names if name not in known]
    if missing:
        raise SetupError(f"{RUN_LIST} has no run {', '.join(missing)}; it lists {', '.join(known)}")
    return {name: known[name] for name in names}


def sources_for(netlists, defines):
    """Packages, the RTL of every module under the bench that no netlist defines, the netlists, then the bench."""
    for path in netlists + [BENCH, BENCH_PACKAGE, FAULT_PACKAGE, DESIGN_PACKAGE]:
        if not path.exists():
            raise SetupError(f"{path} does not exist")
    bodies = module_bodies(netlists)
    for name in defines:
        if name not in bodies:
            raise SetupError(f"none of {', '.join(str(path) for path in netlists)} defines {name}")
    rtl, cells = module_tree("opb_top", bodies, rtl_library())
    packages = [FAULT_PACKAGE]
    if any(path.parent.name != "models" for path in rtl):
        packages.append(DESIGN_PACKAGE)
    kit_cells = {cell for cell in cells if re.fullmatch(r"\w+_ASAP7_75t_(?:R|L|SL)", cell)}
    return packages + sorted(set(rtl)) + list(netlists) + [BENCH_PACKAGE, BENCH], kit_cells


def compile_bench(netlists, defines, build):
    sources, cells = sources_for(netlists, defines)
    sources += cell_models(cells, build.parent)
    started = time.monotonic()
    binary = verilate(sources, BENCH_TOP, build, THREADS, COMPILE_TIMEOUT)
    return binary, time.monotonic() - started


def judge(text, period):
    """Empty if the run passed, else why not."""
    lines = text.splitlines()
    problems = [line for line in lines if line.startswith("BENCH FAIL")]
    problems += [line for line in lines if line.startswith("%Error") or "Assertion failed" in line or "$fatal" in line]
    bench = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not bench or bench[-1].strip() != "BENCH PASS":
        problems.append(f"the last line is '{bench[-1].strip() if bench else ''}', not BENCH PASS")
    # the period of the run's header line: a run may print other periods, such as mbist_faults' slow-core read
    periods = [float(match[1]) for match in re.finditer(r"^run \S+: .*core period ([\d.]+) ns", text, re.M)]
    if not periods:
        problems.append("the bench did not print its core period")
    elif any(abs(value - period) > 0.0005 for value in periods):
        problems.append(f"the bench ran at a core period of {periods[0]} ns, not {period:.3f} ns")
    return problems


def simulate(binary, name, plusargs, period, seed, build):
    arguments = plusargs + [f"+verilator+seed+{seed}", "+verilator+rand+reset+2", f"+period_ns={period:.3f}"]
    log = build / f"{name}.log"
    (build / f"{name}.cmd").write_text(" ".join([str(binary)] + arguments) + "\n")
    started = time.monotonic()
    returncode, text = run([str(binary)] + arguments, log, RUN_TIMEOUT)
    elapsed = time.monotonic() - started
    problems = judge(text, period)
    if returncode != 0:
        problems.append(f"the simulation ended with exit code {returncode}")
    cycles = re.findall(r"^FIGURE cycles (\d+)", text, flags=re.MULTILINE)
    return problems, (cycles[-1] if cycles else "?"), elapsed, log


def check_level(level, paths, runs, seed, build):
    setting = LEVELS[level]
    netlists = [paths[key] for key in setting["netlists"]]
    period = period_ns(ROOT / setting["sdc"], setting["clock"])
    note(f"{' and '.join(shown(path) for path in netlists)}, core period {period:.3f} ns from {setting['sdc']}")
    binary, seconds = compile_bench(netlists, setting["defines"], build)
    note(f"compiled in {seconds:.0f} s")

    # each run takes one thread
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = {name: pool.submit(simulate, binary, name, plusargs, period, seed, build)
                   for name, plusargs in runs.items()}
    passed = True
    for name, result in results.items():
        problems, cycles, elapsed, log = result.result()
        if problems:
            passed = False
            for problem in problems[:12]:
                note(f"{name}:   {problem}")
            note(f"{name}: FAIL after {elapsed:.0f} s, log {log}")
        else:
            note(f"{name}: BENCH PASS, {cycles} core cycles in {elapsed:.0f} s")
    return passed


def read_case(path):
    keys = ("instance", "pin", "bit", "run", "expect")
    case = case_values(path, keys)
    missing = [key for key in keys if key not in case]
    if missing:
        raise SetupError(f"{path} gives no {', '.join(missing)}")
    if not case["bit"].isdigit():
        raise SetupError(f"{path}: bit {case['bit']} is not a number")
    return case


def split_bits(expression, width):
    """The bits of a port connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        bits = [bit.strip() for bit in expression[1:-1].split(",")]
    elif expression.startswith("\\") and " " not in expression:
        bits = [f"{expression} [{index}]" for index in reversed(range(width))]
    elif re.fullmatch(r"[\w$]+", expression):
        bits = [f"{expression}[{index}]" for index in reversed(range(width))]
    else:
        bits = [expression]
    if len(bits) != width:
        raise SetupError(f"connection '{expression[:60]}' has {len(bits)} bits, the pin {width}")
    return bits


def invert_bit(text, instance, pin, bit):
    """A copy of the netlist text in which one bit of one instance's output pin reaches its loads inverted."""
    pattern = r"^(\s*)(\w+)\s+(\\\S+\s|[\w$]+)\s*\("
    target = None
    for match in re.finditer(pattern, text, flags=re.MULTILINE):
        if match[3].strip().lstrip("\\") == instance:
            target = match
            break
    if not target:
        raise SetupError(f"the netlist has no instance {instance}")
    cell = target[2]
    model = rtl_library().get(cell)
    if not model:
        raise SetupError(f"{instance} is a {cell}, which has no model in rtl/models")
    declaration = re.search(rf"output\s+(?:reg\s+)?\[(\d+):(\d+)\]\s*{pin}\b", model.read_text())
    if not declaration:
        raise SetupError(f"{cell} has no output bus {pin}")
    width = abs(int(declaration[1]) - int(declaration[2])) + 1
    end = text.index(");", target.end())
    connection = re.search(rf"\.{pin}\s*\(", text[target.end():end])
    if not connection:
        raise SetupError(f"{instance} has no connection to {pin}")
    start = target.end() + connection.end()
    depth = 1
    position = start
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    bits = split_bits(text[start:position - 1], width)
    index = width - 1 - bit
    original = bits[index]
    if re.fullmatch(r"\d+'[bh][\dxz]+", original):
        raise SetupError(f"bit {bit} of {instance} {pin} is the constant {original}")
    bits[index] = "gatesim_selftest_raw"
    inverter = (f"{target[1]}wire gatesim_selftest_raw;\n"
                f"{target[1]}INVx1_ASAP7_75t_R gatesim_selftest_inverter (.A(gatesim_selftest_raw), .Y({original} ));\n")
    return (text[:target.start()] + inverter + text[target.start():start] + "{ " + " , ".join(bits) + " }"
            + text[position - 1:])


def self_test(level, paths, seed, build):
    """Each case under tests/cases/gatesim must make its run fail with the bench error that it names."""
    cases = sorted(CASES.glob("*.txt"))
    if not cases:
        raise SetupError(f"no self-test case in {CASES}")
    setting = LEVELS[level]
    period = period_ns(ROOT / setting["sdc"], setting["clock"])
    passed = True
    for path in cases:
        case = read_case(path)
        folder = build / path.stem
        folder.mkdir(parents=True, exist_ok=True)
        note(f"self-test case {path.stem}: bit {case['bit']} of {case['instance']} {case['pin']} inverted in every "
             f"partition, run {case['run']}")
        source = paths["part_netlist"]
        if not source.exists():
            raise SetupError(f"netlist {source} does not exist")
        copy = folder / source.name
        copy.write_text(invert_bit(source.read_text(errors="replace"), case["instance"], case["pin"], int(case["bit"])))
        changed = dict(paths, part_netlist=copy)

        netlists = [changed[key] for key in setting["netlists"]]
        binary, seconds = compile_bench(netlists, setting["defines"], folder)
        note(f"  compiled in {seconds:.0f} s")
        runs = bench_runs([case["run"]])
        problems, _, elapsed, log = simulate(binary, case["run"], runs[case["run"]], period, seed, folder)
        for problem in problems[:6]:
            note(f"    {problem}")
        if problems and any(re.search(case["expect"], problem) for problem in problems):
            note(f"  failed as it must, after {elapsed:.0f} s")
        else:
            note(f"  expected a failure matching '{case['expect']}', got {'other failures' if problems else 'a pass'}, "
                 f"log {log}")
            passed = False

    # a run whose header names another core period than the constraints' fails
    text = f"run mbist: LANE_WINDOW 8, 2 permute stages, core period {period + 0.1:.3f} ns\nBENCH PASS\n"
    if any("core period" in problem for problem in judge(text, period)):
        note("self-test case wrong_period: failed as it must")
    else:
        note("  a run at another core period was not reported")
        passed = False

    # a missing netlist stops the check before anything is compiled
    missing = build / "missing" / "opb_part.v"
    try:
        sources_for([missing], ("opb_part",))
        note("  a missing netlist was not reported")
        passed = False
    except SetupError as error:
        note(f"self-test case missing_netlist: failed as it must ({error})")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", choices=sorted(LEVELS), default="top",
                        help="top: both netlists (default); part: the partition's netlist in the top's RTL")
    parser.add_argument("--top-netlist", type=Path, default=Path(FINAL["top_netlist"]))
    parser.add_argument("--part-netlist", type=Path, default=Path(FINAL["part_netlist"]))
    parser.add_argument("--runs", nargs="+", help=f"bench runs by their +test= name (default: those named {RUN_PREFIX}*)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random initial values")
    parser.add_argument("--selftest", action="store_true", help="a netlist with a fault that the runs must catch")
    parser.add_argument("--build", type=Path, default=Path("build/checks/gatesim"), help="scratch folder")
    args = parser.parse_args()

    build = args.build if args.build.is_absolute() else ROOT / args.build
    paths = {key: path if path.is_absolute() else ROOT / path
             for key, path in (("top_netlist", args.top_netlist), ("part_netlist", args.part_netlist))}
    note("Verilator, cells from the kit's Liberty without delay, macros from rtl/models, so no timing is checked")
    try:
        if args.selftest:
            passed = self_test(args.level, paths, args.seed, build / "self_test")
        else:
            passed = check_level(args.level, paths, bench_runs(args.runs), args.seed, build / args.level)
    except SetupError as error:
        note(f"cannot run: {error}")
        passed = False
    if args.selftest:
        note(f"self-test {'PASS' if passed else 'FAIL'}")
    else:
        note("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
