# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STARTED = time.monotonic()
CORE_CHAINS = 7
CHAIN_CLOCKS = ["clk"] * CORE_CHAINS + ["cfg_clk"]
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CHAIN_RESULT = re.compile(r"^scan shift: chain (\d+) on \w+: .*?(?:first wrong flop at position (\d+) \((.*)\)|every flop)", re.M)
TOTALS = re.compile(r"^scan shift: totals: (\d+) of (\d+) chains wrong, (\d+) of (\d+) flops wrong, "
                    r"(\d+) of (\d+) output bits wrong$", re.M)
BENCH = os.path.join(PROJECT_DIR, "tb", "scan_shift_tb.sv")
MODELS = sorted(glob.glob(os.path.join(PROJECT_DIR, "tb", "models", "*.sv")))
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
tag = "scan"


class ScanError(Exception):
    pass


def say(text):
    print(f"{tag} [{time.monotonic() - STARTED:6.1f} s] {text}", flush=True)


def plain(name):
    """Instance name without Verilog or database escapes, for matching the two."""
    return name.replace("\\", "").strip()


def reference(identifier):
    """Identifier as written in the netlist, ready for a hierarchical path."""
    return identifier + " " if identifier.startswith("\\") else identifier


def read_chains(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not lines[0].startswith("#"):
        raise ScanError(f"{path} has no header line")
    chains = []
    index = 1
    while index < len(lines):
        fields = lines[index].split()
        if len(fields) != 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise ScanError(f"{path} line {index + 1} is not a chain line: {lines[index]}")
        length = int(fields[3])
        names = lines[index + 1:index + 1 + length]
        if length == 0 or len(names) != length or any(name.startswith("chain ") for name in names):
            raise ScanError(f"{path}: chain {fields[1]} does not list {length} flops")
        chains.append({"index": int(fields[1]), "clock": fields[2], "flops": [plain(name) for name in names]})
        index += 1 + length
    return chains


def check_chains(chains, flops):
    """Hold the chain list to the scan flops of the netlist."""
    expected = list(range(len(CHAIN_CLOCKS)))
    if [chain["index"] for chain in chains] != expected:
        raise ScanError(f"chains {[chain['index'] for chain in chains]} listed, {expected} expected")
    for chain in chains:
        if chain["clock"] != CHAIN_CLOCKS[chain["index"]]:
            raise ScanError(f"chain {chain['index']} is on {chain['clock']}, not {CHAIN_CLOCKS[chain['index']]}")
    listed = [name for chain in chains for name in chain["flops"]]
    if len(set(listed)) != len(listed):
        raise ScanError(f"{len(listed) - len(set(listed))} flops listed twice")
    unknown = [name for name in listed if name not in flops]
    if unknown:
        raise ScanError(f"{len(unknown)} listed flops are not scan flops of the netlist, for example {unknown[0]}")
    unlisted = sorted(set(flops) - set(listed))
    if unlisted:
        raise ScanError(f"{len(unlisted)} scan flops of the netlist are on no chain, for example {unlisted[0]}")
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    say(f"{len(chains)} chains of {lengths} flops, {len(listed)} in all, the same scan flops as the netlist")


def write_include(chains, flops, path):
    lines = [
        "// Scan chains for scan_shift_tb, from the chain list",
        "",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {max(len(chain['flops']) for chain in chains)};",
        f"localparam int FLOPS = {sum(len(chain['flops']) for chain in chains)};",
        "",
        "function automatic int chain_length(input int chain);",
        "  case (chain)",
        *[f"    {chain['index']}: return {len(chain['flops'])};" for chain in chains],
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "function automatic string chain_clock(input int chain);",
        "  case (chain)",
        *[f'    {chain["index"]}: return "{chain["clock"]}";' for chain in chains],
        '    default: return "";',
        "  endcase",
        "endfunction",
        "",
        "task automatic check_flops(input int cycle);",
    ]
    for chain in chains:
        for position, name in enumerate(chain["flops"], start=1):
            lines.append(f'  check_flop({chain["index"]}, {position}, "{name}", '
                         f'dut.{reference(flops[name])}.QN, cycle);')
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def scan_input_span(netlist, identifier):
    """Span of the net on one flop's SI pin in the netlist text."""
    header = re.compile(r"^\s*SDFH\w+\s+" + re.escape(identifier) + r"\s*\(", re.M)
    match = header.search(netlist)
    if not match:
        raise ScanError(f"flop {identifier} not found in the netlist")
    end = netlist.index(";", match.end())
    connection = re.compile(r"\.SI\(([^()]*)\)").search(netlist, match.end(), end)
    if not connection:
        raise ScanError(f"flop {identifier} has no SI connection")
    return connection.start(1), connection.end(1)


def make_fault(kind, chains, flops, netlist):
    """Bad netlist copy, and the first wrong position that each broken chain must report."""
    if kind == "cut":
        chain = chains[3]
        position = len(chain["flops"]) // 2
        name = chain["flops"][position - 1]
        start, end = scan_input_span(netlist, flops[name])
        say(f"fault cut: chain 3 cut at position {position}, {name} has its scan input "
            f"({netlist[start:end].strip()}) tied low")
        return netlist[:start] + "1'b0" + netlist[end:], {3: position}
    if kind == "swap":
        first, second = chains[1], chains[6]
        first_position = len(first["flops"]) // 3
        second_position = 2 * len(second["flops"]) // 3
        first_name = first["flops"][first_position - 1]
        second_name = second["flops"][second_position - 1]
        first_span = scan_input_span(netlist, flops[first_name])
        second_span = scan_input_span(netlist, flops[second_name])
        first_net = netlist[first_span[0]:first_span[1]]
        second_net = netlist[second_span[0]:second_span[1]]
        say(f"fault swap: scan inputs of chain 1 position {first_position} ({first_name}) and "
            f"chain 6 position {second_position} ({second_name}) swapped")
        bad = netlist
        for (start, end), net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            bad = bad[:start] + net + bad[end:]
        return bad, {1: first_position, 6: second_position}
    raise ScanError(f"no fault named {kind}")


def run(command, log, deadline):
    """Run one step, passing the bench's progress lines on, and stop it at the deadline."""
    shown = " ".join(os.path.relpath(part, PROJECT_DIR) if part.startswith(PROJECT_DIR) else part for part in command)
    say(f"running {shown}")
    with open(log, "a") as output:
        output.write(f"$ {shown}\n")
        output.flush()
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, text=True)
    with open(log) as reader:
        reader.seek(0, os.SEEK_END)
        while True:
            finished = process.poll() is not None
            for line in reader.readlines():
                if line.startswith("scan shift:") or line.startswith("cells ["):
                    say(line.rstrip())
            if finished:
                break
            if time.monotonic() > deadline:
                process.kill()
                process.wait()
                raise ScanError(f"{os.path.basename(command[0])} stopped at the time limit, see {log}")
            time.sleep(1)
    if process.returncode != 0:
        with open(log) as handle:
            for line in handle.readlines()[-10:]:
                say("  " + line.rstrip())
        raise ScanError(f"{os.path.basename(command[0])} ended with status {process.returncode}, see {log}")


