# Bench latency and rate check

import argparse
import json
import os
import re
import sys
import tomllib

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CASE_DONE = re.compile(
    r"^\[(?P<run>[^\]]+)\] (?P<pass>.+), cycle \d+: case (?P<case>.+?) done in \d+ cycles: "
    r"(?P<setup_count>\d+) setup slots, \d+ clip records, setup latency max (?P<setup>\d+) mean [0-9.]+, "
    r"lone clip latency max (?P<clip>\d+) over (?P<clip_count>\d+), queued clip max (?P<queued>\d+)")
STEADY_WINDOW = re.compile(r"steady window cycles (\d+) to (\d+), (\d+) setup primitives")
RATE_FIGURE = re.compile(r"^FIGURE prims_per_cycle ([0-9.]+)$", re.M)
RUN_NAME = re.compile(r"^run\.(test=)?|\.log$")

# Passes of the bench that apply backpressure or a reset, and why their latency is not judged
BACKPRESSURE_PASSES = (
    (re.compile(r"^mix under backpressure$"), "setup credits in bursts, clip_ready random"),
    (re.compile(r"^credits$"), "setup credits held"),
    (re.compile(r", clip_ready toggling$"), "clip_ready toggling"),
    (re.compile(r", clip_ready mostly low$"), "clip_ready mostly low"),
    (re.compile(r"^reset_pre, reset of \d+ cycles$"), "cut by a core reset"),
    (re.compile(r"^reset_post$"), "setup credits held after a core reset"),
    # The late change's bench (sample position tests)
    (re.compile(r", setup credits late$"), "setup credits in bursts"),
    (re.compile(r"^core reset of \d+ cycles$"), "cut by a core reset"),
    (re.compile(r"^(write in the first cycle after|pattern written before) a core reset$"), "cut by a core reset"),
)

# Passes that run with prompt setup credits and clip_ready high
FREE_PASSES = (
    re.compile(r"^workload( without polls| with status polls)?$"),
    re.compile(r"^mix(_front|_nocull)?$"),
    re.compile(r"^clip_(strip|burst), clip_ready high$"),
    re.compile(r"^release$"),
    re.compile(r"^config_change$"),
    re.compile(r"^cfg_reset after an (odd|even) number of writes$"),
    re.compile(r"^power-up, (configuration|core) first$"),
    re.compile(r"^arith_\d+$"),
    re.compile(r"^guard_edges_\d+$"),
    # The late change's bench: prompt credits and clip_ready high, resets (if any) before the case starts
    re.compile(r"^standard pattern$"),
    re.compile(r"^sample \d+ alone, [0-9a-f]{8}$"),
    re.compile(r"^bit \d+ flipped, [0-9a-f]{8}$"),
    re.compile(r"^samples against centers, [0-9a-f]{8}$"),
    re.compile(r"^CULL_CTRL\[4\] clear$"),
    re.compile(r"^frozen case small after a pattern change$"),
    re.compile(r"^edges, pixel \(-?\d+, -?\d+\)$"),
    re.compile(r"^point on a sample, zero area culled$"),
    re.compile(r"^samples at offsets 0 and 15$"),
    re.compile(r"^random boxes, [0-9a-f]{8}$"),
    re.compile(r"^[0-9a-f]{8} to [0-9a-f]{8} at \d+% of the vertices(, with valid gaps)?$"),
    re.compile(r"^configuration reset at \d+% of the vertices$"),
    re.compile(r"^CULL_CTRL 00 to 10 at \d+% of the vertices$"),
    re.compile(r"^(reset value|read back|write decode|address bits and aliases|reads in traffic|power-up value)$"),
    re.compile(r"^configuration reset after (one|two) SAMPLE_POS writes?$"),
    re.compile(r"^CULL_CTRL written alone after the configuration reset$"),
    re.compile(r"^core reset close to a take$"),
    re.compile(r"^core reset -?\d+ cycles from the acknowledge of [0-9a-f]{8}$"),
    re.compile(r"^(write|read) waiting through a configuration reset$"),
    re.compile(r"^write in flight at a configuration reset$"),
)


class Unreadable(Exception):
    pass


def progress(message):
    print(f"Bench latency: {message}", flush=True)


