#!/usr/bin/env python3
"""Runs the implementation flow up to a stage, redoing a stage only when the content of its inputs changed."""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# settings that every stage reads
COMMON = ("PLATFORM_DIR", "LIB_CORNER", "VT_LIST", "MACROS", "THREADS", "CLOCK_PERIOD_PS", "DESIGN",
          "LIBERTY_FILES", "LEF_FILES")

# messages that stop a stage although the tool carries on
FATAL_MESSAGES = [
    (r"\[WARNING STA-\d+\] .* not found\.", "an SDC command matched nothing"),
    (r"\[ERROR ", "the tool reported an error"),
    (r"^ERROR:", "the tool reported an error"),
]


class Stage:
    def __init__(self, name, tool, script, upstream=None, reads=(), output="", timeout=3600):
        self.name = name
        self.tool = tool
        self.script = script
        self.upstream = upstream
        self.reads = COMMON + reads
        self.output = output
        self.timeout = timeout


STAGES = {
    "part": [
        Stage("synth", "yosys", "flow/synth.tcl", reads=("SYNTH_",), output="synth/opb_part.v", timeout=1800),
        Stage("floorplan", "openroad", "flow/part/floorplan.tcl", upstream="synth",
              reads=("FLOORPLAN_", "SYNTH_FLOP", "SDC"), output="floorplan/opb_part.odb"),
        Stage("pdn", "openroad", "flow/part/pdn.tcl", upstream="floorplan",
              reads=("PDN_", "FLOORPLAN_MACRO_HALO_UM"), output="pdn/opb_part.odb"),
        Stage("place", "openroad", "flow/part/place.tcl", upstream="pdn",
              reads=("PLACE_", "SDC", "SYNTH_DONT_USE"), output="place/opb_part.odb"),
        Stage("scan", "openroad", "flow/part/scan.tcl", upstream="place",
              reads=("SCAN_", "SDC", "SYNTH_DONT_USE"), output="scan/opb_part.odb"),
        Stage("cts", "openroad", "flow/part/cts.tcl", upstream="scan",
              reads=("CTS_", "SDC", "SYNTH_DONT_USE"), output="cts/opb_part.odb"),
        Stage("route", "openroad", "flow/part/route.tcl", upstream="cts",
              reads=("ROUTE_", "CTS_", "SDC", "SYNTH_DONT_USE"), output="route/opb_part.odb", timeout=10800),
        Stage("eco", "openroad", "flow/common/eco.tcl", upstream="route",
              reads=("ECO_", "ROUTE_", "CTS_", "SDC", "SYNTH_DONT_USE"), output="eco/opb_part.odb", timeout=7200),
        Stage("finish", "openroad", "flow/part/finish.tcl", upstream="eco",
              reads=("FINAL_", "CTS_", "SCAN_", "SDC"), output="finish/opb_part.odb"),
        Stage("views", "openroad", "flow/part/views.tcl", upstream="finish",
              reads=("VIEW_", "SDC"), output="views/opb_part.lef"),
    ],
    "top": [
        Stage("synth", "yosys", "flow/synth.tcl", reads=("SYNTH_",), output="synth/opb_top.v", timeout=1800),
    ],
}


def read_settings(paths, overrides=()):
    """Read make-style assignments (NAME = value, with $(NAME) references) in order, then the overrides. Rules,
    recipes and define blocks of a makefile among the paths are passed over."""
    values = {}

    def expand(text):
        return re.sub(r"\$[({](\w+)[)}]", lambda match: values.get(match[1], os.environ.get(match[1], "")), text)

    lines = []
    for path in paths:
        inside_define = False
        for line in Path(path).read_text().splitlines():
            if re.match(r"define\s", line):
                inside_define = True
            elif inside_define:
                inside_define = line.strip() != "endef"
            elif not (line.startswith("\t") or re.match(r"[\w.%$() -]*:(?!=)|export\s+\w+\s*$", line)):
                lines.append(line)
    for line in lines + list(overrides):
        line = line.split("#", 1)[0].strip()
        match = re.fullmatch(r"(?:export\s+)?(\w+)\s*([?:]?=)\s*(.*)", line)
        if not match:
            if line:
                raise SystemExit(f"flow: cannot read setting '{line}'")
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = expand(value.strip())
    return values


def settings_files(level):
    files = [ROOT / "flow/settings.mk", ROOT / "flow" / level / "settings.mk"]
    backend = ROOT / "flow" / level / "backend.mk"
    if backend.exists():
        files.append(backend)
    return files


def vt_tag(vt):
    return vt[:-2] if vt.endswith("VT") else vt


