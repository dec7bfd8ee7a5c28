#!/usr/bin/env python3
"""Planted faults of revision 2.1."""

import argparse
import json
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = "build/eco/src"
LANE_LOST = "assign lane_lost = aligned && !leaving && port_enable && (|(~band_lock & lane_enable));"
COUNTED = "error_counted <= align_error || (lane_lost_counted && !error_counted);"

# Each fault is one change of one RTL file: the text as patched, then as planted
FAULTS = {
    "no_port_enable": ("rxa_deskew.sv", LANE_LOST, LANE_LOST.replace("port_enable && ", "")),
    "no_leaving": ("rxa_deskew.sv", LANE_LOST, LANE_LOST.replace("!leaving && ", "")),
    "no_lane_enable": ("rxa_deskew.sv", LANE_LOST, LANE_LOST.replace(" & lane_enable", "")),
    "extra_count": ("rxa_deskew.sv", COUNTED, "error_counted <= align_error || lane_lost_counted;"),
    "no_lock_loss_count": ("rxa_deskew.sv", COUNTED, "error_counted <= align_error;"),
    "loss_limit_4": ("rxa_pkg.sv", "LOSS_LIMIT_RESET = 4'd5;", "LOSS_LIMIT_RESET = 4'd4;"),
    # The lane's copy alone is 26 bits wide, so the other copies stay right
    "limit_lost_in_core_reset": ("rxa_config_sync.sv", "        core_value <= ring_value;",
                                 "        core_value <= core_started || WIDTH != 26 ? ring_value"
                                 " : {ring_value[WIDTH-1:10], RESET_VALUE[9:6], ring_value[5:0]};"),
    "mutant_97": ("rxa_lock_machine.sv", "word_in_group < LAST_WORD - 7'd2", "1'b0"),
    "mutant_30": ("rxa_marker_search.sv", "assign window_searched = window_valid && enable;",
                  "assign window_searched = window_valid && 1'b1;"),
    "mutant_top_20": ("rxa_marker_search.sv", ".enable(window_searched || !reset_n),",
                      ".enable(window_searched || 1'b1),"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/planted"))
    args = parser.parse_args()
    out = args.out if args.out.is_absolute() else ROOT / args.out
    copy = out / args.fault
    source = ROOT / SOURCE
    if not (source / "rtl").is_dir():
        sys.exit(f"plant: {SOURCE} holds no patched sources, run make eco-src first")

    # Copy the patched sources
    if copy.exists():
        shutil.rmtree(copy)
    for folder in ("rtl", "model", "tb", "tests"):
        shutil.copytree(source / folder, copy / folder)

    # Change the one line, which must stand exactly once
    name, patched, planted = FAULTS[args.fault]
    target = copy / "rtl" / name
    text = target.read_text()
    if text.count(patched) != 1:
        sys.exit(f"plant: {args.fault}: the patched text stands {text.count(patched)} times in rtl/{name}")
    target.write_text(text.replace(patched, planted))
    print(f"plant: {args.fault}: rtl/{name} changed in {copy.relative_to(ROOT)}")

    # Write a design file and a configuration of the top that name the copy
    relative = str(copy.relative_to(ROOT)) + "/"
    design = json.loads((ROOT / "designs/ludhiana_rxa_eco.json").read_text())
    design["files"] = [path.replace(SOURCE + "/", relative) for path in design["files"]]
    design["bench"]["files"] = [path.replace(SOURCE + "/", relative) for path in design["bench"]["files"]]
    design["model"] = design["model"].replace(SOURCE + "/", relative)
    design_path = out / f"{args.fault}.json"
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    config = (ROOT / "signoff/ludhiana_rxa_eco.toml").read_text()
    config = config.replace("designs/ludhiana_rxa_eco.json", str(design_path.relative_to(ROOT)))
    config = config.replace(SOURCE + "/", relative)
    (out / f"{args.fault}.toml").write_text(config)
    print(f"plant: {args.fault}: top configuration {(out / f'{args.fault}.toml').relative_to(ROOT)}")


if __name__ == "__main__":
    main()