def read_limits(path):
    """Take the latency and rate targets from the goals of the limits file."""
    try:
        with open(path, "rb") as file:
            goals = {goal["figure"]: goal for goal in tomllib.load(file).get("goal", [])}
        return goals["bench_latency_max_cycles"]["max"], goals["bench_prims_per_cycle"]["min"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"no latency and rate goals in {path}: {error}")


def read_runs(path):
    """Each bench run of design.json: its log's name and the tests that it runs, in order.

    A run's plusargs are '+key=value' words; its log is named run.WORDS.log, the words
    joined by commas without their '+', with a path value cut to its last part."""
    try:
        with open(path) as file:
            plusargs = json.load(file)["bench"]["plusargs"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise Unreadable(f"no bench runs in {path}: {error}")
    runs = []
    for entry in plusargs:
        words = [word.lstrip("+") for word in entry.split()]
        tests = []
        parts = []
        for word in words:
            key, _, value = word.partition("=")
            if key == "test":
                tests = value.split(",")
            parts.append(f"{key}={os.path.basename(value)}" if "/" in value else word)
        if not tests:
            raise Unreadable(f"bench run '{entry}' in {path} names no test")
        runs.append((f"run.{','.join(parts)}.log", tests))
    if not runs:
        raise Unreadable(f"no bench runs in {path}")
    return runs


def classify(pass_name):
    """Return None for a pass without backpressure, or the reason the pass is left out."""
    for pattern, reason in BACKPRESSURE_PASSES:
        if pattern.search(pass_name):
            return reason
    if any(pattern.search(pass_name) for pattern in FREE_PASSES):
        return None
    raise Unreadable(f"pass '{pass_name}' is not known to run with or without backpressure")


def check_run(path, tests, limit, failures):
    """Check each kind's latency in every case of one run, and return each test's maxima."""
    if not os.path.isfile(path):
        for run in tests:
            failures.append(f"{run}: log missing")
            print(f"  ERROR {run}: log missing")
        return {run: None for run in tests}
    with open(path, errors="replace") as file:
        lines = file.read().splitlines()
    all_maxima = {run: {"setup": None, "clip": None} for run in tests}
    cases = {run: 0 for run in tests}
    left_out = []
    for line in lines:
        match = CASE_DONE.match(line)
        if not match and re.search(r": case .+ done in ", line):
            failures.append(f"{os.path.basename(path)}: unparsed case line: {line}")
            print(f"  ERROR {os.path.basename(path)}: unparsed case line: {line}")
        if not match:
            continue
        run = match["run"]
        if run not in all_maxima:
            failures.append(f"{run}: case line of a test that the run does not list: {line}")
            print(f"  ERROR {run}: case line of a test that the run does not list")
            continue
        maxima = all_maxima[run]
        cases[run] += 1
        name = f"{match['case']} ({match['pass']})"
        try:
            reason = classify(match["pass"])
        except Unreadable as error:
            failures.append(f"{run}: {error}")
            print(f"  ERROR {run}: {error}")
            continue
        if reason:
            left_out.append(f"{name}: {reason}")
            continue
        timed = {"setup": int(match["setup_count"]) > 0, "clip": int(match["clip_count"]) > 0}
        for kind in ("setup", "clip"):
            if not timed[kind]:
                continue
            latency = int(match[kind])
            maxima[kind] = max(maxima[kind] or 0, latency)
            if latency > limit:
                failures.append(f"{run}: {kind} latency {latency} cycles in case {name}, over {limit}")
                print(f"  ERROR {run}: {kind} latency {latency} cycles in case {name}, over {limit}")
        setup = f"{match['setup']} ({match['setup_count']} slots)" if timed["setup"] else "-"
        clip = f"{match['clip']} ({match['clip_count']} lone)" if timed["clip"] else "-"
        print(f"  {name}: setup {setup}, clip {clip}, queued clip {match['queued']}")
    for text in left_out:
        print(f"  left out {text}")
    for run, count in cases.items():
        if count == 0:
            failures.append(f"{run}: no case latency line")
            print(f"  ERROR {run}: no case latency line")
    return all_maxima


def check_rate(paths, minimum, failures):
    """Recompute the workload's steady rate and hold it to the target."""
    found = []
    for path in paths:
        if not os.path.isfile(path):
            continue
        with open(path, errors="replace") as file:
            text = file.read()
        window = STEADY_WINDOW.search(text)
        figure = RATE_FIGURE.search(text)
        if window or figure:
            found.append((RUN_NAME.sub("", os.path.basename(path)), window, figure))
    if len(found) != 1 or not found[0][1] or not found[0][2]:
        failures.append(f"rate: {len(found)} runs report a steady window and its figure, expected one")
        print(f"  ERROR rate: {len(found)} runs report a steady window and its figure, expected one")
        return None
    run, window, figure = found[0]
    first, last, count = (int(value) for value in window.groups())
    rate = count / (last - first) if last > first else 0.0
    print(f"  {run}: {count} setup primitives in cycles {first} to {last}, {rate:.3f} per cycle "
          f"(bench figure {figure[1]})")
    if abs(rate - float(figure[1])) > 0.0005:
        failures.append(f"rate: {rate:.3f} from the steady window differs from the bench figure {figure[1]}")
    if rate < minimum:
        failures.append(f"rate: {rate:.3f} primitives per cycle in {run}, under {minimum}")
        print(f"  ERROR rate: {rate:.3f} primitives per cycle, under {minimum}")
    return rate


def main():
    parser = argparse.ArgumentParser(description="Hold each primitive kind's latency and the workload rate "
                                                 "in a bench run to the specification's targets")
    parser.add_argument("--runs", required=True, help="the --out folder of a signoff bench run")
    parser.add_argument("--design", default=os.path.join(PROJECT_DIR, "design.json"))
    parser.add_argument("--limits", default=os.path.join(PROJECT_DIR, "signoff", "vpc.limits.toml"))
    arguments = parser.parse_args()
    try:
        limit, minimum = read_limits(arguments.limits)
        runs = read_runs(arguments.design)
    except Unreadable as error:
        print(f"Bench latency: FAIL, cannot read the input: {error}")
        return 2

    # Check every run of the bench, in the order that design.json lists them
    logs = os.path.join(arguments.runs, "bench")
    progress(f"{len(runs)} runs in {os.path.relpath(logs)}, latency at most {limit} cycles without "
             f"backpressure, rate at least {minimum} primitives per cycle")
    progress("clip latency is to a lone request's first beat. Waiting behind the clip port counts as that "
             "port's backpressure (specification, section Latency and throughput), so queued requests are "
             "shown and not judged")
    failures = []
    maxima = {}
    paths = []
    for log, tests in runs:
        path = os.path.join(logs, log)
        paths.append(path)
        progress(f"run {RUN_NAME.sub('', log)}")
        maxima.update(check_run(path, tests, limit, failures))

    # Recompute the rate of the workload run
    progress("workload rate")
    rate = check_rate(paths, minimum, failures)

    # Summarize each kind per run
    progress("maximum latency per run, without backpressure (- where none was timed)")
    print(f"  {'run':<20} {'setup':>6} {'clip':>6}")
    for name, run_maxima in maxima.items():
        if run_maxima is None:
            print(f"  {name:<20} {'missing':>6}")
            continue
        print(f"  {name:<20} " + " ".join(f"{'-' if run_maxima[kind] is None else run_maxima[kind]:>6}"
                                          for kind in ("setup", "clip")))
    for kind, noun in (("setup", "setup-bound"), ("clip", "clip-bound")):
        if not any(run_maxima and run_maxima[kind] is not None for run_maxima in maxima.values()):
            failures.append(f"no {noun} primitive was timed without backpressure")

    if failures:
        for failure in failures:
            print(f"  FAILED {failure}")
        more = f", and {len(failures) - 1} more" if len(failures) > 1 else ""
        print(f"Bench latency: FAIL, {failures[0]}{more}")
        return 1
    worst = {kind: max(run_maxima[kind] for run_maxima in maxima.values() if run_maxima[kind] is not None)
             for kind in ("setup", "clip")}
    print(f"Bench latency: PASS, setup at most {worst['setup']} and clip at most {worst['clip']} cycles "
          f"(limit {limit}) in {len(maxima)} tests of {len(runs)} runs, workload rate {rate:.3f} per cycle (at least {minimum})")
    return 0


sys.exit(main())
