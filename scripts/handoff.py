#!/usr/bin/env python3
"""Assembles the hand-off of each level in build/handoff/LEVEL: the final database, the GDS, the abstract LEF, Liberty
at SS, TT and FF, the final netlist with and without supply pins, the SPEF of each extraction corner and each mode's
SDC at each corner as the sign-off read it, with a manifest of every file's size and sha256 and the commit.

    python3 scripts/handoff.py                   the builds and sign-off runs where make leaves them
    python3 scripts/handoff.py --part-build build/part_pass1 --out build/dev_handoff/handoff
    python3 scripts/handoff.py --current build/signoff/opb_part
                                                 exit 0 if that run's report is of the files as they are now
    python3 scripts/handoff.py --selftest        must fail on the incomplete fixture in tests/cases/handoff

The database, GDS and netlists are the finish stage's (write_final: write_verilog with and without -include_pwr_gnd,
the same files as the sign-off's own export), the LEF and Liberty the views stages' (the partition's views, the top's
views_top). The SPEF and the SDC are copied from the sign-off's output folder (parasitics/CORNER.spef, and
timing/MODE/CORNER/effective.sdc, the constraints as its session for that mode and corner read them, reference pins
resolved), rather than written here, so that they are the ones the sign-off judged. The sign-off's report must list
the database and the GDS handed off among its inputs, with lvs passed; the top's must list the partition's GDS, LEF and
Liberty that are handed off beside it. Nothing is written unless every file is there, non-empty and consistent.
"""

import argparse
import functools
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/handoff"

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "mbist", "shift", "capture")
# sign-off checks whose output the hand-off takes: the extraction, the timing sessions and lvs for the GDS
NEEDED_CHECKS = ("parasitics", "slack", "lvs")


class Level:
    def __init__(self, design, build, views, signoff):
        self.design = design
        self.build = build
        self.views = views
        self.signoff = signoff

    def files(self):
        """(name in the hand-off, source, what it is) for every file that the level hands off."""
        design, finish, views = self.design, self.build / "finish", self.build / self.views
        rows = [
            (f"{design}.odb", finish / f"{design}.odb", "final database"),
            (f"{design}.gds", finish / f"{design}.gds", "GDS"),
            (f"{design}.lef", views / f"{design}.lef", "abstract LEF"),
        ]
        rows += [(f"{design}_{corner}.lib", views / f"{design}_{corner}.lib", f"Liberty at {corner}")
                 for corner in CORNERS]
        rows += [
            (f"{design}.v", finish / f"{design}.v", "final netlist"),
            (f"{design}.supplies.v", finish / f"{design}.supplies.v", "final netlist with supply pins"),
        ]
        rows += [(f"{design}.{corner}.spef", self.signoff / "parasitics" / f"{corner}.spef",
                  f"sign-off SPEF at {corner}") for corner in CORNERS]
        rows += [(f"{design}.{mode}.{corner}.sdc", self.signoff / "timing" / mode / corner / "effective.sdc",
                  f"sign-off SDC of {mode} at {corner}") for mode in MODES for corner in CORNERS]
        return rows


def label(path):
    """A path from the project's root where it lies under it (build/ is a link, and is not followed)."""
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def resolve(path):
    path = Path(path)
    return path if path.is_absolute() else ROOT / path


@functools.lru_cache(maxsize=None)
def digest_of(path, size, mtime):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def digest(path):
    """sha256 of a file, read once while it keeps its size and time."""
    status = Path(path).stat()
    return digest_of(str(path), status.st_size, status.st_mtime_ns)


def copy_with_digest(source, target):
    """Copies a file and returns the sha256 of what was written."""
    hasher = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 20), b""):
            hasher.update(block)
            writer.write(block)
    shutil.copystat(source, target)
    return hasher.hexdigest()


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file() or path.stat().st_size == 0:
        return None, f"missing {label(path)} (the sign-off's report: run the sign-off on this level)"
    try:
        return json.loads(path.read_text()), None
    except json.JSONDecodeError as error:
        return None, f"unreadable {label(path)}: {error}"


def source_commit():
    def git(*words):
        result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"handoff: git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout

    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    return {"commit": git("rev-parse", "HEAD").strip(), "dirty": bool(changes), "changes": changes}


