#!/usr/bin/env python3
"""Static IR drop of the partition and the top, in the workload and scan shift cases, each at its measured power.

    python3 scripts/ir_levels.py                      the final databases, netlists and parasitics
    python3 scripts/ir_levels.py --part-odb build/part/place/opb_part.odb --part-netlist build/part/synth/opb_part.v \\
        --part-spef none --top-odb build/top/place/opb_top.odb --top-netlist build/top/synth/opb_top.v --top-spef none
    python3 scripts/ir_levels.py --selftest           shares of 0.01% from tests/cases/ir must fail

Activity comes from Verilator runs of the final netlists with zero-delay cells: the bench's workload run, and a scan
shift with random fill. The cells' power is report_power's at the typical corner, and each macro draws the
specification's figure, active or idle by its chip enable in the window. The partition is fed at its M6 supply pins,
the top at the feed points under its bumps, where each block draws its power along its supply pins.
"""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from flow import digest, read_settings, settings_files  # noqa: E402
from netlist_sim import SetupError as CheckError, kit_liberty, run  # noqa: E402

CASES = ("workload", "shift")
LEVELS = ("opb_part", "opb_top")
CORNER = "TT"
VT_FLAVOURS = ("RVT", "LVT", "SLVT")

# the specification's macro power for IR analysis, in mW: active, idle
MACRO_MW = {"fakeram7_64x256": (6.0, 0.2), "fakeram7_128x64": (3.0, 0.2)}
PART_MACROS = ("fakeram7_64x256",)
TOP_MACROS = ("fakeram7_128x64",)

SDC = {
    ("opb_part", "workload"): "sdc/opb_part/func.sdc",
    ("opb_part", "shift"): "sdc/opb_part/shift.sdc",
    ("opb_top", "workload"): "sdc/opb_top/func.sdc",
    ("opb_top", "shift"): "sdc/opb_top/shift.sdc",
}
BENCH_FILES = ("tb/fakeram_faults_pkg.sv", "rtl/common/opb_pkg.sv", "tb/opb_bench_pkg.sv", "tb/opb_tb.sv")
MACRO_MODELS = ("rtl/models/fakeram7_64x256.sv", "rtl/models/fakeram7_128x64.sv")
BENCH_TOP = "opb_ir_activity"

# a partition's feed has settled once it has streamed three tiles of 128 words
SETTLE_WORDS = 384
PART_CHAINS = 8
TOP_CHAINS = 4
SEED = 7
CASE_FILE = ROOT / "tests/cases/ir/tight_share.toml"

BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 1800
SESSION_TIMEOUT = 5400
MIN_ANNOTATED_PCT = 95.0


def path_option(text):
    return None if text == "none" else (Path(text) if Path(text).is_absolute() else ROOT / text)


