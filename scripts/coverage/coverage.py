#!/usr/bin/env python3
"""Line and branch coverage of the RTL over the testbench runs."""

import argparse
import collections
import concurrent.futures
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import textwrap
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
HERE = pathlib.Path(__file__).resolve().parent

# Exit codes: 1 when a total is under its limit, 2 when the figures can't be trusted
BELOW_LIMIT = 1
CANNOT_JUDGE = 2

RUN_TIMEOUT_S = 300


class CoverageError(Exception):
    pass


def say(message):
    print(f"coverage: {message}", flush=True)


def load_design():
    return json.loads((ROOT / "design.json").read_text())


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


def rtl_files(design):
    files = [name for name in design["files"] if name.startswith("rtl/") and not name.startswith("rtl/macros/")]
    if not files:
        raise CoverageError("design.json names no RTL file under rtl/")
    return files


def build(args):
    design = load_design()
    bench = design["bench"]
    if design.get("defines") or bench.get("defines"):
        raise CoverageError("design.json has defines, which this build does not pass on yet")
    if shutil.which("verilator") is None or shutil.which("verilator_coverage") is None:
        raise CoverageError("verilator and verilator_coverage must be on PATH")

    obj = ROOT / args.build / "obj"
    obj.mkdir(parents=True, exist_ok=True)
    macros = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/macros").glob("*.v"))
    includes = [f"-I{ROOT / folder}" for folder in design.get("inc", []) + bench.get("inc", [])]

    # Compile the C++ without optimization, because the bench's task coroutines take minutes at -Os
    command = [
        "verilator", "--binary", "--timing",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--coverage-line",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", bench["top"],
        "--Mdir", str(obj), "-o", "bench",
        "-j", str(args.jobs),
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        *includes,
        str((HERE / "coverage_off.vlt").relative_to(ROOT)),
        str((HERE / "icg_model.sv").relative_to(ROOT)),
        *design["files"], *macros, *bench["files"],
    ]
    log = ROOT / args.build / "build.log"
    say(f"building the instrumented bench in {args.build}/obj ({args.jobs} jobs)")
    start = time.monotonic()
    with log.open("w") as handle:
        handle.write(shlex.join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (obj / "bench").exists():
        raise CoverageError(f"the build failed, see {log.relative_to(ROOT)}")
    say(f"bench built in {time.monotonic() - start:.0f} s")


def judge_log(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text:
        return "printed BENCH FAIL"
    for word in ("%Error", "Assertion failed", "$error"):
        if word in text:
            return f"printed {word}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "did not end with BENCH PASS"
    return None


def run_one(bench, data, plusargs, period_ns):
    name = run_name(plusargs)
    log = data / f"{name}.log"
    coverage_file = data / f"{name}.dat"
    coverage_file.unlink(missing_ok=True)
    command = [str(bench), "+verilator+seed+1", *shlex.split(plusargs), f"+period_ns={period_ns}",
               f"+verilator+coverage+file+{coverage_file}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT_S)
        text = result.stdout + result.stderr
        problem = judge_log(text) if result.returncode == 0 else f"exit code {result.returncode}"
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode(errors="replace")
        problem = f"timed out after {RUN_TIMEOUT_S} s"
    log.write_text(shlex.join(command) + "\n" + text)
    if problem is None and not coverage_file.exists():
        problem = "wrote no coverage data"
    return name, problem, time.monotonic() - start


def run(args):
    design = load_design()
    bench = ROOT / args.build / "obj" / "bench"
    if not bench.exists():
        raise CoverageError(f"no bench at {bench.relative_to(ROOT)}; run the build step first")
    period_ns = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    if args.only:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in args.only]
        missing = set(args.only) - {run_name(plusargs) for plusargs in runs}
        if missing:
            raise CoverageError(f"design.json has no run named {', '.join(sorted(missing))}")

    data = ROOT / args.out / "runs"
    if data.exists():
        shutil.rmtree(data)
    data.mkdir(parents=True)

    say(f"running {len(runs)} bench runs from design.json, {args.jobs} at a time")
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, bench, data, plusargs, period_ns) for plusargs in runs]
        for job in concurrent.futures.as_completed(jobs):
            name, problem, seconds = job.result()
            if problem:
                failed.append(name)
                say(f"run {name} FAILED ({problem}) in {seconds:.1f} s, see {args.out}/runs/{name}.log")
            else:
                say(f"run {name} passed in {seconds:.1f} s")
    if failed:
        raise CoverageError(f"{len(failed)} of {len(runs)} runs failed, so their coverage is not counted")