def check_level(level):
    """Problems of one level: missing or empty files, then a sign-off run that is not of these files."""
    problems = []
    for name, source, what in level.files():
        if not source.is_file():
            problems.append(f"{level.design}: missing {label(source)} ({what})")
        elif source.stat().st_size == 0:
            problems.append(f"{level.design}: empty {label(source)} ({what})")
    report, problem = read_report(level.signoff)
    if problem:
        problems.append(f"{level.design}: {problem}")
        return problems, None
    checks = report.get("checks", {})
    for check in NEEDED_CHECKS:
        if check in report.get("not_run", []) or check not in checks:
            problems.append(f"{level.design}: the sign-off in {label(level.signoff)} did not run {check}")
    lvs = checks.get("lvs", {}).get("status")
    if lvs not in (None, "pass"):
        problems.append(f"{level.design}: lvs is '{lvs}' in {label(level.signoff)}, and the GDS is handed off as it "
                        f"passed lvs")
    read = set(report.get("inputs", {}).values())
    for suffix in (".odb", ".gds"):
        source = level.build / "finish" / f"{level.design}{suffix}"
        if source.is_file() and source.stat().st_size and digest(source) not in read:
            problems.append(f"{level.design}: {label(source)} is not the {suffix[1:].upper()} that the sign-off in "
                            f"{label(level.signoff)} read: rerun the sign-off, or name its build")
    return problems, report


def check_levels(part, top, part_report, top_report):
    """The top's sign-off must have read the partition's GDS, LEF and Liberty that go beside it."""
    if part is None or top is None or top_report is None:
        return []
    read = set(top_report.get("inputs", {}).values())
    problems = []
    sources = [part.build / "finish" / f"{part.design}.gds", part.build / part.views / f"{part.design}.lef"]
    sources += [part.build / part.views / f"{part.design}_{corner}.lib" for corner in CORNERS]
    for source in sources:
        if source.is_file() and source.stat().st_size and digest(source) not in read:
            problems.append(f"{top.design}: its sign-off in {label(top.signoff)} did not read the partition's "
                            f"{label(source)}, which is handed off beside it")
    return problems


