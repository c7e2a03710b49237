"""Flat timing of the routed level in OpenSTA, held to the sign-off command's slack.

Reads the sign-off run's netlist and extracted parasitics, times each mode at each
corner in a session of its own, and compares worst setup and hold slack with the
figures in the run's report.json. Fails on a missing input, an unannotated net, an
unparsed result, or a difference over the tolerance.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULT = re.compile(r"^flat_sta (\S+) (\S+) setup_ns (\S+) hold_ns (\S+) setup_tns_ns (\S+) hold_tns_ns (\S+)$", re.M)
UNANNOTATED = re.compile(r"^Found (\d+) unannotated drivers with loads", re.M)
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers$", re.M)


def find_figure(tree, key):
    """First value under the key anywhere in the report."""
    if isinstance(tree, dict):
        if key in tree and isinstance(tree[key], (int, float)):
            return tree[key]
        for value in tree.values():
            found = find_figure(value, key)
            if found is not None:
                return found
    elif isinstance(tree, list):
        for value in tree:
            found = find_figure(value, key)
            if found is not None:
                return found
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder (report.json, layout/, parasitics/)")
    parser.add_argument("--config", default=os.path.join(PROJECT_DIR, "signoff", "vpc.toml"))
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--spef-dir", help="parasitics folder, default RUN/parasitics")
    parser.add_argument("--work", required=True, help="folder for the logs")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    failures = []
    report_path = os.path.join(args.run, "report.json")
    netlist = os.path.join(args.run, "layout", "final.v")
    spef_dir = args.spef_dir or os.path.join(args.run, "parasitics")
    for path in (report_path, netlist, args.config):
        if not os.path.isfile(path):
            print(f"flat_sta: FAIL, cannot read {path}")
            return 1
    with open(report_path) as handle:
        report = json.load(handle)
    with open(args.config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        print(f"flat_sta: FAIL, no [[mode]] in {args.config}")
        return 1
    # The sign-off run names its corners SS and FF, and extracts one SPEF for each
    libs = {"SS": args.slow_libs, "FF": args.fast_libs}

    print(f"flat_sta: {netlist}, parasitics from {spef_dir}, tolerance {args.tolerance_ps} ps")
    print(f"{'mode':6} {'corner':6} {'check':6} {'sta ns':>9} {'signoff ns':>10} {'diff ps':>8}  verdict")
    for mode in modes:
        for corner in ("SS", "FF"):
            log = os.path.join(args.work, f"{mode['name']}_{corner}.log")
            env = dict(os.environ,
                       VPC_NETLIST=netlist,
                       VPC_SPEF=os.path.join(spef_dir, f"{corner}.spef"),
                       VPC_LIBS=libs[corner],
                       VPC_SDC=" ".join(mode["sdc"]),
                       VPC_MODE=mode["name"],
                       VPC_CORNER=corner)
            with open(log, "w") as handle:
                status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                         os.path.join(PROJECT_DIR, "scripts", "flat_sta.tcl")],
                                        cwd=PROJECT_DIR, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
            with open(log) as handle:
                text = handle.read()
            match = RESULT.search(text)
            if status != 0 or not match:
                tail = text.strip().splitlines()[-3:]
                failures.append(f"{mode['name']} {corner}: sta exit {status}, no result line ({' | '.join(tail)})")
                continue
            for pattern, what in ((UNANNOTATED, "unannotated"), (PARTIAL, "partially unannotated")):
                found = pattern.search(text)
                if not found:
                    failures.append(f"{mode['name']} {corner}: no count of {what} drivers in {log}")
                elif int(found.group(1)):
                    failures.append(f"{mode['name']} {corner}: {found.group(1)} {what} drivers")
            measured = {"setup": float(match.group(3)), "hold": float(match.group(4))}
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode['name']}_{corner}_ns"
                reference = find_figure(report, key)
                if reference is None:
                    failures.append(f"{mode['name']} {corner}: no figure {key} in {report_path}")
                    continue
                diff = (measured[check] - reference) * 1000.0
                verdict = "agrees" if abs(diff) <= args.tolerance_ps else "DIFFERS"
                if verdict != "agrees":
                    failures.append(f"{mode['name']} {corner} {check}: sta {measured[check]:.4f} ns, "
                                    f"signoff {reference:.4f} ns, {diff:+.1f} ps")
                print(f"{mode['name']:6} {corner:6} {check:6} {measured[check]:9.4f} {reference:10.4f} {diff:+8.1f}  {verdict}")
    if failures:
        for failure in failures:
            print(f"flat_sta: {failure}")
        print(f"flat_sta: FAIL, {len(failures)} problems")
        return 1
    print("flat_sta: PASS, flat sta agrees with the sign-off slack in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
