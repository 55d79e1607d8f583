#!/usr/bin/env python3
"""Port traces of hand-made mutant copies of the top, compared cycle by cycle with the unmodified RTL.

Each variant of tests/survivors/variants.toml is a copy of the RTL with a few textual edits. The bench of
design.json is built for the unmodified RTL and for each variant, with tests/survivors/port_trace.sv bound into it
and assertions left out (the sign-off mutant check simulates its mutants without them). Every bench run of
design.json then runs on each build, and the printed port values are compared with those of the unmodified RTL.
A variant marked "same" passes when every run's trace equals the unmodified one; a variant marked "differs" passes
when some run's trace differs. Anything that stops the comparison (a failed build, a crash, a time-out, a run
without a trace) is an error, never a pass.
"""

import argparse
import concurrent.futures
import gzip
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import threading
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
HERE = pathlib.Path(__file__).resolve().parent
VARIANTS = ROOT / "tests/survivors/variants.toml"
TRACE_MODULE = ROOT / "tests/survivors/port_trace.sv"
BASE = "base"

# Exit codes: 1 when a variant does not behave as expected, 2 when the comparison can't be made
NOT_AS_EXPECTED = 1
CANNOT_JUDGE = 2

RUN_TIMEOUT_S = 600


class TraceError(Exception):
    pass


def say(message):
    print(f"survivors: {message}", flush=True)


def load_design():
    return json.loads((ROOT / "design.json").read_text())


def load_variants():
    variants = tomllib.loads(VARIANTS.read_text()).get("variant", [])
    names = [variant["name"] for variant in variants]
    if not variants or len(set(names)) != len(names) or BASE in names:
        raise TraceError(f"{VARIANTS.relative_to(ROOT)} needs variants with distinct names other than {BASE}")
    for variant in variants:
        if variant.get("expect") not in ("same", "differs") or not variant.get("edits"):
            raise TraceError(f"variant {variant['name']} needs expect = same or differs, and edits")
    return {variant["name"]: variant for variant in variants}


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in shlex.split(plusargs))


def prepare(design, name, variant, work):
    """Copy the RTL into the variant's folder and make its edits."""
    source = work / name / "src"
    if source.exists():
        shutil.rmtree(source)
    files = list(design["files"]) + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/macros").glob("*.v"))
    for relative in files:
        target = source / relative
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / relative, target)
    for edit in (variant or {}).get("edits", []):
        target = source / edit["file"]
        if not target.exists():
            raise TraceError(f"variant {name}: {edit['file']} is not a file of the design")
        text = target.read_text()
        count = text.count(edit["find"])
        if count != 1:
            raise TraceError(f"variant {name}: the text to change occurs {count} times in {edit['file']}, "
                             f"not once: {edit['find']!r}")
        target.write_text(text.replace(edit["find"], edit["replace"]))
    return source, files


def build(design, name, variant, work, jobs):
    source, files = prepare(design, name, variant, work)
    bench = design["bench"]
    obj = work / name / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    obj.mkdir(parents=True)
    includes = [f"-I{ROOT / folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    # Translate, then compile without optimization, because the bench's task coroutines take many minutes to optimize
    command = [
        "verilator", "--cc", "--main", "--exe", "--timing",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--no-assert",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", bench["top"],
        "--Mdir", str(obj), "--prefix", "Vbench", "-o", "bench",
        "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
        *includes,
        str(HERE / "cell_models.sv"),
        *(str(source / relative) for relative in files),
        *(str(ROOT / relative) for relative in bench["files"]),
        str(TRACE_MODULE),
    ]
    compile_command = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", "-j", str(jobs),
                       "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0", "OBJCACHE="]
    log = work / name / "build.log"
    start = time.monotonic()
    with log.open("w") as handle:
        for step in (command, compile_command):
            handle.write(shlex.join(step) + "\n")
            handle.flush()
            result = subprocess.run(step, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0:
                break
    if result.returncode != 0 or not (obj / "bench").exists():
        raise TraceError(f"the build of {name} failed, see {log.relative_to(ROOT)}")
    return time.monotonic() - start


def run_one(bench, folder, plusargs, period_ns):
    """Run one bench run; keep the trace lines gzipped and the rest of the output as the log."""
    name = run_name(plusargs)
    command = [str(bench), "+verilator+seed+1", *shlex.split(plusargs), f"+period_ns={period_ns}"]
    trace_path = folder / f"{name}.trace.gz"
    log_path = folder / f"{name}.log"
    start = time.monotonic()
    lines = 0
    last = ""
    failed = False
    with gzip.open(trace_path, "wt", compresslevel=1) as trace, log_path.open("w") as log:
        log.write(shlex.join(command) + "\n")
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(RUN_TIMEOUT_S, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                if line.startswith("TRACE "):
                    trace.write(line)
                    lines += 1
                else:
                    log.write(line)
                    if line.strip() and not line.startswith("- "):
                        last = line.strip()
                    if "BENCH FAIL" in line or "%Error" in line or "$error" in line:
                        failed = True
        finally:
            process.wait()
            timed_out = not timer.is_alive()
            timer.cancel()
    if timed_out:
        raise TraceError(f"run {name} of {folder.parent.name} timed out after {RUN_TIMEOUT_S} s")
    if process.returncode < 0:
        raise TraceError(f"run {name} of {folder.parent.name} crashed (signal {-process.returncode}), "
                         f"see {log_path.relative_to(ROOT)}")
    if lines == 0:
        raise TraceError(f"run {name} of {folder.parent.name} printed no trace")
    return name, lines, last == "BENCH PASS" and not failed, time.monotonic() - start


def run_all(design, name, work, jobs):
    bench = work / name / "obj" / "bench"
    folder = work / name / "runs"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    period_ns = design["clocks"][0]["period_ns"]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, bench, folder, plusargs, period_ns) for plusargs in design["bench"]["plusargs"]]
        for future in concurrent.futures.as_completed(futures):
            run, lines, passed, seconds = future.result()
            results[run] = (lines, passed)
    return results


