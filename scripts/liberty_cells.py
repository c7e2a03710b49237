# Cell models from Liberty

import argparse
import glob
import gzip
import os
import re
import sys
import time

STARTED = time.monotonic()
CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
GROUP_HEADER = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
BRACE = re.compile(r"[{}]")
INSTANCE_LINE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
MODULE_NAME = re.compile(r'^\s*module\s+([A-Za-z_][\w$]*)', re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

# Platform library for each cell name ending
VT_OF_SUFFIX = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}


def say(text):
    print(f"cells [{time.monotonic() - STARTED:5.1f} s] {text}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, open_brace):
    depth = 0
    for match in BRACE.finditer(text, open_brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.start()
    raise ValueError("unbalanced braces")


def split_group(body):
    """Top-level attributes and child groups of one Liberty group body."""
    attributes = []
    children = []
    position = 0
    while True:
        match = GROUP_HEADER.search(body, position)
        if not match:
            attributes.append(body[position:])
            break
        attributes.append(body[position:match.start()])
        end = block_end(body, match.end() - 1)
        children.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end]))
        position = end + 1
    return "".join(attributes), children


def attribute(text, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', text)
    return match.group(1).strip() if match else None


def expression(function):
    """Liberty Boolean function in Verilog operators."""
    if re.search(r"[^\w\s!*+&|^()']", function):
        raise ValueError(f"unexpected operator in {function!r}")
    if "'" in function:
        raise ValueError(f"postfix inversion in {function!r}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text))


def clock_gate_module(name, pins):
    """Latch-based clock gate, from the pins' clock-gating roles."""
    roles = {}
    for pin, (direction, pin_attributes) in pins.items():
        for role in ("clock", "enable", "test", "out"):
            if attribute(pin_attributes, f"clock_gate_{role}_pin") == "true":
                roles[role] = pin
    if set(roles) < {"clock", "enable", "out"}:
        raise ValueError(f"{name} lacks a clock gate clock, enable or output pin")
    enable = roles["enable"] + (f" | {roles['test']}" if "test" in roles else "")
    return [
        "  reg enable_latched;",
        f"  always @* if (!{roles['clock']}) enable_latched = {enable};",
        f"  assign {roles['out']} = {roles['clock']} & enable_latched;",
    ]


def cell_module(name, body):
    attributes, children = split_group(body)
    pins = {}
    for kind, arguments, pin_body in children:
        if kind != "pin":
            continue
        pin_attributes, _ = split_group(pin_body)
        direction = attribute(pin_attributes, "direction")
        if direction in ("input", "output"):
            pins[arguments] = (direction, pin_attributes)
    declarations = [f"  {direction} {pin};" for pin, (direction, _) in pins.items()]

    # Build a clock gate from its pins' roles, since Liberty gives it a state table
    gating = attribute(attributes, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol":
            raise ValueError(f"{name} is a {gating} clock gate")
        statements = clock_gate_module(name, pins)
        return f"module {name} ({', '.join(pins)});\n" + "\n".join(declarations + statements) + "\nendmodule\n"
    if re.search(r"\bstatetable\s*\(", body):
        raise ValueError(f"{name} is described by a state table")

    # Write the combinational outputs
    statements = []
    for pin, (direction, pin_attributes) in pins.items():
        if direction != "output":
            continue
        function = attribute(pin_attributes, "function")
        if function is None:
            raise ValueError(f"{name} output {pin} has no function")
        statements.append(f"  assign {pin} = {expression(function)};")

    # Write the edge-triggered state
    for kind, arguments, group_body in children:
        if kind == "ff":
            state = arguments.split(",")[0].strip()
            clocked_on = attribute(group_body, "clocked_on")
            next_state = attribute(group_body, "next_state")
            if attribute(group_body, "clear") or attribute(group_body, "preset"):
                raise ValueError(f"{name} has an asynchronous clear or preset")
            edge = "negedge" if clocked_on.startswith("!") else "posedge"
            declarations.append(f"  reg {state};")
            statements.append(f"  always @({edge} {clocked_on.lstrip('!')}) {state} <= {expression(next_state)};")
        elif kind in ("latch", "ff_bank", "latch_bank"):
            raise ValueError(f"{name} has a {kind} group")
    return f"module {name} ({', '.join(pins)});\n" + "\n".join(declarations + statements) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser(description="Write Verilog models of the cells a netlist uses from Liberty")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty-dir", required=True, help="folder of the platform's Liberty files")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog files whose modules are taken as they are")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Collect the masters of the netlist
    for path in [arguments.netlist, *arguments.models]:
        if not os.path.isfile(path):
            sys.exit(f"cells: ERROR missing {path}")
    netlist = read_text(arguments.netlist)
    masters = {name for name in INSTANCE_LINE.findall(netlist) if name not in KEYWORDS}
    defined = set(MODULE_NAME.findall(netlist))
    for path in arguments.models:
        defined |= set(MODULE_NAME.findall(read_text(path)))
    wanted = sorted(masters - defined)
    say(f"{len(masters)} masters in {arguments.netlist}, {len(wanted)} to take from Liberty")

    # Read only the libraries of the threshold voltages in use
    vts = set()
    for name in wanted:
        suffix = next((suffix for suffix in VT_OF_SUFFIX if name.endswith(suffix)), None)
        if suffix is None:
            sys.exit(f"cells: ERROR no platform library for {name}")
        vts.add(VT_OF_SUFFIX[suffix])
    modules = {}
    for vt in sorted(vts):
        pattern = os.path.join(arguments.liberty_dir, f"asap7sc7p5t_*_{vt}_{arguments.corner}_nldm_*.lib*")
        paths = sorted(path for path in glob.glob(pattern) if "FAKE" not in path)
        if not paths:
            sys.exit(f"cells: ERROR no Liberty files match {pattern}")
        for path in paths:
            text = read_text(path)
            for match in CELL_HEADER.finditer(text):
                name = match.group(1)
                if name in wanted and name not in modules:
                    end = block_end(text, match.end() - 1)
                    try:
                        modules[name] = cell_module(name, text[match.end():end])
                    except ValueError as error:
                        sys.exit(f"cells: ERROR {error} in {path}")
            say(f"read {os.path.basename(path)}")

    # Check that every master has a model
    missing = [name for name in wanted if name not in modules]
    if missing:
        sys.exit(f"cells: ERROR no model for {len(missing)} masters: {' '.join(missing)}")
    with open(arguments.out, "w") as handle:
        handle.write(f"// Generated by scripts/liberty_cells.py from the {arguments.corner} Liberty files\n\n")
        handle.write("\n".join(modules[name] for name in wanted))
    say(f"wrote {len(wanted)} models to {arguments.out}")


if __name__ == "__main__":
    main()
