"""Cell models, netlist preparation and simulator runs for the checks that simulate the design."""

import os
import re
import subprocess
from pathlib import Path

from flow import kit_files

ROOT = Path(__file__).resolve().parent.parent

CELL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
CLOCK_TO_Q_NS = 0.02
KIT_CELL = r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b"

# Liberty leaves the integrated clock gates without a function. The enable latch is open while the clock is low.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @*
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class SetupError(Exception):
    pass


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path)


def run(command, log, timeout, environment=None):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout,
                                env=environment)
    except FileNotFoundError:
        raise SetupError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        log.write_bytes(expired.stdout or b"")
        raise SetupError(f"{Path(command[0]).name} ran past {timeout} s, log {shown(log)}")
    text = result.stdout.decode(errors="replace")
    log.write_text(text)
    return result.returncode, text


def case_values(path, keys):
    """The values of a self-test case file, one "key value" a line, with # comments."""
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        key, _, value = line.partition(" ")
        if key not in keys or not value.strip():
            raise SetupError(f"{path}:{number}: expected a key ({', '.join(keys)}) and a value")
        values[key] = value.strip()
    return values


# netlists and RTL

def modules_in(path):
    text = Path(path).read_text(errors="replace")
    return re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)


def module_bodies(paths):
    bodies = {}
    for path in paths:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.MULTILINE | re.DOTALL):
            bodies[match[1]] = match[2]
    return bodies


def instances_of(body):
    return re.findall(r"^\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[\w$]+)\s*\(", body, flags=re.MULTILINE | re.DOTALL)


def rtl_library():
    library = {}
    for folder in ("rtl/common", "rtl/models", "rtl/part", "rtl/top"):
        for path in sorted((ROOT / folder).glob("*.sv")):
            for name in modules_in(path):
                library[name] = path
    return library


def module_tree(top, bodies, library):
    """The RTL files of the modules under top that no netlist body defines, in the order met, and the names that
    neither defines, such as kit cells."""
    rtl = []
    leaves = set()
    visited = set()
    pending = [top]
    while pending:
        module = pending.pop()
        if module in visited:
            continue
        visited.add(module)
        if module in bodies:
            body = bodies[module]
        elif module in library:
            rtl.append(library[module])
            body = library[module].read_text()
        else:
            leaves.add(module)
            continue
        pending += instances_of(body)
    return rtl, leaves


def kit_cells_in(paths):
    cells = set()
    for path in paths:
        cells |= set(re.findall(KIT_CELL, Path(path).read_text(errors="replace")))
    return cells


# cell models

def kit_liberty(platform, corner, flavours, folder):
    """The kit's Liberty of the flavours at one corner, found and unzipped under folder as the flow does."""
    settings = {"PLATFORM_DIR": str(platform), "LIB_CORNER": corner, "VT_LIST": " ".join(flavours), "MACROS": ""}
    try:
        libraries, _ = kit_files(settings, Path(folder))
    except SystemExit as error:
        raise SetupError(str(error))
    return libraries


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

    needed = kit_cells_in(sources)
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


def cell_models(cells, build):
    """Verilog models of the kit cells, written by Yosys from the kit's RVT Liberty, with a copy for each other
    flavour in use. Every flavour has the same functions."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SetupError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    models = build / "cells"
    plain = kit_liberty(Path(flow_home) / "platforms/asap7", "TT", ["RVT"], models)
    rvt = models / "cells_R.v"
    if not rvt.exists():
        script = f"read_liberty -ignore_miss_func {' '.join(str(path) for path in plain)}; write_verilog -noattr {rvt}.part"
        returncode, text = run(["yosys", "-q", "-p", script], models / "yosys.log", 600)
        if returncode != 0 or not Path(f"{rvt}.part").exists():
            raise SetupError(f"Yosys did not write the cell models, log {models / 'yosys.log'}")
        gates = re.findall(r"cell\s*\(\s*(ICG\w+_ASAP7_75t_R)\s*\)", "".join(path.read_text() for path in plain
                                                                          if "SEQ" in path.name))
        text = Path(f"{rvt}.part").read_text() + "\n" + "\n".join(CLOCK_GATE_MODEL.format(name=name) for name in gates)
        rvt.write_text(text)
        Path(f"{rvt}.part").unlink()

    text = rvt.read_text()
    known = set(re.findall(r"^module\s+(\w+)_R\b", text, flags=re.MULTILINE))
    missing = sorted(cell for cell in cells if cell.rsplit("_", 1)[0] not in known)
    if missing:
        raise SetupError(f"no Liberty function for {', '.join(missing[:8])}")
    files = []
    for flavour in sorted({cell.rsplit("_", 1)[1] for cell in cells}):
        copy = models / f"cells_{flavour}.v"
        if flavour != "R" and not copy.exists():
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(copy)
    return files


# simulators

def icarus(sources, top, image, timeout):
    """An Icarus image of the sources, with its compile log beside it."""
    if image.exists():
        image.unlink()
    log = image.parent / "compile.log"
    command = ["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(path) for path in sources]
    returncode, text = run(command, log, timeout)
    errors = [line for line in text.splitlines() if re.search(r"\berror\b|syntax error", line, flags=re.IGNORECASE)]
    if returncode != 0 or errors or not image.exists():
        print("\n".join((errors or text.splitlines())[:20]))
        raise SetupError(f"the bench did not compile, log {log}")
    return image


def verilate(sources, top, build, threads=2, timeout=3600):
    """A simulation binary of the sources under build, from Verilator."""
    build.mkdir(parents=True, exist_ok=True)
    objects = build / "obj"
    binary = objects / top
    if binary.exists():
        binary.unlink()

    # Random initial values, as the benches expect of a design that its reset must bring up. The C++ is compiled
    # without optimization: with four partitions from netlists that took 190 s against 670 s at -Os, and the runs
    # still end within a minute.
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", str(objects), "-o", top] + [str(path) for path in sources]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    returncode, text = run(command, build / "compile.log", timeout)
    errors = [line for line in text.splitlines() if line.startswith("%Error") or re.search(r"\berror:", line)]
    if returncode != 0 or errors or not binary.exists():
        print("\n".join((errors or text.splitlines())[:20]))
        raise SetupError(f"the bench did not compile, log {build / 'compile.log'}")
    return binary