def label(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def need(path, what):
    if path is None or not Path(path).exists():
        raise CheckError(f"{what} {label(path) if path else '(none)'} does not exist")
    return Path(path)


def fingerprint(files, values=()):
    inputs = {label(path): digest(path) for path in files}
    inputs.update({f"value {index}": str(value) for index, value in enumerate(values)})
    return inputs


def up_to_date(stamp, inputs, outputs):
    if not stamp.exists() or not all(Path(path).exists() for path in outputs):
        return False
    return json.loads(stamp.read_text()) == inputs


# kit views and cell models

def kit_views(platform, build):
    """The kit's typical Liberty of every flavour, unzipped under build, and the macros' views."""
    files = kit_liberty(platform, CORNER, VT_FLAVOURS, build / "lib")
    folder = platform / "lib/NLDM"
    macros = {name: without_power(need(folder / f"{name}.lib", "macro view"), build) for name in MACRO_MW}
    return files, macros


def without_power(liberty, build):
    """A copy of a macro's view without its power tables and leakage. The macros draw the specification's figures
    in place of the views', which are not those of a real memory."""
    text = liberty.read_text()
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kept.append(text[position:match.start()])
        position = index
        removed += 1
    kept.append(text[position:])
    result, leakages = re.subn(r"\bcell_leakage_power\s*:\s*[^;]+;", "cell_leakage_power : 0;", "".join(kept))
    if not removed or not leakages:
        raise CheckError(f"{label(liberty)} has no internal power or leakage to take out")
    copy = build / "lib" / liberty.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    if not copy.exists() or copy.read_text() != result:
        copy.write_text(result)
    return copy


def clock_gate_model(name):
    return "\n".join([
        f"module {name} (CLK, ENA, SE, GCLK);",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  output GCLK;",
        "  /*verilator tracing_off*/",
        "  reg enable;",
        "  always_latch",
        "    if (!CLK)",
        "      enable = ENA | SE;",
        "  assign GCLK = CLK & enable;",
        "  /*verilator tracing_on*/",
        "endmodule",
        ""])


def ports_only(text):
    """The models with tracing turned off after each module's port declarations. The power analysis reads the
    activity of cell pins alone, and the models' own wires and memories would multiply the trace and its compile
    time."""
    declaration = re.compile(r"\s*(?:input|output|inout|wire|reg)\b\s*(?:\[[^]]*\])?\s*(\w+)\s*;\s*")
    result = []
    for piece in re.split(r"(?<=\bendmodule)", text):
        match = re.search(r"\bmodule\b[^;]*;", piece)
        if not match:
            result.append(piece)
            continue
        header = match.group(0)
        body = piece[match.end():].split("\n")
        body, end = body[:-1], body[-1]
        if re.search(r"\b(input|output|inout)\b", header):
            first = 0
        else:
            ports = set(re.findall(r"(\w+)\s*(?=[,)])", header.split("(", 1)[1])) if "(" in header else set()
            first = 0
            while first < len(body) and (not body[first].strip() or
                                         ((found := declaration.fullmatch(body[first])) and found[1] in ports)):
                first += 1
        body = body[:first] + ["/*verilator tracing_off*/"] + body[first:]
        end = end.replace("endmodule", "/*verilator tracing_on*/\nendmodule")
        result.append(piece[:match.end()] + "\n".join(body + [end]))
    return "".join(result)


def cell_models(libraries, build):
    """Zero-delay models of every cell from its Liberty function, and run-time copies of the macros' models. Yosys
    leaves out the integrated clock gates, whose latch and gate are written here."""
    folder = build / "models"
    models = folder / "cells.v"
    gates = folder / "clock_gates.v"
    macros = [folder / Path(path).name for path in MACRO_MODELS]
    stamp = folder / "inputs.json"
    inputs = fingerprint(libraries + [ROOT / path for path in MACRO_MODELS], ["models 2"])
    if up_to_date(stamp, inputs, [models, gates] + macros):
        return [models, gates] + macros
    folder.mkdir(parents=True, exist_ok=True)
    raw = folder / "cells.raw.v"
    script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {' '.join(map(str, libraries))}; " \
             f"proc; opt_clean; write_verilog -noattr {raw}"
    returncode, text = run(["yosys", "-q", "-p", script], folder / "yosys.log", RUN_TIMEOUT,
                           dict(os.environ, TMPDIR="/tmp"))
    if returncode != 0 or not raw.exists():
        raise CheckError(f"yosys could not model the cells, log {label(folder / 'yosys.log')}")
    text = raw.read_text()
    modelled = set(re.findall(r"^module (\w+)", text, flags=re.M))
    listed = set()
    clock_gates = []
    for library in libraries:
        library_text = library.read_text(errors="replace")
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n  \}", library_text, flags=re.M | re.S):
            listed.add(match[1])
            if match[1] not in modelled and "latch_posedge_precontrol" in match[2]:
                clock_gates.append(match[1])
    missing = sorted(listed - modelled - set(clock_gates))
    if missing:
        raise CheckError(f"no model for {len(missing)} cells, such as {', '.join(missing[:5])}")
    models.write_text(ports_only(text))
    gates.write_text("\n".join(clock_gate_model(name) for name in sorted(clock_gates)))
    for path, copy in zip(MACRO_MODELS, macros):
        copy.write_text(ports_only((ROOT / path).read_text()))
    stamp.write_text(json.dumps(inputs, indent=1) + "\n")
    return [models, gates] + macros


# simulations

def partitions_in(top_netlist, part_master):
    names = re.findall(rf"^\s*{part_master}\s+(\\?\S+)\s*\(", top_netlist.read_text(errors="replace"), flags=re.M)
    if not names:
        raise CheckError(f"{label(top_netlist)} instantiates no {part_master}")
    return [name.lstrip("\\") for name in names]


def count_cells(netlist, module, pattern):
    body = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", netlist.read_text(errors="replace"),
                     flags=re.M | re.S)
    if not body:
        raise CheckError(f"{label(netlist)} does not define {module}")
    return len(re.findall(rf"^\s*{pattern}\s", body[1], flags=re.M))