def assemble(levels, out):
    """Checks every level, then writes each into out/DESIGN through a staging folder. Returns the problems."""
    problems = []
    reports = {}
    for level in levels:
        found, report = check_level(level)
        problems += found
        reports[level.design] = report
    by_design = {level.design: level for level in levels}
    problems += check_levels(by_design.get("opb_part"), by_design.get("opb_top"), reports.get("opb_part"),
                             reports.get("opb_top"))
    if problems:
        return problems

    origin = source_commit()
    out.mkdir(parents=True, exist_ok=True)
    for level in levels:
        started = time.monotonic()
        staging = Path(tempfile.mkdtemp(prefix=f".{level.design}.", dir=out))
        staging.chmod(0o755)
        try:
            rows = []
            for name, source, what in level.files():
                sha = copy_with_digest(source, staging / name)
                rows.append({"file": name, "size": (staging / name).stat().st_size, "sha256": sha,
                             "source": label(source), "what": what})
            report = reports[level.design]
            manifest = {
                "level": level.design,
                "commit": origin["commit"],
                "dirty": origin["dirty"],
                "changes": origin["changes"],
                "written": time.strftime("%Y-%m-%dT%H:%M:%S%z"),
                "signoff": {
                    "report": label(level.signoff / "report.json"),
                    "report_sha256": digest(level.signoff / "report.json"),
                    "verdict": report.get("verdict"),
                    "lvs": report.get("checks", {}).get("lvs", {}).get("status"),
                },
                "files": rows,
            }
            (staging / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
            (staging / "SHA256SUMS").write_text("".join(f"{row['sha256']}  {row['file']}\n" for row in rows))
            target = out / level.design
            if target.exists():
                shutil.rmtree(target)
            os.replace(staging, target)
        finally:
            if staging.exists():
                shutil.rmtree(staging)
        total = sum(row["size"] for row in rows)
        dirty = " (working tree dirty)" if origin["dirty"] else ""
        print(f"handoff: {label(out / level.design)}: {len(rows)} files, {total / 1e6:.1f} MB, commit "
              f"{origin['commit'][:12]}{dirty}, sign-off {manifest['signoff']['verdict']} with lvs "
              f"{manifest['signoff']['lvs']}, in {time.monotonic() - started:.0f} s")
    return []


def current(folder):
    """Whether a sign-off run's report is of the files as they are now, with the checks that the hand-off takes."""
    report, problem = read_report(folder)
    if problem:
        return [problem]
    problems = [f"{label(folder)} did not run {check}" for check in NEEDED_CHECKS
                if check in report.get("not_run", []) or check not in report.get("checks", {})]
    for name, sha in sorted(report.get("inputs", {}).items()):
        path = resolve(name)
        if not path.is_file():
            problems.append(f"{name}, which {label(folder)} read, is missing")
        elif digest(path) != sha:
            problems.append(f"{name} changed since {label(folder)} read it")
    return problems


def levels_of(args):
    levels = {
        "opb_part": Level("opb_part", resolve(args.part_build), "views", resolve(args.part_signoff)),
        "opb_top": Level("opb_top", resolve(args.top_build), "views_top", resolve(args.top_signoff)),
    }
    unknown = [name for name in args.levels if name not in levels]
    if unknown:
        raise SystemExit(f"handoff: unknown level {', '.join(unknown)}; the levels are {', '.join(levels)}")
    return [levels[name] for name in args.levels]


def run(argv):
    """The script in a process of its own, as make runs it: exit status and output."""
    result = subprocess.run([sys.executable, str(Path(__file__).resolve()), *argv], cwd=ROOT, capture_output=True,
                            text=True)
    return result.returncode, result.stdout + result.stderr


def selftest():
    """The fixture in tests/cases/handoff, small text stand-ins for both levels' builds and sign-off runs, lacks files
    or has them empty as expected.txt lists: the hand-off must fail, name each, and write nothing. Completed with
    stand-ins, the same fixture must pass, so that those files alone made it fail; a GDS other than the signed-off one
    must then fail again."""
    expected = [line.split(None, 1) for line in (CASES / "expected.txt").read_text().splitlines()
                if line.strip() and not line.startswith("#")]
    if not expected:
        raise SystemExit(f"handoff: no expected failures in {label(CASES / 'expected.txt')}")
    problems = []
    with tempfile.TemporaryDirectory(prefix="handoff_selftest.") as folder:
        fixture = Path(folder) / "fixture"
        shutil.copytree(CASES / "fixture", fixture)
        out = Path(folder) / "handoff"
        argv = ["--part-build", str(fixture / "part"), "--top-build", str(fixture / "top"),
                "--part-signoff", str(fixture / "signoff/opb_part"), "--top-signoff", str(fixture / "signoff/opb_top"),
                "--out", str(out)]

        print(f"-- {label(CASES / 'fixture')}, incomplete as {label(CASES / 'expected.txt')} says")
        status, text = run(argv)
        print("\n".join(f"   {line}" for line in text.strip().splitlines()))
        if status == 0:
            problems.append("the incomplete fixture passed")
        for kind, path in expected:
            if not any(f"{kind} " in line and line.split(f"{kind} ", 1)[1].startswith(str(fixture / path))
                       for line in text.splitlines()):
                problems.append(f"the failure does not name the {kind} {path}")
        if out.exists() and any(out.iterdir()):
            problems.append(f"the failed run wrote {', '.join(sorted(path.name for path in out.iterdir()))}")

        print("-- the fixture completed with stand-ins")
        for kind, path in expected:
            (fixture / path).parent.mkdir(parents=True, exist_ok=True)
            (fixture / path).write_text(f"stand-in for {path}\n")
        status, text = run(argv)
        print("\n".join(f"   {line}" for line in text.strip().splitlines()))
        if status != 0:
            problems.append("the completed fixture failed")
        else:
            for design in ("opb_part", "opb_top"):
                manifest = json.loads((out / design / "manifest.json").read_text())
                count = len(Level(design, Path(), "", Path()).files())
                if len(manifest["files"]) != count:
                    problems.append(f"{design}'s manifest lists {len(manifest['files'])} files, not {count}")
                for row in manifest["files"]:
                    copy = out / design / row["file"]
                    if row["size"] != copy.stat().st_size or row["sha256"] != digest(copy):
                        problems.append(f"{design}'s manifest is wrong about {row['file']}")
                if not manifest["commit"]:
                    problems.append(f"{design}'s manifest has no commit")

        print("-- the completed fixture with a top GDS that the sign-off did not read")
        gds = fixture / "top/finish/opb_top.gds"
        gds.write_text(gds.read_text() + "an edit after the sign-off\n")
        status, text = run(argv)
        print("\n".join(f"   {line}" for line in text.strip().splitlines()))
        if status == 0 or "is not the GDS that the sign-off" not in text:
            problems.append("a GDS that the sign-off did not read passed")

    for problem in problems:
        print(f"handoff: {problem}")
    print(f"handoff selftest: {'FAIL' if problems else 'PASS'}")
    return not problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part-build", default="build/part", help="the partition's build folder")
    parser.add_argument("--top-build", default="build/top", help="the top's build folder")
    parser.add_argument("--part-signoff", default="build/signoff/opb_part", help="the partition's sign-off output")
    parser.add_argument("--top-signoff", default="build/signoff/opb_top", help="the top's sign-off output")
    parser.add_argument("--levels", nargs="+", default=["opb_part", "opb_top"])
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--current", metavar="FOLDER", help="only say whether this sign-off run is of the files as "
                        "they are now, with the checks that the hand-off takes")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args(argv)
    if args.selftest:
        sys.exit(0 if selftest() else 1)
    if args.current:
        problems = current(resolve(args.current))
        for problem in problems[:10]:
            print(f"handoff: {problem}")
        if len(problems) > 10:
            print(f"handoff: and {len(problems) - 10} more")
        print(f"handoff: {label(resolve(args.current))} is {'not ' if problems else ''}current")
        sys.exit(1 if problems else 0)
    problems = assemble(levels_of(args), resolve(args.out))
    if problems:
        for problem in problems:
            print(f"handoff: {problem}", file=sys.stderr)
        raise SystemExit(f"handoff: FAIL, {len(problems)} problems; nothing written to {label(resolve(args.out))}")


if __name__ == "__main__":
    main()
