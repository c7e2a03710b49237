#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import sys

from pin_order import read_order

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "vpc"
DETAIL_LINES = 8


def lef_pins(text):
    """Return {pin: set of port layers} of the design's macro."""
    pins = {}
    pin = None
    in_port = False
    for line in text.splitlines():
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            pins[pin] = set()
        elif words[0] == "PORT" and pin:
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER" and in_port and len(words) > 1:
            pins[pin].add(words[1])
    return pins


def liberty_pins(text):
    """Return the library's name, its cells and their pins."""
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    return (library.group(1) if library else None), cells, pins


class Report:
    def __init__(self, folder):
        self.folder = folder
        self.problems = 0

    def judge(self, target, problems, figure):
        print(f"{'FAIL' if problems else 'PASS':<5} {target:<12} {figure}", flush=True)
        for problem in problems[:DETAIL_LINES]:
            print(f"{'':18}{problem}", flush=True)
        if len(problems) > DETAIL_LINES:
            print(f"{'':18}and {len(problems) - DETAIL_LINES} more", flush=True)
        self.problems += len(problems)

    def read(self, target, name):
        """Return the text of a view, or fail the target when the view is missing."""
        path = os.path.join(self.folder, name)
        if not os.path.isfile(path):
            self.judge(target, [f"no {name} to read"], "not read")
            return None
        with open(path) as file:
            return file.read()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a routed level")
    parser.add_argument("--views", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    arguments = parser.parse_args()
    report = Report(arguments.views)
    print(f"Views check: {os.path.relpath(arguments.views, PROJECT_DIR)}", flush=True)

    # Find every view, none of them empty
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    names += [f"{DESIGN}_{mode}.sdc" for mode in arguments.modes]
    problems = []
    for name in names:
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif not os.path.getsize(path):
            problems.append(f"{name} is empty")
    report.judge("files", problems, f"{len(names) - len(problems)} of {len(names)} present and not empty")
    ports = {name: layer for name, (edge, layer, order) in read_order().items()}

    # Give every port its pin on the layer of the pin order
    supplies = set()
    text = report.read("lef", f"{DESIGN}.lef")
    if text is not None:
        pins = lef_pins(text)
        problems = []
        for port, layer in sorted(ports.items()):
            if port not in pins:
                problems.append(f"{port} has no pin")
            elif pins[port] != {layer}:
                problems.append(f"{port} is on {' '.join(sorted(pins[port])) or 'no layer'}, the pin order gives {layer}")
        supplies = set(pins) - set(ports)
        report.judge("lef", problems, f"{len(ports) - len(problems)} of {len(ports)} ports on their pin-order layer, "
                                      f"other pins {' '.join(sorted(supplies)) or 'none'}")

    # Give every port a pin in each corner's timing model
    for corner in arguments.corners:
        text = report.read(f"lib {corner}", f"{DESIGN}_{corner}.lib")
        if text is None:
            continue
        library, cells, pins = liberty_pins(text)
        problems = []
        if library != f"{DESIGN}_{corner}":
            problems.append(f"library {library}, not {DESIGN}_{corner}")
        if cells != [DESIGN]:
            problems.append(f"cells {' '.join(cells) or 'none'}, not {DESIGN}")
        problems += [f"{port} has no pin" for port in sorted(set(ports) - pins)]
        problems += [f"{pin} is not a port" for pin in sorted(pins - set(ports) - supplies)]
        report.judge(f"lib {corner}", problems, f"library {library}, {len(pins & set(ports))} of {len(ports)} ports, "
                                                f"supply pins {' '.join(sorted(pins & supplies)) or 'none'}")

    # Keep each mode's constraints free of other files
    for mode in arguments.modes:
        text = report.read(f"sdc {mode}", f"{DESIGN}_{mode}.sdc")
        if text is None:
            continue
        lines = text.splitlines()
        problems = [f"line {number} reads another file: {line.strip()}" for number, line in enumerate(lines, 1)
                    if re.match(r"\s*(source|read_\w+|include)\b", line)]
        clocks = [line.split()[2] for line in lines if line.startswith("create_clock")]
        report.judge(f"sdc {mode}", problems, f"{len(lines)} lines, clocks {' '.join(clocks) or 'none'}, "
                                              f"no other file read")

    print(f"Views check: {'FAILED' if report.problems else 'passed'}, {report.problems} problems", flush=True)
    return 1 if report.problems else 0


if __name__ == "__main__":
    sys.exit(main())