def activity_bench(partitions, window, fill_rounds, shift_rounds):
    """The bench around the netlists for both cases. The workload case runs the bench's workload run; the shift case
    runs its shift_fill run, which enters test mode by the interface's rules and shifts random bits into every chain
    at each scan clock edge, with scan enable high and test_mbist low. The window opens once the chains have filled."""
    fed = " && ".join(f"fed[{k}] >= {SETTLE_WORDS}" for k in range(partitions))
    words = ", ".join(f"fed[{k}]" for k in range(partitions))
    lines = [
        "`timescale 1ns/1ps", "",
        f"module {BENCH_TOP};", "",
        "  opb_tb u_bench ();", "",
        "  string ir_case;",
        "  string vcd;",
        f"  int fed [{partitions}];", "",
        "  // feed words taken at the east pins",
        "  always @(posedge u_bench.clk_core) begin"]
    for k in range(partitions):
        lines += [f"    if (u_bench.feed_valid[{k}] && u_bench.feed_ready[{k}])", f"      fed[{k}]++;"]
    lines += [
        "  end", "",
        "  initial begin",
        "    if (!$value$plusargs(\"ir_case=%s\", ir_case) || !$value$plusargs(\"ir_vcd=%s\", vcd))",
        "      $fatal(1, \"+ir_case and +ir_vcd are needed\");",
        "    if (ir_case == \"workload\") begin",
        f"      wait ({fed});",
        "      $display(\"activity: window opens at %0t\", $realtime);",
        "      $dumpfile(vcd);",
        "      $dumpvars(0, u_bench.dut);",
        f"      repeat ({window}) @(posedge u_bench.clk_core);",
        f"      $display(\"activity: window closes at %0t, feed words{' %0d' * partitions}\", $realtime, {words});",
        "    end else if (ir_case == \"shift\") begin",
        "      wait (u_bench.test_mode === 1'b1 && u_bench.scan_en === 1'b1);",
        "      // four scan clock edges make one shift cycle of each phase",
        f"      repeat ({4 * fill_rounds}) @(posedge u_bench.clk_scan);",
        "      $display(\"activity: window opens at %0t\", $realtime);",
        "      $dumpfile(vcd);",
        "      $dumpvars(0, u_bench.dut);",
        f"      repeat ({4 * shift_rounds}) @(posedge u_bench.clk_scan);",
        "      $display(\"activity: window closes at %0t\", $realtime);",
        "    end else begin",
        "      $fatal(1, \"unknown case %s\", ir_case);",
        "    end",
        "    $finish;",
        "  end", "",
        "endmodule", ""]
    return "\n".join(lines)


def renamed_nets(netlist, build):
    """A copy of a netlist for simulation, in which each net that has the name of an instance in its module (the
    flow names some buffers after the net they drive) takes a suffix, because Verilator refuses the pair. Instance and
    pin names, which the activity is read by, stay as they are."""
    text = netlist.read_text()
    pieces = []
    renamed = 0
    for piece in re.split(r"(?<=\bendmodule)", text):
        instances = set(re.findall(r"^\s*\w+\s+(\w+)\s*\(", piece, flags=re.M))
        nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^]]*\]\s*)?(\w+)\s*;", piece, flags=re.M))
        for name in sorted(instances & nets):
            piece = re.sub(rf"^(\s*\w+\s+){name}(\s*\()", rf"\1@{name}@\2", piece, flags=re.M)
            piece = re.sub(rf"\b{name}\b(?!@)", f"{name}_net", piece)
            piece = piece.replace(f"@{name}_net@", name).replace(f"@{name}@", name)
            renamed += 1
        pieces.append(piece)
    copy = build / "netlists" / netlist.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    result = "".join(pieces)
    if not copy.exists() or copy.read_text() != result:
        copy.write_text(result)
    return copy, renamed


def build_bench(bench_text, sources, untraced, build, threads):
    """Build the bench with Verilator unless its sources are unchanged. The trace holds the netlists' nets, and the
    cell and macro models at their ports, which the inlined cells keep in the trace as aliases of those nets, since
    read_vcd takes the activity of cell pins. The files in untraced stay out of it."""
    folder = build / "bench"
    folder.mkdir(parents=True, exist_ok=True)
    bench = folder / f"{BENCH_TOP}.sv"
    if not bench.exists() or bench.read_text() != bench_text:
        bench.write_text(bench_text)
    files = sources + [bench]
    control = folder / "trace.vlt"
    control.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in untraced))
    image = folder / "obj" / "sim"
    # The C++ of a netlist this size takes most of an hour to compile at the default -Os and a few minutes
    # unoptimized, while the runs themselves are short.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", BENCH_TOP, "--build-jobs", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(folder / "obj"), "-o", "sim", str(control)] + [str(path) for path in files]
    stamp = folder / "build.json"
    inputs = fingerprint(files + [control], command)
    if not up_to_date(stamp, inputs, [image]):
        print("ir-levels: building the bench on the netlists", flush=True)
        stamp.unlink(missing_ok=True)
        returncode, text = run(command, folder / "build.log", BUILD_TIMEOUT)
        if returncode != 0 or not image.exists():
            errors = [line for line in text.splitlines() if line.startswith("%Error")]
            print("\n".join(errors[:10]))
            raise CheckError(f"the bench did not build, log {label(folder / 'build.log')}")
        stamp.write_text(json.dumps(inputs, indent=1) + "\n")
    return image