def simulate(netlist_path, build, deadline):
    log = os.path.join(build, "simulation.log")
    open(log, "w").close()

    # Write the cell models
    cells = os.path.join(build, "cells.v")
    run([sys.executable, os.path.join(PROJECT_DIR, "scripts", "liberty_cells.py"), "--netlist", netlist_path,
         "--liberty-dir", LIBERTY_DIR, "--models", *MODELS, "--out", cells], log, deadline)

    # Compile and run the bench
    image = os.path.join(build, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", "-I", build,
         BENCH, netlist_path, cells, *MODELS], log, deadline)
    run(["vvp", "-n", image], log, deadline)
    with open(log) as handle:
        return handle.read()


def judge(output):
    """Pass or not, the totals, and the first wrong position of each failed chain."""
    totals = TOTALS.search(output)
    if not totals:
        raise ScanError("the simulation printed no totals")
    failed_chains, chains, wrong_flops, flops, wrong_bits, bits = (int(value) for value in totals.groups())
    passed = re.search(r"^scan shift: passed$", output, re.M) is not None
    if passed != (failed_chains == 0 and bits > 0):
        raise ScanError("the simulation's verdict and totals disagree")
    first_wrong = {int(chain): (int(position), name)
                   for chain, position, name in CHAIN_RESULT.findall(output) if position}
    summary = (f"{chains} chains, {flops} flops, {bits} bits compared at scan_out; "
               f"{failed_chains} chains, {wrong_flops} flops and {wrong_bits} bits wrong")
    return passed, summary, first_wrong


def main():
    global tag
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list that the scan stitching wrote")
    parser.add_argument("--build", required=True)
    parser.add_argument("--fault", choices=["cut", "swap"], help="simulate a bad copy, which must fail")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the whole run")
    arguments = parser.parse_args()
    if arguments.fault:
        tag = f"scan fault {arguments.fault}"
    deadline = STARTED + arguments.timeout
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    passed = False
    summary = "the simulation did not run"
    first_wrong = {}
    expected = {}
    try:
        # Read the inputs
        for path in [arguments.netlist, arguments.chains, BENCH, *MODELS]:
            if not os.path.isfile(path):
                raise ScanError(f"missing {path}")
        say(f"netlist {arguments.netlist}")
        say(f"chains {arguments.chains}")
        with open(arguments.netlist) as handle:
            netlist = handle.read()
        flops = {plain(identifier): identifier for _, identifier in SCAN_FLOP.findall(netlist)}
        chains = read_chains(arguments.chains)
        check_chains(chains, flops)

        # Make the bad copy, if asked
        netlist_path = os.path.abspath(arguments.netlist)
        if arguments.fault:
            netlist, expected = make_fault(arguments.fault, chains, flops, netlist)
            netlist_path = os.path.join(build, "netlist.v")
            with open(netlist_path, "w") as handle:
                handle.write(netlist)
        write_include(chains, flops, os.path.join(build, "scan_chains.svh"))

        # Simulate and judge
        output = simulate(netlist_path, build, deadline)
        passed, summary, first_wrong = judge(output)
    except (ScanError, OSError) as error:
        say(f"ERROR {error}")
        passed = False
        summary = f"could not complete: {error}"

    elapsed = f"{time.monotonic() - STARTED:.0f} s"
    print(f"{'SCAN PASS' if passed else 'SCAN FAIL'}: {summary} ({elapsed})", flush=True)
    if not arguments.fault:
        sys.exit(0 if passed else 1)

    # A bad copy is caught when exactly its broken chains fail, each from the broken link
    found = {chain: position for chain, (position, _) in first_wrong.items()}
    caught = not passed and bool(expected) and found == expected
    wanted = ", ".join(f"chain {chain} from position {position}" for chain, position in expected.items())
    seen = ", ".join(f"chain {chain} from position {position} ({name})"
                     for chain, (position, name) in sorted(first_wrong.items())) or "no chain"
    verdict = (f"scan fault {arguments.fault}: CAUGHT, {seen}" if caught else
               f"scan fault {arguments.fault}: MISSED, expected {wanted or 'a failure'}, found {seen}")
    with open(os.path.join(build, "verdict.txt"), "w") as handle:
        handle.write(verdict + "\n")
    print(verdict, flush=True)
    sys.exit(0 if caught else 1)


if __name__ == "__main__":
    main()