def parse_points(merged):
    points = collections.Counter()
    for line in merged.read_text().splitlines():
        if not line.startswith("C '"):
            continue
        key, count = line.rsplit(" ", 1)
        fields = dict(item.split("\x02", 1) for item in key[3:-1].split("\x01")[1:])
        lines = set()
        for part in filter(None, fields.get("S", "").split(",")):
            low, _, high = part.partition("-")
            lines.update(range(int(low), int(high or low) + 1))
        lines.add(int(fields["l"]))
        # Count every instance of a module as one point
        point = (fields["f"], int(fields["l"]), int(fields["n"]), fields["t"], fields["o"], tuple(sorted(lines)))
        points[point] += int(count)
    return points


def load_exclusions(path):
    items = tomllib.loads(path.read_text()).get("exclude", [])
    for item in items:
        unknown = set(item) - {"file", "text", "point", "reason"}
        if unknown or not item.get("file") or not item.get("text") or not item.get("reason", "").strip():
            raise CoverageError(f"exclusion {item} needs file, text and a reason (and may give point)")
    return items


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def report(args):
    design = load_design()
    files = rtl_files(design)
    out = ROOT / args.out
    data = sorted((out / "runs").glob("*.dat"))
    if not data:
        raise CoverageError(f"no coverage data in {args.out}/runs")
    limits = tomllib.loads((ROOT / args.limits).read_text())
    line_limit = float(limits["line_percent"])
    branch_limit = float(limits["branch_percent"])

    # Merge the runs with the tool
    merged = out / "merged.dat"
    runs = "run" if len(data) == 1 else "runs"
    say(f"merging {len(data)} {runs} into {args.out}/merged.dat")
    subprocess.run(["verilator_coverage", "--write", str(merged), *map(str, data)], cwd=ROOT, check=True,
                   stdout=subprocess.DEVNULL)
    subprocess.run(["verilator_coverage", "--annotate", str(out / "annotated"), "--annotate-min", "1",
                    str(merged)], cwd=ROOT, check=True, stdout=subprocess.DEVNULL)

    points = {point: count for point, count in parse_points(merged).items() if point[0] in files}
    if not points:
        raise CoverageError("the merged data holds no point of the RTL files in design.json")
    sources = {name: (ROOT / name).read_text().splitlines() for name in files}

    def text_of(point):
        return sources[point[0]][point[1] - 1].strip()

    # Apply the exclusions, each of which must still match code that no run reaches
    exclusions = load_exclusions(ROOT / args.exclusions)
    excluded = {}
    problems = []
    for index, item in enumerate(exclusions):
        matched = [point for point in points
                   if point[0] == item["file"] and item["text"] in text_of(point)
                   and item.get("point", point[4]) == point[4]]
        if not matched:
            problems.append(f"exclusion {index + 1} ({item['file']}: {item['text']!r}) matches no coverage point")
        for point in matched:
            if points[point] > 0:
                problems.append(f"exclusion {index + 1} covers {point[0]}:{point[1]} {point[4]}, "
                                f"which the runs reached {points[point]} times")
            excluded[point] = index

    # Count lines and branches per file
    table = []
    uncovered = []
    totals = [0, 0, 0, 0]
    for name in files:
        kept = [point for point in points if point[0] == name and point not in excluded]
        line_hits = {}
        for point in kept:
            for number in point[5]:
                line_hits[number] = line_hits.get(number, False) or points[point] > 0
        branches = [point for point in kept if point[3] == "branch"]
        row = [sum(line_hits.values()), len(line_hits),
               sum(1 for point in branches if points[point] > 0), len(branches)]
        totals = [total + value for total, value in zip(totals, row)]
        table.append((name, row))
        uncovered += sorted(point for point in kept if points[point] == 0)

    lines = []
    lines.append(f"Coverage of {len(files)} RTL files over {len(data)} {runs} (Verilator --coverage-line)")
    lines.append("Lines are the source lines that a coverage point names, covered when a point naming them was")
    lines.append("reached. Continuous assignments carry no point unless they hold a ?:. Branches are Verilator's")
    lines.append("branch points: the then and else arm of each if (an else-if chain gives them for its last if,")
    lines.append("and its earlier arms and every case item are line points) and both arms of each ?:.")
    lines.append("")
    lines.append(f"{'file':34} {'lines':>15} {'branches':>15}")
    for name, row in table:
        line_text = f"{row[0]}/{row[1]} {percent(row[0], row[1]):5.1f}%" if row[1] else "-"
        branch_text = f"{row[2]}/{row[3]} {percent(row[2], row[3]):5.1f}%" if row[3] else "-"
        lines.append(f"{name:34} {line_text:>15} {branch_text:>15}")
    line_total = percent(totals[0], totals[1])
    branch_total = percent(totals[2], totals[3])
    lines.append(f"{'total':34} {totals[0]}/{totals[1]} {line_total:5.1f}% {totals[2]}/{totals[3]} {branch_total:5.1f}%")
    lines.append("")
    lines.append(f"Exclusions ({len(exclusions)}, from {args.exclusions}):")
    for index, item in enumerate(exclusions):
        count = sum(1 for value in excluded.values() if value == index)
        lines.append(f"  {item['file']}: {item['text']!r} ({count} {'point' if count == 1 else 'points'})")
        lines += textwrap.wrap(" ".join(item["reason"].split()), 100, initial_indent="    ",
                               subsequent_indent="    ")
    lines.append("")
    lines.append(f"Not reached ({len(uncovered)} points):")
    for point in uncovered:
        lines.append(f"  {point[0]}:{point[1]} {point[3]} {point[4]}: {text_of(point)}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    if problems:
        raise CoverageError("; ".join(problems))
    failing = []
    if line_total < line_limit:
        failing.append(f"line {line_total:.1f}% under {line_limit:g}%")
    if branch_total < branch_limit:
        failing.append(f"branch {branch_total:.1f}% under {branch_limit:g}%")
    if failing:
        say(f"FAIL: {', '.join(failing)} ({args.limits})")
        return BELOW_LIMIT
    say(f"PASS: line {line_total:.1f}%, branch {branch_total:.1f}% (limits {line_limit:g}% and {branch_limit:g}%)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("build", help="build the bench with line coverage")
    step.add_argument("--build", default="build/coverage")
    step.add_argument("--jobs", type=int, default=3)

    step = steps.add_parser("run", help="run the bench runs of design.json")
    step.add_argument("--build", default="build/coverage")
    step.add_argument("--out", default="build/coverage")
    step.add_argument("--jobs", type=int, default=3)
    step.add_argument("--only", nargs="+", help="run names, such as test=idle")

    step = steps.add_parser("report", help="merge the runs and check the totals")
    step.add_argument("--out", default="build/coverage")
    step.add_argument("--limits", default="scripts/coverage/limits.toml")
    step.add_argument("--exclusions", default="scripts/coverage/exclusions.toml")

    args = parser.parse_args()
    try:
        if args.step == "build":
            build(args)
        elif args.step == "run":
            run(args)
        else:
            return report(args)
    except (CoverageError, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        say(f"ERROR: {error}")
        return CANNOT_JUDGE
    return 0


if __name__ == "__main__":
    sys.exit(main())
