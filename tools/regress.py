#!/usr/bin/env python3
"""Seed regression of the benches."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import resource
import shlex
import signal
import subprocess
import sys
import time
import tomllib

# Benches
# Each sign-off configuration gives its design bench, its extra benches or
# both. The partition's design bench is the top's, so it runs once. The
# revision 2.1 configurations name the patched copy of the sources, and
# their benches carry the suffix @eco.
CONFIGS = [
    {"level": "ludhiana_rxa", "design_bench": True, "extra_benches": True, "suffix": ""},
    {"level": "rxa_lane", "design_bench": False, "extra_benches": True, "suffix": ""},
    {"level": "ludhiana_rxa_eco", "design_bench": True, "extra_benches": True, "suffix": "@eco"},
    {"level": "rxa_lane_eco", "design_bench": False, "extra_benches": True, "suffix": "@eco"},
]
MODELS = "tb/models/*.sv"

# Build as the sign-off command does
VERILATOR = ["verilator", "--cc", "--main", "--exe", "--build", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
             "--output-groups", "4", "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]

FAILURE_LINE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|Segmentation|Aborted")
SEED_ARG = re.compile(r"^\+seed=\d+$")
RANDOM_RESET_ARG = "+verilator+rand+reset+2"


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs)


def with_rtl(files, swaps):
    moved = []
    for name in files:
        for prefix, folder in swaps:
            if name.startswith(prefix):
                name = str(folder / name[len(prefix):])
                break
        moved.append(name)
    return moved


def read_benches(root, swaps):
    """Each bench with its sources, include folders, top, period and plusargs
    entries."""
    benches = []
    models = sorted(str(path.relative_to(root)) for path in root.glob(MODELS))
    for item in CONFIGS:
        config = tomllib.loads((root / f"signoff/{item['level']}.toml").read_text())
        design = json.loads((root / config["design"]).read_text())
        rtl = with_rtl(design["files"], swaps)
        period = design["clocks"][0]["period_ns"]
        listed = []
        if item["design_bench"]:
            listed.append(design["bench"])
        if item["extra_benches"]:
            listed += config.get("extra_bench", [])
        for bench in listed:
            benches.append({"name": bench["top"] + item["suffix"], "top": bench["top"],
                            "sources": rtl + models + bench["files"],
                            "inc": design.get("inc", []) + bench.get("inc", []), "period": period,
                            "entries": bench["plusargs"]})
    return benches


def build(root, bench, builds, jobs):
    """Build a bench once; a rebuild only follows a change of its sources."""
    work = builds / bench["name"]
    binary = work / "obj" / "bench"
    missing = [name for name in bench["sources"] + bench["inc"] if not (root / name).exists()]
    if missing:
        print(f"regress: {bench['name']} names {len(missing)} missing files, first {missing[0]}", flush=True)
        return None
    command = VERILATOR + ["--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
                           "-j", str(jobs)] + [f"+incdir+{name}" for name in bench["inc"]] + bench["sources"]

    # Hash the included files too, since a change there must rebuild
    digest = hashlib.sha256(" ".join(command).encode())
    for name in bench["sources"]:
        digest.update((root / name).read_bytes())
    for folder in bench["inc"]:
        for path in sorted((root / folder).glob("*.sv*")):
            digest.update(path.name.encode() + path.read_bytes())
    stamp = work / "stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"regress: {bench['name']} is built", flush=True)
        return binary
    work.mkdir(parents=True, exist_ok=True)
    print(f"regress: building {bench['name']} from {len(bench['sources'])} files", flush=True)
    start = time.monotonic()
    (work / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(work / "build.log", "w") as log:
        status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.is_file():
        print(f"regress: {bench['name']} does not build, see {work / 'build.log'}", flush=True)
        return None
    stamp.write_text(digest.hexdigest())
    print(f"regress: {bench['name']} built in {time.monotonic() - start:.0f} s", flush=True)
    return binary


def plan_runs(bench, seeds, first_seed):
    """Every entry at every seed. An entry that repeats an earlier one but for
    its seed takes the next block of seeds, so that no run is made twice."""
    runs = []
    blocks = {}
    for entry in bench["entries"]:
        plusargs = entry.split()
        if not any(SEED_ARG.match(arg) for arg in plusargs):
            plusargs.append("+seed=1")
        others = [arg for arg in plusargs if not SEED_ARG.match(arg)]
        key = " ".join(others)
        block = blocks.get(key, 0)
        blocks[key] = block + 1
        for index in range(seeds):
            seed = first_seed + block * seeds + index
            simulator_seed = seed if RANDOM_RESET_ARG in others else 1
            arguments = [f"+verilator+seed+{simulator_seed}"]
            arguments += [f"+seed={seed}" if SEED_ARG.match(arg) else arg for arg in plusargs]
            arguments.append(f"+period_ns={bench['period']}")
            runs.append({"bench": bench["name"], "run": run_name(plusargs), "seed": seed, "arguments": arguments})
    return runs


def limit_child():
    resource.setrlimit(resource.RLIMIT_CORE, (0, 0))
    resource.setrlimit(resource.RLIMIT_FSIZE, (50_000_000, 50_000_000))


def verdict(status, text):
    """PASS as the sign-off command judges a run, else the first failing line."""
    lines = [line for line in text.splitlines() if line.strip()]
    for line in lines:
        if FAILURE_LINE.search(line):
            return "FAIL", line.strip()
    if status != 0:
        return "FAIL", f"exit {status}"
    closing = [line for line in lines if not line.startswith("- ") and not line.startswith("FIGURE ")]
    if not closing or closing[-1].strip() != "BENCH PASS":
        return "FAIL", "last line: " + (closing[-1].strip() if closing else "none")
    return "PASS", ""


def simulate(root, binary, run, logs, timeout):
    log_path = logs / run["bench"] / f"{run['run']}.seed{run['seed']}.log"
    log_path.parent.mkdir(parents=True, exist_ok=True)
    command = [str(binary)] + run["arguments"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write("# " + shlex.join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                   preexec_fn=limit_child, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    seconds = time.monotonic() - start
    if status is None:
        result, line = "HUNG", f"no end within {timeout} s"
    else:
        result, line = verdict(status, log_path.read_text(errors="replace"))
    return dict(run, result=result, seconds=seconds, line=line, log=str(log_path))


def write_table(path, results):
    with open(path, "w") as table:
        table.write("bench\trun\tseed\tresult\tseconds\tfirst failing line\n")
        for result in results:
            line = result["line"].replace("\t", " ")
            table.write(f"{result['bench']}\t{result['run']}\t{result['seed']}\t{result['result']}\t"
                        f"{result['seconds']:.1f}\t{line}\n")


def summarize(results, benches):
    lines = [f"{'bench':<24} {'run':<46} {'passed':>8}  failing or hung seeds"]
    for bench in benches:
        names = []
        for result in results:
            if result["bench"] == bench["name"] and result["run"] not in names:
                names.append(result["run"])
        for name in names:
            rows = [r for r in results if r["bench"] == bench["name"] and r["run"] == name]
            passed = sum(r["result"] == "PASS" for r in rows)
            missed = " ".join(f"{r['seed']}{'' if r['result'] == 'FAIL' else ' (hung)'}"
                              for r in rows if r["result"] != "PASS")
            lines.append(f"{bench['name']:<24} {name:<46} {passed:>3} of {len(rows):<3} {missed}")
    failed = sum(r["result"] == "FAIL" for r in results)
    hung = sum(r["result"] == "HUNG" for r in results)
    passed = len(results) - failed - hung
    lines.append(f"regress: {passed} passed, {failed} failed, {hung} hung of {len(results)} runs")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--seeds", type=int, default=96)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds of wall time for one run")
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"), help="folder of the RTL files")
    parser.add_argument("--only", action="append", default=[], help="bench top, or bench:run name prefix")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/regress"))
    parser.add_argument("--builds", type=pathlib.Path, help="folder of the bench builds, by default under --out")
    args = parser.parse_args()
    root = pathlib.Path(__file__).resolve().parent.parent

    # Build each bench once
    benches = read_benches(root, [("rtl/", args.rtl)])
    if args.only:
        benches = [b for b in benches if any(item.split(":")[0] == b["name"] for item in args.only)]
    if not benches:
        print("regress: no bench selected")
        return 1
    out = args.out if args.out.is_absolute() else root / args.out
    out.mkdir(parents=True, exist_ok=True)
    builds = args.builds or out / "build"
    builds = builds if builds.is_absolute() else root / builds
    binaries = {}
    for bench in benches:
        binaries[bench["name"]] = build(root, bench, builds, args.jobs)
        if binaries[bench["name"]] is None:
            return 1

    # Plan the runs
    runs = []
    for bench in benches:
        for run in plan_runs(bench, args.seeds, args.first_seed):
            wanted = [item.split(":", 1)[1] for item in args.only if item.startswith(bench["name"] + ":")]
            if not wanted or any(run["run"].startswith(prefix) for prefix in wanted):
                runs.append(run)
    if not runs:
        print("regress: no run selected")
        return 1
    logs = out / "logs"
    print(f"regress: {len(runs)} runs, {args.jobs} at a time, {args.timeout:g} s each at most", flush=True)

    # Run them side by side
    results = []
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, root, binaries[run["bench"]], run, logs, args.timeout) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results.append(result)
            if result["result"] != "PASS":
                print(f"regress: {result['result']} {result['bench']} {result['run']} seed {result['seed']}: "
                      f"{result['line']}", flush=True)
            if len(results) % 50 == 0 or len(results) == len(runs):
                print(f"regress: {len(results)} of {len(runs)} runs done in {time.monotonic() - start:.0f} s",
                      flush=True)

    # Table and summary in plan order
    order = {(r["bench"], r["run"], r["seed"]): i for i, r in enumerate(runs)}
    results.sort(key=lambda r: order[(r["bench"], r["run"], r["seed"])])
    write_table(out / "regress.tsv", results)
    summary = summarize(results, benches)
    (out / "summary.txt").write_text(summary)
    print(summary, end="")
    print(f"regress: table in {out / 'regress.tsv'}")
    return 0 if all(r["result"] == "PASS" for r in results) else 1


if __name__ == "__main__":
    sys.exit(main())