def first_difference(base_path, other_path):
    """The number and both texts of the first trace line that differs, or None when the traces are equal."""
    with gzip.open(base_path, "rt") as base, gzip.open(other_path, "rt") as other:
        number = 0
        while True:
            number += 1
            left = base.readline()
            right = other.readline()
            if left != right:
                return number, left.strip() or "(trace ends)", right.strip() or "(trace ends)"
            if not left:
                return None


def check(args):
    design = load_design()
    variants = load_variants()
    chosen = args.variants or sorted(variants)
    unknown = [name for name in chosen if name not in variants]
    if unknown:
        raise TraceError(f"no variant named {', '.join(unknown)} in {VARIANTS.relative_to(ROOT)}")
    if shutil.which("verilator") is None:
        raise TraceError("verilator must be on PATH")
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)

    names = [BASE] + chosen
    say(f"building {len(names)} benches ({', '.join(names)}), {args.builds} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.builds) as pool:
        futures = {pool.submit(build, design, name, variants.get(name), work, args.jobs): name for name in names}
        for future in concurrent.futures.as_completed(futures):
            say(f"built {futures[future]} in {future.result():.0f} s")

    runs = [run_name(plusargs) for plusargs in design["bench"]["plusargs"]]
    results = {}
    for name in names:
        start = time.monotonic()
        results[name] = run_all(design, name, work, args.runs)
        passed = sum(1 for lines, ok in results[name].values() if ok)
        say(f"ran {name}: {len(runs)} runs in {time.monotonic() - start:.0f} s, {passed} ended with BENCH PASS")
    failing_base = [run for run in runs if not results[BASE][run][1]]
    if failing_base:
        raise TraceError(f"the unmodified RTL fails runs {', '.join(failing_base)}, so nothing can be compared")

    wrong = []
    for name in chosen:
        variant = variants[name]
        differing = []
        for run in runs:
            difference = first_difference(work / BASE / "runs" / f"{run}.trace.gz",
                                          work / name / "runs" / f"{run}.trace.gz")
            if difference:
                number, left, right = difference
                differing.append(run)
                say(f"{name} {run}: trace line {number} differs\n    unmodified {left[:150]}\n    {name:<10} {right[:150]}")
        failed_runs = [run for run in runs if not results[name][run][1]]
        verdict = "differs" if differing else "same"
        summary = (f"{name} ({variant['mutant']}): {len(runs) - len(differing)} of {len(runs)} runs trace the same "
                   f"ports in every sample; {len(failed_runs)} runs fail the bench")
        if verdict == variant["expect"]:
            say(f"as expected: {summary}")
        else:
            say(f"NOT AS EXPECTED ({variant['expect']}): {summary}")
            wrong.append(name)
    if wrong:
        say(f"FAIL: {', '.join(wrong)} not as expected")
        return NOT_AS_EXPECTED
    say(f"PASS: {', '.join(chosen)} as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("variants", nargs="*", help="variant names; all when none is given")
    parser.add_argument("--work", default="build/survivors")
    parser.add_argument("--builds", type=int, default=3, help="benches built at a time")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of each build")
    parser.add_argument("--runs", type=int, default=6, help="bench runs at a time")
    args = parser.parse_args()
    try:
        return check(args)
    except (TraceError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        say(f"ERROR: {error}")
        return CANNOT_JUDGE


if __name__ == "__main__":
    sys.exit(main())