def simulate(case, image, plusargs, build):
    """One case's run and the VCD of its window."""
    folder = build / case
    folder.mkdir(parents=True, exist_ok=True)
    vcd = folder / f"{case}.vcd"
    arguments = plusargs + [f"+ir_case={case}", f"+ir_vcd={vcd}"]
    stamp = folder / "run.json"
    inputs = fingerprint([image], arguments)
    if up_to_date(stamp, inputs, [vcd]):
        return vcd
    print(f"ir-levels: simulating the {case} case", flush=True)
    stamp.unlink(missing_ok=True)
    vcd.unlink(missing_ok=True)
    returncode, text = run([str(image)] + arguments, folder / "run.log", RUN_TIMEOUT)
    failures = [line for line in text.splitlines()
                if re.search(r"BENCH FAIL|%Error|%Fatal|Assertion failed|\$error", line)]
    closes = [line for line in text.splitlines() if line.startswith("activity: window closes")]
    if returncode != 0 or failures or not closes or not vcd.exists():
        print("\n".join(failures[:10]))
        raise CheckError(f"the {case} simulation did not reach the end of its window, log {label(folder / 'run.log')}")
    print("\n".join(line for line in text.splitlines() if line.startswith("activity:")))
    stamp.write_text(json.dumps(inputs, indent=1) + "\n")
    return vcd


def design_scope(vcd):
    """The VCD's scope of the design, as the path that read_vcd takes."""
    scopes = []
    with open(vcd, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
                if scopes[-2:] == ["u_bench", "dut"]:
                    return "/".join(scopes)
            elif words[:1] == ["$upscope"]:
                scopes.pop()
            elif words[:1] == ["$enddefinitions"]:
                break
    raise CheckError(f"{label(vcd)} has no scope u_bench/dut")


# openroad sessions

def session(name, script, environment, inputs, report, threads):
    folder = report.parent
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{name}.log"
    stamp = folder / "inputs.json"
    if up_to_date(stamp, inputs, [report, log]):
        return log
    print(f"ir-levels: running {name}")
    stamp.unlink(missing_ok=True)
    report.unlink(missing_ok=True)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), "-log", str(log),
               str(ROOT / script)]
    returncode, text = run(command, folder / f"{name}.out", SESSION_TIMEOUT,
                           dict(os.environ, **environment, QT_QPA_PLATFORM="offscreen"))
    text = log.read_text(errors="replace") if log.exists() else text
    errors = [line for line in text.splitlines() if re.match(r"\[ERROR |Error", line)]
    if returncode != 0 or errors or not report.exists():
        print("\n".join((errors or text.splitlines()[-15:])[:15]))
        raise CheckError(f"{name} failed, log {label(log)}")
    stamp.write_text(json.dumps(inputs, indent=1) + "\n")
    return log


# reports

NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def parse_power(path):
    """Total power in mW from report_power, in which the macros, whose views are read without power, draw none."""
    groups = {}
    for line in need(path, "power report").read_text().splitlines():
        name = line.split()[0] if line.split() else ""
        if name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            pattern = rf"{name}\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%"
            match = re.fullmatch(pattern, line.strip())
            if not match or name in groups:
                raise CheckError(f"{label(path)}: cannot read '{line.strip()}'")
            groups[name] = float(match[4]) * 1e3
    if "Total" not in groups or "Macro" not in groups:
        raise CheckError(f"{label(path)} has no total or macro line")
    if groups["Macro"] > 0.001:
        raise CheckError(f"{label(path)} gives the macros {groups['Macro']:.3f} mW of their own")
    return groups["Total"]


def parse_annotation(path):
    """Share of pins whose activity came from the simulation, in percent."""
    counts = {}
    for line in need(path, "annotation report").read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)\s+(\d+)", line)
        if not match:
            raise CheckError(f"{label(path)}: cannot read '{line}'")
        counts[match[1]] = int(match[2])
    if "vcd" not in counts:
        raise CheckError(f"{label(path)}: no pin took its activity from the simulation")
    return 100.0 * counts["vcd"] / sum(counts.values())


