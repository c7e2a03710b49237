#!/usr/bin/env python3
"""Flow stage stamps by content

A new checkout gives every source a new date, so make would redo every flow
stage. This script keeps, for each stage, a hash of the files that the stage
reads. Before a run it touches the results of each stage whose inputs are
unchanged in content (and whose earlier stages are unchanged too), so that make
keeps them; after a run it records the hashes of the stages that finished.
"""

import argparse
import hashlib
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Project inputs of each stage, on top of the stages before it
STAGES = [
    ("synth", ["design.json", "rtl", "constraints/vpc_flow.sdc", "constraints/vpc_ports.sdc",
               "constraints/vpc_scan_ports.sdc", "constraints/vpc_common.sdc", "flow/vpc/config.mk",
               "flow/lib/synth_keep.tcl", "Makefile"], ["1_", "clock_period", "mem.json"]),
    ("floorplan", ["flow/vpc/floorplan.tcl", "flow/vpc/pin_order.csv", "flow/vpc/pdn.tcl", "flow/lib/outline.tcl", "flow/lib/scan_swap.tcl",
                   "flow/lib/units.tcl"], ["2_"]),
    ("place", ["flow/vpc/place.tcl", "flow/vpc/place_pre.tcl", "flow/vpc/place_detail.tcl",
               "flow/lib/scan_stitch.tcl", "flow/lib/region_members.tcl", "flow/lib/padding.tcl",
               "flow/lib/dont_touch.tcl"], ["3_", "scan_chains"]),
    ("cts", ["flow/vpc/backend.mk", "flow/vpc/cts_pre.tcl", "flow/vpc/cts_post.tcl", "flow/lib/clock_tap.tcl",
             "flow/lib/clock_leaves.tcl", "flow/lib/clock_points.tcl", "flow/lib/port_balance.tcl", "flow/lib/register_tree.tcl",
             "flow/lib/scan_restitch.tcl"], ["4_"]),
    ("route", ["flow/vpc/grt_pre.tcl"], ["5_"]),
    ("finish", ["flow/vpc/final_pre.tcl"], ["6_"]),
]


def files_of(names):
    for name in names:
        path = ROOT / name
        if path.is_dir():
            yield from sorted(item for item in path.rglob("*") if item.is_file())
        else:
            yield path


def stage_hashes():
    """Each stage's hash, chained through the stages before it."""
    digest = hashlib.sha256()
    digest.update(os.environ.get("FLOW_VARIANT", "").encode())
    hashes = {}
    for name, inputs, _ in STAGES:
        for path in files_of(inputs):
            digest.update(str(path.relative_to(ROOT)).encode())
            digest.update(path.read_bytes())
        hashes[name] = digest.hexdigest()
    return hashes


def outputs(folders, prefixes):
    for folder in folders:
        for path in sorted(folder.glob("*")) if folder.is_dir() else []:
            if path.is_file() and any(path.name.startswith(prefix) for prefix in prefixes):
                yield path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["keep", "record"])
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--upto", choices=[name for name, _, _ in STAGES], help="last stage that the run made")
    args = parser.parse_args()
    folders = [args.results, args.logs, args.reports]
    stamps = args.results / "stamps"
    hashes = stage_hashes()

    # Record the stages that the run made, and forget the later ones, whose results are older
    if args.action == "record":
        stamps.mkdir(parents=True, exist_ok=True)
        made = True
        for name, _, prefixes in STAGES:
            if made and any(path.suffix == ".odb" for path in outputs([args.results], prefixes)):
                (stamps / name).write_text(hashes[name] + "\n")
                print(f"restamp: recorded {name}")
            else:
                (stamps / name).unlink(missing_ok=True)
            if name == args.upto:
                made = False
        return 0

    # Touch unchanged stages in order, each later than the one before
    now = time.time()
    for index, (name, _, prefixes) in enumerate(STAGES):
        stamp = stamps / name
        if not stamp.exists() or stamp.read_text().strip() != hashes[name]:
            # Remove this stage's results and the later ones, since make goes by dates and
            # would keep a result whose inputs changed only in content
            for later, _, later_prefixes in STAGES[index:]:
                for path in outputs(folders, later_prefixes):
                    path.unlink()
                (stamps / later).unlink(missing_ok=True)
            print(f"restamp: {name} and later stages will run again (inputs changed or not recorded)")
            return 0
        when = now + index
        for path in outputs(folders, prefixes):
            os.utime(path, (when, when))
        print(f"restamp: {name} kept, its inputs are unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
