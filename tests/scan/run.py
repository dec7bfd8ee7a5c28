#!/usr/bin/env python3
"""Scan shift through every chain of the placed netlists."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HOOK = ROOT / "tools" / "netlist_sim.sh"
LANE_CHAINS = 6
TOP_CHAINS = 56

CHAIN_LINE = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+[0-9.]+\s")
CELL_FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:L|SL)(\s)", re.MULTILINE)


def chain_lengths(report):
    lengths = {}
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def chain_flops(report, chain):
    flops = []
    inside = False
    for line in report.read_text().splitlines():
        if line.startswith("chain "):
            inside = line == f"chain {chain}"
        elif inside and line.strip():
            flops.append(line.strip())
    return flops


def simulation_netlist(source, target):
    # The kit models its cells in RVT only. LVT and SLVT cells have the same
    # functions, so the copy names them as RVT.
    target.write_text(CELL_FLAVOUR.sub(r"\1R\2", source.read_text()))


def cut_scan_input(netlist, flop):
    name = "\\" + flop.replace("\\", "") + " "
    text = netlist.read_text()
    start = text.index(name)
    end = text.index(");", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
    netlist.write_text(text[:start] + cell + text[end:])


def kit_models():
    platform = pathlib.Path(os.environ.get("PLATFORM_DIR",
                                           pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"))
    models = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not models:
        sys.exit(f"scan: no cell models under {platform}")
    return models


def simulate(work, top, sources, lengths):
    work.mkdir(parents=True, exist_ok=True)
    lengths_file = work / "chains.hex"
    lengths_file.write_text("".join(f"{lengths[chain]:x}\n" for chain in sorted(lengths)))
    files = work / "files.f"
    files.write_text("".join(f"{source}\n" for source in sources))
    log = work / "sim.log"
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run([str(HOOK), str(files), top, f"+chains={lengths_file}"],
                                stdout=output, stderr=subprocess.STDOUT, cwd=ROOT)
    lines = log.read_text().splitlines()
    chains = [line for line in lines if re.match(r"^(PASS|FAIL) chain ", line)]
    summary = [line for line in lines if re.match(r"^\d+ passed, \d+ failed$", line)]
    passed = result.returncode == 0 and summary == [f"{len(lengths)} passed, 0 failed"]
    return passed, chains, time.time() - start, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--lane-netlist", help="partition netlist, by default the placed one")
    parser.add_argument("--top-netlist", help="top netlist, by default the placed one")
    parser.add_argument("--work", default="work_scan", help="work folder under the build folder")
    args = parser.parse_args()
    build = (ROOT / args.build).resolve()
    work = build / args.work
    lane_report = build / "rxa_lane" / "reports" / "scan_chains.rpt"
    top_report = build / "ludhiana_rxa" / "reports" / "scan_chains.rpt"
    lane_source = (ROOT / args.lane_netlist) if args.lane_netlist else build / "rxa_lane" / "4_place.v"
    top_source = (ROOT / args.top_netlist) if args.top_netlist else build / "ludhiana_rxa" / "4_place.v"
    for path in (lane_report, top_report, lane_source, top_source):
        if not path.exists():
            sys.exit(f"scan: {path} is missing; place both levels first")
    models = kit_models()
    checker = ROOT / "tests" / "scan" / "scan_chain_check.sv"
    physical = ROOT / "tests" / "scan" / "physical_cells.sv"
    passed = 0
    failed = 0

    # Take the chain lengths from the stitching reports
    lane_lengths = chain_lengths(lane_report)
    top_lengths = chain_lengths(top_report)
    if sorted(lane_lengths) != list(range(LANE_CHAINS)):
        sys.exit(f"scan: {lane_report} lists chains {sorted(lane_lengths)}")
    for chain in range(8 * LANE_CHAINS):
        top_lengths[chain] = lane_lengths[chain % LANE_CHAINS]
    if sorted(top_lengths) != list(range(TOP_CHAINS)):
        sys.exit(f"scan: {top_report} lists chains {sorted(top_lengths)}")

    # Prepare the netlists
    work.mkdir(parents=True, exist_ok=True)
    lane_netlist = work / "rxa_lane.v"
    top_netlist = work / "ludhiana_rxa.v"
    simulation_netlist(lane_source, lane_netlist)
    simulation_netlist(top_source, top_netlist)
    lane_sources = [lane_netlist, physical, *models, checker, ROOT / "tests" / "scan" / "rxa_lane_scan_tb.sv"]
    top_sources = [top_netlist, lane_netlist, physical, *models, ROOT / "tb" / "models" / "fakeregfile_128x64.sv",
                   checker, ROOT / "tests" / "scan" / "ludhiana_rxa_scan_tb.sv"]

    # Shift through each level
    runs = [("rxa_lane", "rxa_lane_scan_tb", lane_sources, lane_lengths),
            ("ludhiana_rxa", "ludhiana_rxa_scan_tb", top_sources, top_lengths)]
    for level, top, sources, lengths in runs:
        print(f"scan: shifting {len(lengths)} chains of {level}", flush=True)
        ok, chains, seconds, log = simulate(work / level, top, sources, lengths)
        for line in chains:
            print(f"  {line}")
        if ok:
            passed += 1
            print(f"PASS {level}: {len(lengths)} chains in {seconds:.1f} s")
        else:
            failed += 1
            print(f"FAIL {level}: see {log}")

    # Check that a cut chain fails
    broken_chain = 2
    flops = chain_flops(lane_report, broken_chain)
    if flops:
        cut = flops[len(flops) // 2]
        broken_netlist = work / "rxa_lane_cut.v"
        simulation_netlist(lane_source, broken_netlist)
        cut_scan_input(broken_netlist, cut)
        print(f"scan: shifting the lane with chain {broken_chain} cut at {cut.replace(chr(92), '')}", flush=True)
        sources = [broken_netlist, *lane_sources[1:]]
        ok, chains, seconds, log = simulate(work / "rxa_lane_cut", "rxa_lane_scan_tb", sources, lane_lengths)
        caught = [line for line in chains if line.startswith("FAIL")]
        if not ok and caught == [line for line in chains if line.startswith(f"FAIL chain {broken_chain}:")] and caught:
            passed += 1
            print(f"PASS cut chain: the shift fails on chain {broken_chain} alone")
        else:
            failed += 1
            print(f"FAIL cut chain: the shift did not single out chain {broken_chain} (see {log})")
    else:
        failed += 1
        print(f"FAIL cut chain: {lane_report} lists no flops for chain {broken_chain}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