def parse_solver(log):
    """Worst drop in mV of each net from the solver's own reports in a session log."""
    drops = {}
    net = None
    for line in log.read_text(errors="replace").splitlines():
        match = re.fullmatch(r"Net\s+:\s+(\S+)", line.strip())
        if match:
            net = match[1]
            continue
        if line.startswith("Worstcase IR drop"):
            match = re.fullmatch(rf"Worstcase IR drop:\s+({NUMBER}) V", line.strip())
            if not match or net is None:
                raise CheckError(f"{label(log)}: cannot read '{line.strip()}'")
            drops[net] = float(match[1]) * 1e3
            net = None
    return drops


DROP_LINE = rf"(VDD|VSS) worst drop ({NUMBER}) mV at (\S*) \(({NUMBER}), ({NUMBER})\)"


def parse_part_report(path):
    result = {"partitions": {}, "drops": {}}
    for line in need(path, "session report").read_text().splitlines():
        if match := re.fullmatch(r"parasitics (.+)", line):
            result["parasitics"] = match[1]
        elif match := re.fullmatch(rf"partition (\S+) scope (\S+) macros (\d+) active (\d+) idle, added ({NUMBER}) mW",
                                   line):
            result["partitions"][match[1]] = {"active": int(match[3]), "idle": int(match[4]),
                                              "added_mw": float(match[5])}
        elif match := re.fullmatch(r"analyzed (\S+)", line):
            result["analyzed"] = match[1]
        elif match := re.fullmatch(DROP_LINE, line):
            result["drops"][match[1]] = (float(match[2]), match[3], match[4], match[5])
        else:
            raise CheckError(f"{label(path)}: cannot read '{line}'")
    for key in ("parasitics", "analyzed"):
        if key not in result:
            raise CheckError(f"{label(path)} has no {key} line")
    return result


def parse_top_report(path):
    result = {"macros": {}, "partitions": {}, "feeds": {}, "drops": {}}
    for line in need(path, "session report").read_text().splitlines():
        if match := re.fullmatch(r"parasitics (.+)", line):
            result["parasitics"] = match[1]
        elif match := re.fullmatch(rf"macro (\S+) (active|idle) ({NUMBER}) mW", line):
            result["macros"][match[1]] = (match[2], float(match[3]))
        elif match := re.fullmatch(rf"partition (\S+) ({NUMBER}) mW", line):
            result["partitions"][match[1]] = float(match[2])
        elif match := re.fullmatch(r"feed (VDD|VSS) (\d+) points", line):
            result["feeds"][match[1]] = int(match[2])
        elif match := re.fullmatch(DROP_LINE, line):
            result["drops"][match[1]] = (float(match[2]), match[3], match[4], match[5])
        else:
            raise CheckError(f"{label(path)}: cannot read '{line}'")
    if "parasitics" not in result:
        raise CheckError(f"{label(path)} has no parasitics line")
    return result


def worst_drops(report_drops, solver_drops, log):
    """Per net, the larger of the worst cell pin and the solver's worst node, with the pin's place."""
    drops = {}
    for net in ("VDD", "VSS"):
        if net not in report_drops or net not in solver_drops:
            raise CheckError(f"{label(log)}: no static drop of {net}")
        pin_mv, instance, x, y = report_drops[net]
        drops[net] = (max(pin_mv, solver_drops[net]), f"{instance} ({x}, {y})")
    return drops


# the check

def shares(case_file):
    values = {}
    for level in LEVELS:
        limits = tomllib.loads(need(ROOT / f"signoff/{level}.limits.toml", "limits file").read_text())
        if "ir_drop_pct" not in limits.get("limits", {}):
            raise CheckError(f"signoff/{level}.limits.toml has no ir_drop_pct")
        values[level] = float(limits["limits"]["ir_drop_pct"])
    if case_file:
        override = tomllib.loads(need(case_file, "case file").read_text()).get("share_pct", {})
        if set(override) != set(LEVELS):
            raise CheckError(f"{label(case_file)}: [share_pct] must name {' and '.join(LEVELS)}")
        values.update({level: float(value) for level, value in override.items()})
    return values