def kit_files(settings, lib_dir):
    """Liberty and LEF files of the Vt flavours in use, with run-time unzipped copies of the Liberty."""
    platform = Path(settings["PLATFORM_DIR"])
    corner = settings["LIB_CORNER"]
    libs = []
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    for vt in settings["VT_LIST"].split():
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(str(platform / f"lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))
            if not found:
                raise SystemExit(f"flow: no {group} {vt} Liberty at {corner}")
            libs.append(Path(found[0]))
        lefs.append(platform / f"lef/asap7sc7p5t_28_{vt_tag(vt)}_1x_220121a.lef")
    for macro in settings["MACROS"].split():
        libs.append(platform / f"lib/NLDM/{macro}.lib")
        lefs.append(platform / f"lef/{macro}.lef")
    lib_dir.mkdir(parents=True, exist_ok=True)
    unzipped = []
    for lib in libs:
        if lib.suffix == ".gz":
            copy = lib_dir / lib.stem
            if not copy.exists():
                # a part file of this process's own, since both levels' runs may unpack the same view at once
                part = f"{copy}.{os.getpid()}.part"
                with gzip.open(lib, "rb") as source, open(part, "wb") as target:
                    shutil.copyfileobj(source, target)
                os.replace(part, copy)
            lib = copy
        unzipped.append(lib)
    missing = [str(path) for path in unzipped + lefs if not path.exists()]
    if missing:
        raise SystemExit(f"flow: missing kit files: {' '.join(missing)}")
    return unzipped, lefs


def rtl_files(patterns):
    files = []
    for pattern in patterns.split():
        for name in sorted(glob.glob(str(ROOT / pattern))):
            if Path(name) not in files:
                files.append(Path(name))
    return files


def label(path):
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def resolve_source(text, script, settings):
    """The file that a Tcl source command names, or None if its name is only known at run time."""
    text = text.strip().strip('"{}')
    text = text.replace("[file dirname [info script]]", str(script.parent))
    text = re.sub(r"\[file join ([^\[\]]+)\]", lambda match: "/".join(match[1].split()), text)

    def environment(match):
        name = match[1]
        if name == "FLOW_ROOT":
            return str(ROOT)
        return settings.get(name, os.environ.get(name, match[0]))

    text = re.sub(r"\$(?:::)?env\((\w+)\)", environment, text)
    if "$" in text or "[" in text:
        return None
    path = Path(text)
    return path if path.is_absolute() else script.parent / path


def sourced_files(script, settings, found=None):
    """A Tcl file and the files that it sources, and so on down."""
    found = [] if found is None else found
    if script in found:
        return found
    found.append(script)
    for match in re.finditer(r"^\s*source\s+(?:-echo\s+)?(.+?)\s*$", script.read_text(errors="replace"), re.M):
        path = resolve_source(match[1], script, settings)
        if path is None:
            raise SystemExit(f"flow: cannot follow 'source {match[1]}' in {label(script)}")
        if not path.exists():
            raise SystemExit(f"flow: {label(script)} sources {path}, which is missing")
        sourced_files(path, settings, found)
    # use_flow (flow/common/kit.tcl) reads the flow's own files by their names below flow/
    for match in re.finditer(r"^\s*use_flow\s+(.+?)\s*$", script.read_text(errors="replace"), re.M):
        for name in match[1].split():
            path = ROOT / "flow" / f"{name}.tcl"
            if not path.exists():
                raise SystemExit(f"flow: {label(script)} uses {name}, which is missing")
            sourced_files(path, settings, found)
    return found


def named_files(name, value):
    """Files in the repository or the build folder that a setting names by a relative path."""
    paths = []
    for word in value.split():
        if "/" not in word or word.startswith("/"):
            continue
        found = sorted(glob.glob(str(ROOT / word)))
        if not found:
            raise SystemExit(f"flow: {name} names {word}, which is missing")
        paths += [Path(path) for path in found]
    return paths


def stage_inputs(stage, settings, build, files):
    """Everything a stage's result depends on, each with the hash of its content: its script and what that sources,
    the files its settings name (with what they source), the RTL for synthesis, and the upstream checkpoint."""
    inputs = {}
    read = {name: value for name, value in sorted(settings.items()) if name.startswith(stage.reads)}
    if not (ROOT / stage.script).exists():
        raise SystemExit(f"flow: {stage.name} needs its script {stage.script}")
    paths = sourced_files(ROOT / stage.script, settings)
    if stage.tool == "yosys":
        paths += [path for path in files if path not in paths]
    for name, value in read.items():
        for path in named_files(name, value):
            if path.suffix in (".tcl", ".sdc"):
                sourced_files(path, settings, paths)
            elif path not in paths:
                paths.append(path)
    for path in paths:
        inputs[label(path)] = digest(path)
    if stage.upstream:
        upstream = output_of(stage.upstream, build, settings)
        if not upstream.exists():
            raise SystemExit(f"flow: {stage.name} needs {upstream}")
        inputs[label(upstream)] = digest(upstream)
    # a setting that names files in this checkout (the kit's Liberty copies under build/) counts from the checkout, so
    # that a build made in one checkout or worktree is up to date in another with the same content
    for name, value in read.items():
        inputs[f"setting {name}"] = value.replace(f"{ROOT}/", "")
    return inputs


def output_of(name, build, settings):
    return build / next(stage.output for stage in STAGES[settings["LEVEL"]] if stage.name == name)


def command_for(stage, settings, log):
    script = str(ROOT / stage.script)
    if stage.tool == "yosys":
        return ["yosys", "-q", "-l", str(log), "-c", script]
    return ["openroad", "-exit", "-no_init", "-no_splash", "-threads", settings["THREADS"], "-log", str(log), script]


def run_stage(stage, settings, build, files, force):
    folder = build / stage.name
    stamp = folder / "inputs.json"
    inputs = stage_inputs(stage, settings, build, files)
    output = build / stage.output
    if not force and stamp.exists() and output.exists():
        previous = json.loads(stamp.read_text())
        if previous == inputs:
            print(f"flow: {stage.name} is up to date")
            return
        changed = sorted(set(previous) ^ set(inputs) | {key for key in inputs if previous.get(key) != inputs[key]})
        print(f"flow: {stage.name} reruns, changed: {', '.join(changed[:6])}{' ...' if len(changed) > 6 else ''}")
    else:
        print(f"flow: {stage.name} runs")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    log = folder / f"{stage.name}.log"
    environment = dict(os.environ, **settings)
    environment.update({
        "TMPDIR": "/tmp",
        "YOSYS_MAX_THREADS": settings["THREADS"],
        "FLOW_ROOT": str(ROOT),
        "STAGE_DIR": str(folder),
        "STAGE_OUTPUT": str(output),
        "SYNTH_FILE_LIST": " ".join(str(path) for path in files),
        "QT_QPA_PLATFORM": "offscreen",
    })
    if stage.upstream:
        environment["UPSTREAM"] = str(output_of(stage.upstream, build, settings))
    started = time.monotonic()
    # The tool's log file is written in blocks, so the console goes to a file of its own as it comes, to follow a
    # long stage such as detailed routing.
    console_file = folder / f"{stage.name}.out"
    with console_file.open("wb") as handle:
        try:
            result = subprocess.run(command_for(stage, settings, log), cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=stage.timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = f"a time-out after {stage.timeout} s"
    console = console_file.read_text(errors="replace")
    text = log.read_text(errors="replace") if log.exists() else console
    reasons = []
    if returncode != 0:
        reasons.append(f"exit status {returncode}")
    # a script that catches a tool's error and recovers from it says so by a line "flow: handled CODE", and that
    # code's error lines are then not fatal; any other error line still is
    handled = set(re.findall(r"^flow: handled ([A-Z]+-\d+)", text, re.M))
    for pattern, reason in FATAL_MESSAGES:
        lines = [line for line in text.splitlines() if re.search(pattern, line)
                 and not any(f"[ERROR {code}]" in line for code in handled)]
        if lines:
            reasons.append(f"{reason}: {lines[0].strip()}")
    if not output.exists():
        reasons.append(f"no {output.name} written")
    if reasons:
        print("\n".join(text.splitlines()[-25:]))
        print("\n".join(line for line in console.splitlines() if re.match(r"(Error|ERROR)", line) and line not in text))
        raise SystemExit(f"flow: {stage.name} failed ({'; '.join(reasons)}), log {log}")
    stamp.write_text(json.dumps(inputs, indent=1, sort_keys=True) + "\n")
    print(f"flow: {stage.name} done in {time.monotonic() - started:.0f} s, log {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(STAGES))
    parser.add_argument("stage", help="the last stage to run")
    parser.add_argument("overrides", nargs="*", help="NAME=value settings")
    parser.add_argument("--build", help="build folder (default build/LEVEL)")
    parser.add_argument("--force", action="store_true", help="rerun the last stage even if it is up to date")
    args = parser.parse_args()

    stages = STAGES[args.level]
    names = [stage.name for stage in stages]
    if args.stage not in names:
        raise SystemExit(f"flow: {args.level} has the stages {', '.join(names)}")
    settings = read_settings(settings_files(args.level), args.overrides)
    settings["LEVEL"] = args.level
    build = Path(args.build) if args.build else ROOT / "build" / args.level
    build = build if build.is_absolute() else ROOT / build
    libs, lefs = kit_files(settings, ROOT / "build/flow/lib")
    settings["LIBERTY_FILES"] = " ".join(str(path) for path in libs)
    settings["LEF_FILES"] = " ".join(str(path) for path in lefs)
    files = rtl_files(settings["SYNTH_FILES"])
    if not files:
        raise SystemExit(f"flow: no RTL in {settings['SYNTH_FILES']}")

    for stage in stages[:names.index(args.stage) + 1]:
        run_stage(stage, settings, build, files, args.force and stage.name == args.stage)


if __name__ == "__main__":
    main()