def check(args, build):
    top_settings = read_settings(settings_files("top"))
    platform = need(Path(top_settings["PLATFORM_DIR"]), "platform folder")
    supply = float(top_settings["IR_SUPPLY_V"])
    part_master = top_settings["FLOORPLAN_PART_MASTER"]
    share = shares(args.case)

    part_netlist = need(args.part_netlist, "partition netlist")
    top_netlist = need(args.top_netlist, "top netlist")
    part_odb = need(args.part_odb, "partition database")
    top_odb = need(args.top_odb, "top database")
    part_spef = need(args.part_spef, "partition SPEF") if args.part_spef else None
    top_spef = need(args.top_spef, "top SPEF") if args.top_spef else None
    part_lib = need(args.part_lib, "partition timing model")
    sources = need(args.sources, "bump feed points")
    libraries, macro_views = kit_views(platform, build)
    partitions = partitions_in(top_netlist, part_master)

    # activity of both cases on the netlists
    notes = []
    models = cell_models(libraries, build)
    netlists = [renamed_nets(netlist, build)[0] for netlist in (top_netlist, part_netlist)]
    design = netlists + models
    runs = (ROOT / "tb/runs.txt").read_text().splitlines()
    workload_args = next((line.split() for line in runs if "+test=workload" in line.split()), None)
    if workload_args is None:
        raise CheckError("tb/runs.txt has no +test=workload run")
    # the chains fill in as many shift cycles as the longest has flops
    fill_rounds = 16
    for netlist, module, chains in ((part_netlist, part_master, PART_CHAINS), (top_netlist, "opb_top", TOP_CHAINS)):
        flops = count_cells(netlist, module, r"SDF\w*_ASAP7_75t_\w+")
        if not flops:
            flops = count_cells(netlist, module, r"DFF\w*_ASAP7_75t_\w+")
            notes.append(f"{module} has no scan flops in {label(netlist)}, so the shift case shifts no chain there")
        fill_rounds = max(fill_rounds, math.ceil(flops / chains) + 16)
    bench = activity_bench(len(partitions), args.window_cycles, fill_rounds, args.shift_rounds)
    # The bench and its wrapper stay in the trace, because the design is inlined into them and an inlined module's
    # signals are traced only where its instance is. Only the packages are left out.
    packages = [ROOT / path for path in BENCH_FILES[:-1]]
    image = build_bench(bench, [ROOT / path for path in BENCH_FILES] + design, packages, build, args.threads)
    # the shift case runs the bench's shift_fill run, long enough for the chains to fill and the window to close
    shift_args = [word for word in workload_args if not word.startswith("+test=")]
    shift_args += ["+test=shift_fill", f"+shift_cycles={fill_rounds + args.shift_rounds + 8}"]
    plusargs = {"workload": workload_args, "shift": shift_args}
    vcd = {case: simulate(case, image, plusargs[case] + ["+verilator+rand+reset+2", f"+verilator+seed+{SEED}"], build)
           for case in args.cases}

    rows = []
    for case in args.cases:
        dut = design_scope(vcd[case])

        # partition: every copy's power, the grid under the one that draws most
        folder = build / case / "opb_part"
        report = folder / "opb_part.ir.rpt"
        liberty = libraries + [macro_views[name] for name in PART_MACROS]
        environment = {
            "FLOW_ROOT": str(ROOT), "PLATFORM_DIR": str(platform),
            "IR_LIBERTY": " ".join(map(str, liberty)), "IR_DATABASE": str(part_odb),
            "IR_SPEF": str(part_spef or ""), "IR_SDC": str(ROOT / SDC["opb_part", case]),
            "IR_ACTIVITY": str(vcd[case]),
            "IR_SCOPES": " ".join(f"{name} {dut}/{name}" for name in partitions),
            "IR_MACRO_MW": " ".join(f"{name} {MACRO_MW[name][0]} {MACRO_MW[name][1]}" for name in PART_MACROS),
            "IR_SUPPLY_V": str(supply), "IR_OUTPUT_DIR": str(folder), "IR_REPORT": str(report),
        }
        files = [ROOT / "flow/part/ir.tcl", ROOT / "flow/common/kit.tcl", ROOT / "flow/common/ir_drop.tcl", part_odb,
                 vcd[case]] + liberty
        files += [ROOT / SDC["opb_part", case]] + ([part_spef] if part_spef else [])
        log = session(f"{case}_opb_part", "flow/part/ir.tcl", environment,
                      fingerprint(files, sorted(environment.items())), report, args.threads)
        part = parse_part_report(report)
        if set(part["partitions"]) != set(partitions):
            raise CheckError(f"{label(report)} covers {sorted(part['partitions'])}, not {partitions}")
        part_mw = {}
        for name in partitions:
            coverage = parse_annotation(folder / f"{name}.annotation.rpt")
            if coverage < args.min_annotated_pct:
                raise CheckError(f"the {case} simulation gives {name} the activity of {coverage:.1f}% of its pins, "
                                 f"under {args.min_annotated_pct:g}%")
            total_mw = parse_power(folder / f"{name}.power.rpt")
            part_mw[name] = total_mw + part["partitions"][name]["added_mw"]
        analyzed = part["analyzed"]
        if part_mw[analyzed] < max(part_mw.values()) - 0.01:
            raise CheckError(f"{label(report)}: the grid was solved under {analyzed}, which does not draw most")
        part_drops = worst_drops(part["drops"], parse_solver(log), log)
        macros = part["partitions"][analyzed]
        powers = ", ".join(f"{name} {part_mw[name]:.2f} mW" for name in partitions)
        notes.append(f"{case}, opb_part: {powers}; the grid under {analyzed}, {macros['active']} macros active and "
                     f"{macros['idle']} idle, {macros['added_mw']:.1f} mW of macros; parasitics: {part['parasitics']}")

        # top: its own cells and table macros, each partition at its measured power, fed under the bumps
        folder = build / case / "opb_top"
        report = folder / "opb_top.ir.rpt"
        liberty = libraries + [macro_views[name] for name in MACRO_MW]
        environment = {
            "FLOW_ROOT": str(ROOT), "PLATFORM_DIR": str(platform),
            "IR_LIBERTY": " ".join(map(str, liberty)), "IR_PART_LIB": str(part_lib),
            "IR_PART_MASTER": part_master, "IR_DATABASE": str(top_odb),
            "IR_SPEF": str(top_spef or ""), "IR_SDC": str(ROOT / SDC["opb_top", case]),
            "IR_M8_M9_RESISTANCE": top_settings["IR_M8_M9_RESISTANCE"],
            "IR_ACTIVITY": str(vcd[case]), "IR_SCOPE": dut,
            "IR_MACRO_MW": " ".join(f"{name} {MACRO_MW[name][0]} {MACRO_MW[name][1]}" for name in TOP_MACROS),
            "IR_PARTITION_MW": " ".join(f"{name} {part_mw[name]:.4f}" for name in partitions),
            "IR_SUPPLY_PIECE_UM": top_settings["IR_SUPPLY_PIECE_UM"],
            "IR_SOURCES": str(sources), "IR_SUPPLY_V": str(supply),
            "IR_OUTPUT_DIR": str(folder), "IR_REPORT": str(report),
        }
        files = [ROOT / "flow/top/ir_case.tcl", ROOT / "flow/common/kit.tcl", ROOT / "flow/common/ir_drop.tcl", top_odb,
                 vcd[case], part_lib, sources]
        files += liberty + [ROOT / SDC["opb_top", case]] + ([top_spef] if top_spef else [])
        log = session(f"{case}_opb_top", "flow/top/ir_case.tcl", environment,
                      fingerprint(files, sorted(environment.items())), report, args.threads)
        top = parse_top_report(report)
        coverage = parse_annotation(folder / "top.annotation.rpt")
        if coverage < args.min_annotated_pct:
            raise CheckError(f"the {case} simulation gives the top the activity of {coverage:.1f}% of its pins, "
                             f"under {args.min_annotated_pct:g}%")
        if set(top["partitions"]) != set(partitions) or set(top["feeds"]) != {"VDD", "VSS"}:
            raise CheckError(f"{label(report)} does not load every partition and feed both rails")
        cells_mw = parse_power(folder / "top.power.rpt")
        added_mw = sum(mw for _, mw in top["macros"].values())
        own_mw = cells_mw + added_mw
        top_mw = own_mw + sum(top["partitions"].values())
        top_drops = worst_drops(top["drops"], parse_solver(log), log)
        active = sum(1 for state, _ in top["macros"].values() if state == "active")
        notes.append(f"{case}, opb_top: own cells and table macros {own_mw:.2f} mW, {active} of {len(top['macros'])} "
                     f"macros active, {added_mw:.1f} mW of them in the macros; "
                     f"partitions {sum(top['partitions'].values()):.2f} mW; {top['feeds']['VDD']} VDD and "
                     f"{top['feeds']['VSS']} VSS feed points; parasitics: {top['parasitics']}")

        for net in ("VDD", "VSS"):
            part_mv, part_at = part_drops[net]
            top_mv, top_at = top_drops[net]
            rows.append((case, f"opb_part ({analyzed})", net, part_mw[analyzed], part_mv, share["opb_part"], part_at))
            rows.append((case, "opb_top", net, top_mw, top_mv, share["opb_top"], top_at))
            rows.append((case, "sum", net, None, part_mv + top_mv, share["opb_part"] + share["opb_top"], ""))
    return rows, notes, supply


def table(rows, supply):
    header = ("case", "level", "rail", "power mW", "worst drop mV", "drop %", "share %", "result", "worst at")
    lines = [header]
    missed = []
    for case, level, net, power, drop_mv, share_pct, place in rows:
        pct = 100 * drop_mv / 1e3 / supply
        result = "met" if pct <= share_pct else "MISSED"
        if result != "met":
            missed.append(f"{case} {level} {net} {pct:.3f}% over {share_pct:g}%")
        lines.append((case, level, net, "" if power is None else f"{power:.2f}", f"{drop_mv:.3f}", f"{pct:.3f}",
                      f"{share_pct:g}", result, place))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    text = ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines]
    text.insert(1, "  ".join("-" * width for width in widths))
    return text, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part-odb", type=path_option, default="build/part/finish/opb_part.odb")
    parser.add_argument("--part-netlist", type=path_option, default="build/part/finish/opb_part.v")
    parser.add_argument("--part-spef", type=path_option, default="build/part/finish/opb_part.spef",
                        help="'none' estimates the wires from placement")
    parser.add_argument("--top-odb", type=path_option, default="build/top/finish/opb_top.odb")
    parser.add_argument("--top-netlist", type=path_option, default="build/top/finish/opb_top.v")
    # the kit has one set of extraction rules, so the top's files for each corner hold the same parasitics
    parser.add_argument("--top-spef", type=path_option, default="build/top/finish/opb_top.SS.spef",
                        help="'none' estimates the wires from placement")
    parser.add_argument("--part-lib", type=path_option, help="the partition's timing model (default: PART_LIB)")
    parser.add_argument("--sources", type=path_option, help="bump feed points (default: IR_SOURCES)")
    parser.add_argument("--cases", nargs="+", choices=CASES, default=list(CASES))
    parser.add_argument("--window-cycles", type=int, default=400, help="core cycles of workload activity")
    parser.add_argument("--shift-rounds", type=int, default=100, help="shift cycles of each phase in the shift window")
    parser.add_argument("--min-annotated-pct", type=float, default=MIN_ANNOTATED_PCT,
                        help="pins that must take their activity from the simulation")
    parser.add_argument("--case", type=path_option, help="TOML file whose [share_pct] replaces the limits' shares")
    parser.add_argument("--selftest", action="store_true", help=f"run with {label(CASE_FILE)} and expect misses")
    parser.add_argument("--threads", type=int, default=2, help="threads of the bench's compile and of each session")
    parser.add_argument("--build", type=path_option, default="build/checks/ir_levels")
    args = parser.parse_args()

    top_settings = read_settings(settings_files("top"))
    if args.part_lib is None:
        args.part_lib = path_option(top_settings["PART_LIB"])
    if args.sources is None:
        args.sources = path_option(top_settings["IR_SOURCES"])
    if args.selftest:
        args.case = CASE_FILE
    build = args.build
    build.mkdir(parents=True, exist_ok=True)

    name = "selftest" if args.selftest else "ir_levels"
    output = build / f"{name}.rpt"
    try:
        rows, notes, supply = check(args, build)
    except CheckError as error:
        output.write_text(f"Static IR drop of opb_part and opb_top\n\nFAIL, not run to the end: {error}\n")
        print(f"ir-levels: FAIL, {error}")
        sys.exit(1)

    lines, missed = table(rows, supply)
    basis = [
        "Static IR drop of opb_part and opb_top at the measured power, each level against its share of the limit",
        "",
        f"The activity comes from Verilator runs of {label(args.top_netlist)} and {label(args.part_netlist)} with "
        "zero-delay cells, so glitches are not counted:",
        f"the bench's workload run over {args.window_cycles} core cycles once every partition has fed "
        f"{SETTLE_WORDS} words, and scan shift with random fill over {args.shift_rounds} shift cycles of each phase "
        "once the chains are full.",
        "The cells' power is report_power's at the typical corner. Each macro draws the specification's figure, "
        "active if its chip enable is high in the window.",
        "",
    ]
    text = basis + lines + [""] + [f"note: {note}" for note in notes]
    text.append(f"shares from {label(args.case)}" if args.case else "shares from signoff/opb_part.limits.toml and "
                "signoff/opb_top.limits.toml")
    output.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"ir-levels: table in {label(output)}")

    if args.selftest:
        if len(missed) != len(rows):
            print(f"ir-levels: self-test FAIL, {len(rows) - len(missed)} of {len(rows)} rows met a share of "
                  f"{label(args.case)}")
            sys.exit(1)
        print(f"ir-levels: self-test PASS, all {len(rows)} rows missed the shares of {label(args.case)}")
        return
    if missed:
        print("ir-levels: FAIL, missed: " + "; ".join(missed))
        sys.exit(1)
    print("ir-levels: PASS")


if __name__ == "__main__":
    main()
