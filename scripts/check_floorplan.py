# Floorplan and scan check

import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STARTED = time.monotonic()

# Targets. The outline was sized at RTL freeze at 46% and stays fixed, so a later
# netlist may fill it less but never more. Rounding the core height up to a whole group
# of four rows lowers the utilization by up to about 0.7 points, so one point above
# 46% is allowed.
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.010
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_MIN_UM = 12.0
PIN_LAYERS = ("M4", "M6")
SIGNAL_TOP_LAYER = "M7"
SUPPLY_TOP_LAYER = "M9"
WEST_PORTS = ("vtx_*", "idx_*", "rel_*", "reg_*", "clk", "rst_n", "cfg_clk", "cfg_rst_n", "scan_*")
EAST_PORTS = ("setup_*", "clip_*")
MACROS_PER_LANE = {"fakeregfile_128x64": 6}
MACROS_FIXED = {"fakeregfile_128x64": 2, "fakeregfile_64x64": 1, "fakeregfile_32x46": 1}
FIXED_STATUS = ("FIRM", "LOCKED", "FIXED", "COVER")

# Macro roles by instance path, and the orientation the floorplan gives each
ROLES = (
    ("buffer copy", re.compile(r"^u_vbuf/g_lane\\?\[(\d+)\\?\]")),
    ("vertex queue", re.compile(r"^u_vtx_queue/")),
    ("index queue", re.compile(r"^u_idx_queue/")),
    ("clip queue", re.compile(r"^u_clip_queue/")),
)
ORIENTATIONS = {
    ("north", "west"): "MY",
    ("north", "east"): "R0",
    ("south", "west"): "R180",
    ("south", "east"): "MX",
    "vertex queue": "MY",
    "index queue": "MY",
    "clip queue": "R0",
}

# Cell and instance names
SCAN_FLOP = re.compile(r"^SDFH")
SMALLPRIM_CELL = re.compile(r"^g_lane\\?\[(\d+)\\?\]\.u_lane/u_smallprim/")
SPARE_CELL = re.compile(r"^spare_(\w+)_(\d+|tie)$")
SPARES_PER_SET = 13
SEQUENTIAL_NAMES = ((re.compile(r"^ICG"), "clock gate"), (re.compile(r"^(ASYNC_)?S?DFF|^SDF"), "flop"),
                    (re.compile(r"^D[HL]L"), "latch"))
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\\?\[\d+\\?\])?(\$|$)")

# Flow settings read through make
SETTINGS = ("DESIGN_NAME", "PLATFORM", "PLATFORM_DIR", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
            "MIN_CLK_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "FASTROUTE_TCL",
            "SMALLPRIM_PADDING", "CORE_UTILIZATION_TARGET", "VPC_CORE_HEIGHT", "CORE_WIDTH_TO_HEIGHT")
DETAIL_LINES = 6


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.counts = Counter()

    def line(self, status, target, figure, details=(), notes=()):
        self.counts[status] += 1
        print(f"{status:<5} {target:<20} {figure}", flush=True)
        details = list(details)
        for detail in details[:DETAIL_LINES] + list(notes):
            print(f"{'':26}{detail}", flush=True)
        if len(details) > DETAIL_LINES:
            print(f"{'':26}and {len(details) - DETAIL_LINES} more", flush=True)

    def judge(self, target, failures, figure):
        self.line("FAIL" if failures else "PASS", target, figure, failures)


def progress(message, stream=sys.stdout):
    print(f"Floorplan check: {message} ({time.monotonic() - STARTED:.1f} s)", file=stream, flush=True)


def um(value, dbu):
    return value / dbu


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered_area(area, covers):
    pieces = [area]
    for cover in covers:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cover):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if y0 < cover[1]:
                remaining.append((x0, y0, x1, cover[1]))
            if cover[3] < y1:
                remaining.append((x0, cover[3], x1, y1))
            low, high = max(y0, cover[1]), min(y1, cover[3])
            if x0 < cover[0]:
                remaining.append((x0, low, cover[0], high))
            if cover[2] < x1:
                remaining.append((cover[2], low, x1, high))
        pieces = remaining
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in pieces)


def read_database(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"no block in {path}")
    return db, chip.getBlock()


def read_settings(config, lanes):
    """Evaluate the flow settings as the flow's make sees them, platform defaults included."""
    if not os.path.isfile(config):
        raise Unreadable(f"no flow settings {config}")
    if "FLOW_HOME" not in os.environ:
        raise Unreadable("FLOW_HOME is not set, so the platform defaults cannot be read")
    printer = [f"include {os.path.abspath(config)}",
               "export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)",
               "include $(PLATFORM_DIR)/config.mk"]
    printer += [f"$(info {name}=$({name}))" for name in SETTINGS]
    printer += ["settings: ;"]
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", f"LANES={lanes}", "settings"],
                            input="\n".join(printer) + "\n", capture_output=True, text=True, cwd=PROJECT_DIR)
    if result.returncode:
        raise Unreadable(f"make could not read {config}: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Unreadable(f"settings not printed: {' '.join(missing)}")
    return settings


def read_rtl_ports():
    """List every bit of the top module's ports from the RTL."""
    top, ports = pin_order.read_ports()
    with open(os.path.join(PROJECT_DIR, "design.json")) as file:
        clocks = [clock["port"] for clock in json.load(file).get("clocks", [])]
    return top, {pin_order.bit_name(port, bit) for port, bits in ports.items() for bit in bits}, clocks


def read_sequential_cells(platform_dir):
    """Sort the kit's sequential cells into flops, latches and clock gates."""
    kinds = {}
    libraries = sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", "*SEQ*_SS_*.lib*")))
    if not libraries:
        raise Unreadable(f"no sequential cell library under {platform_dir}/lib/NLDM")
    for library in libraries:
        with (gzip.open(library, "rt") if library.endswith(".gz") else open(library)) as file:
            text = file.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if "clock_gating_integrated_cell" in chunk:
                kinds[name] = "clock gate"
            elif re.search(r"\n\s*ff\s*\(", chunk):
                kinds[name] = "flop"
            elif re.search(r"\n\s*latch\s*\(", chunk):
                kinds[name] = "latch"
    return kinds


# Net tracing

def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def is_repeater(inst):
    return bool(REPEATER.match(inst.getMaster().getName()))


def describe(source):
    return source if isinstance(source, str) else source.getName()


def signal_pins(inst, direction):
    if direction == "input":
        return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


CELLS = {}


def cells_of(block):
    """List each instance with its master and the master's name, once for each database."""
    key = block.getDb().getId()
    if key not in CELLS:
        cells = []
        for inst in block.getInsts():
            master = inst.getMaster()
            cells.append((inst, master, master.getName()))
        CELLS[key] = cells
    return CELLS[key]


# Traces of the placed database, by net. Another database brings its own.
SOURCES = {}


def source_of(net, through_clock_gates=False, cache=SOURCES):
    """Follow a net back through repeaters (and clock gates) to what drives it."""
    if net is None:
        return ("undriven", "no net")
    key = (net.getId(), through_clock_gates)
    if key not in cache:
        cache[key] = trace_source(net, through_clock_gates)
    return cache[key]


def trace_source(net, through_clock_gates):
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        driver = driver_of(net)
        if driver is None:
            return ("undriven", net.getName())
        if isinstance(driver, odb.dbBTerm):
            return ("port", driver.getName())
        inst = driver.getInst()
        master = inst.getMaster()
        if is_repeater(inst):
            net = signal_pins(inst, "input")[0].getNet()
        elif through_clock_gates and master.getName().startswith("ICG") and driver.getMTerm().getName() == "GCLK":
            net = inst.findITerm("CLK").getNet()
        elif master.getType() in ("CORE_TIELOW", "CORE_TIEHIGH"):
            return ("tie", inst.getName())
        else:
            return ("cell", inst)
    return ("undriven", "loop")


def scan_loads(net, scan_pins):
    """Find the scan inputs and output ports that a net reaches through repeaters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getId() in scan_pins:
                found.append(iterm)
            elif is_repeater(inst):
                pending.extend(pin.getNet() for pin in signal_pins(inst, "output"))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
    return found


class ScanData:
    def __init__(self, block, sequential, clocks):
        self.flops = []
        self.other_sequential = []
        self.clock_gates = []
        for inst, master, name in cells_of(block):
            kind = sequential.get(name)
            if kind is None and not master.isBlock():
                kind = next((kind for pattern, kind in SEQUENTIAL_NAMES if pattern.match(name)), None)
            if kind == "flop" and SCAN_FLOP.match(name):
                self.flops.append(inst)
            elif kind == "clock gate":
                self.clock_gates.append(inst)
            elif kind in ("flop", "latch"):
                self.other_sequential.append(inst)
        self.clocks = clocks

    def clock_of(self, inst):
        kind, source = source_of(inst.findITerm("CLK").getNet(), through_clock_gates=True)
        return source if kind == "port" else f"{kind} {describe(source)}"


# Checks

def check_outline(report, block, floorplan_block, floorplan_path, settings):
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    floorplan_die = rect(floorplan_block.getDieArea())
    floorplan_core = rect(floorplan_block.getCoreArea())
    failures = []

    def outline(die, core):
        return (f"die {um(die[2] - die[0], dbu):.3f} x {um(die[3] - die[1], dbu):.3f} um, core from "
                f"({um(core[0], dbu):.3f}, {um(core[1], dbu):.3f}) "
                f"to ({um(core[2], dbu):.3f}, {um(core[3], dbu):.3f})")

    if floorplan_die != die or floorplan_core != core:
        failures.append(f"floorplan {outline(floorplan_die, floorplan_core)}")
        failures.append(f"placed {outline(die, core)}")
    report.judge("floorplan database", failures, f"{os.path.basename(floorplan_path)}, "
                 f"{'same' if not failures else 'other'} outline as the placed database")

    # Measure utilization the way the outline is sized, leaving out the well taps and the
    # ties on unstitched scan inputs, which the outline does not count
    cell_area, macro_area, tie_area, tie_count, core_area = utilization(floorplan_block)
    measured = (cell_area + macro_area) / core_area
    failures = []
    if measured > UTILIZATION + UTILIZATION_TOLERANCE:
        failures.append(f"{measured:.2%} is above {UTILIZATION + UTILIZATION_TOLERANCE:.1%}")
    report.judge("utilization", failures,
                 f"{measured:.2%} at floorplan (sized at {UTILIZATION:.0%} at RTL freeze, at most "
                 f"{UTILIZATION + UTILIZATION_TOLERANCE:.1%}), "
                 f"cells {cell_area:.1f} + macros {macro_area:.1f} in {core_area:.1f} um2, "
                 f"{(cell_area + macro_area + tie_area) / core_area:.2%} with {tie_count} scan-input ties")
    # Hold the core to the outline fixed at RTL freeze
    frozen_height = float(settings["VPC_CORE_HEIGHT"])
    frozen_width = frozen_height * float(settings["CORE_WIDTH_TO_HEIGHT"])
    width = um(core[2] - core[0], dbu)
    height = um(core[3] - core[1], dbu)
    failures = []
    if abs(width - frozen_width) > 0.001 or abs(height - frozen_height) > 0.001:
        failures.append(f"core {width:.3f} x {height:.3f} um, frozen at {frozen_width:.3f} x {frozen_height:.3f} um")
    report.judge("frozen outline", failures, f"core {width:.3f} x {height:.3f} um "
                 f"(frozen {frozen_width:.3f} x {frozen_height:.3f} um)")

    cell_area, macro_area, tie_area, tie_count, core_area = utilization(block)
    report.line("INFO", "placed utilization",
                f"{(cell_area + macro_area + tie_area) / core_area:.2%} after placement and repair "
                f"({cell_area + tie_area:.1f} um2 of cells with {tie_count} scan-input ties)")

    # Hold the core and die to 2:1 rectangles, the core inside the die. The core polygon
    # follows the rows cut around the macros, so only the die polygon is counted.
    for name, box in (("core", core), ("die", die)):
        width = um(box[2] - box[0], dbu)
        height = um(box[3] - box[1], dbu)
        ratio = width / height if height else 0.0
        corners = 4
        if name == "die":
            corners = len({(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()})
        failures = []
        if abs(ratio / ASPECT_RATIO - 1) > ASPECT_TOLERANCE:
            failures.append(f"width over height {ratio:.3f} is more than {ASPECT_TOLERANCE:.0%} "
                            f"from {ASPECT_RATIO:.1f}")
        if corners != 4:
            failures.append(f"the {name} outline has {corners} corners, not a rectangle")
        if name == "core" and uncovered_area(core, [die]):
            failures.append("the core leaves the die")
        report.judge(f"{name} aspect ratio", failures, f"{ratio:.3f} ({width:.3f} x {height:.3f} um, target "
                     f"{ASPECT_RATIO:.1f} +/- {ASPECT_TOLERANCE:.0%}), "
                     f"{'rectangle' if corners == 4 else 'not a rectangle'}")


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    ties = set()
    cache = {}
    for inst, master, name in cells_of(block):
        if SCAN_FLOP.match(name):
            kind, source = source_of(inst.findITerm("SI").getNet(), cache=cache)
            if kind == "tie":
                ties.add(source)
    masters = {}
    cell_area = 0.0
    tie_area = 0.0
    tie_count = 0
    macro_area = 0.0
    for inst, master, name in cells_of(block):
        if name not in masters:
            kind = master.getType()
            physical = kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or kind.startswith("ENDCAP")
            masters[name] = (master.getWidth() * master.getHeight() / dbu / dbu, master.isBlock(), physical,
                             kind == "CORE_TIELOW")
        area, macro, physical, tie = masters[name]
        if macro:
            macro_area += area
        elif physical:
            continue
        elif tie and inst.getName() in ties:
            tie_area += area
            tie_count += 1
        else:
            cell_area += area
    core = block.getCoreArea()
    return cell_area, macro_area, tie_area, tie_count, core.dx() * core.dy() / dbu / dbu


def pin_side(inst):
    """Return the macro edge that holds every signal pin, or None."""
    box = rect(inst.getBBox())
    sides = {"west": True, "east": True, "south": True, "north": True}
    count = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"):
            continue
        pin = rect(iterm.getBBox())
        count += 1
        sides["west"] &= pin[0] == box[0]
        sides["east"] &= pin[2] == box[2]
        sides["south"] &= pin[1] == box[1]
        sides["north"] &= pin[3] == box[3]
    found = [side for side, holds in sides.items() if holds]
    return found[0] if count and len(found) == 1 else None


def check_macros(report, block, lanes, halo):
    dbu = block.getDbUnitsPerMicron()
    core = rect(block.getCoreArea())
    macros = [inst for inst, master, name in cells_of(block) if master.isBlock()]

    # Count the register files against the plan
    expected = Counter(MACROS_FIXED)
    for master, count in MACROS_PER_LANE.items():
        expected[master] += count * lanes
    found = Counter(inst.getMaster().getName() for inst in macros)
    failures = [f"{found[master]} {master}, expected {count}" for master, count in expected.items()
                if found[master] != count]
    failures += [f"{found[master]} {master}, not planned" for master in found if master not in expected]
    report.judge("macros present", failures, f"{len(macros)}: " +
                 ", ".join(f"{found[master]} {master}" for master in sorted(found)))

    failures = []
    for inst in macros:
        if inst.getPlacementStatus() not in FIXED_STATUS:
            failures.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        box = rect(inst.getBBox())
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"{inst.getName()} leaves the core")
    report.judge("macros fixed", failures, f"{len(macros) - len(failures)} of {len(macros)} fixed inside the core")

    # Sort the macros by role
    lane_copies = defaultdict(list)
    roles = defaultdict(list)
    row_failures = []
    for inst in macros:
        for role, pattern in ROLES:
            match = pattern.match(inst.getName())
            if match and role == "buffer copy":
                lane_copies[int(match.group(1))].append(inst)
                break
            if match:
                roles[role].append(inst)
                break
        else:
            row_failures.append(f"{inst.getName()} has no planned role")

    # Place each lane's copies flush with its core edge, as mirrored pairs around pin channels
    per_lane = MACROS_PER_LANE["fakeregfile_128x64"]
    channels = []
    orientation_failures = []
    channel_failures = []
    offsets = []
    widths = []
    for lane in sorted(set(range(lanes)) | set(lane_copies)):
        copies = sorted(lane_copies[lane], key=lambda inst: inst.getBBox().xMin())
        if lane > 1:
            row_failures.append(f"lane {lane} has no core edge for its buffer row")
            continue
        edge = "north" if lane == 0 else "south"
        if len(copies) != per_lane:
            row_failures.append(f"lane {lane} has {len(copies)} buffer copies, not {per_lane}")
        for inst in copies:
            box = rect(inst.getBBox())
            iterm = next(iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL")
            layer = iterm.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
            offset = core[3] - box[3] if edge == "north" else box[1] - core[1]
            offsets.append(offset)
            if not 0 <= offset < layer.getPitch():
                row_failures.append(f"{inst.getName()} is {um(offset, dbu):.3f} um from the {edge} core edge "
                                    f"(less than one {layer.getName()} pitch allowed)")
        for index in range(0, len(copies) - 1, 2):
            west, east = copies[index], copies[index + 1]
            for inst, side, faces in ((west, "west", "east"), (east, "east", "west")):
                if ORIENTATIONS[(edge, side)] != inst.getOrient():
                    orientation_failures.append(f"{inst.getName()} is {inst.getOrient()}, "
                                                f"floorplan gives {ORIENTATIONS[(edge, side)]}")
                if pin_side(inst) != faces:
                    channel_failures.append(f"{inst.getName()} has its pins facing {pin_side(inst)}, "
                                            f"not the channel to its {faces}")
            west_box = rect(west.getBBox())
            east_box = rect(east.getBBox())
            channel = (west_box[2], max(west_box[1], east_box[1]), east_box[0], min(west_box[3], east_box[3]))
            widths.append(channel[2] - channel[0])
            if um(channel[2] - channel[0], dbu) < CHANNEL_MIN_UM:
                channel_failures.append(f"channel between {west.getName()} and {east.getName()} is "
                                        f"{um(channel[2] - channel[0], dbu):.3f} um")
            if channel[3] - channel[1] < west_box[3] - west_box[1]:
                channel_failures.append(f"{west.getName()} and {east.getName()} are not side by side")
            channels.append(channel)
        if len(copies) % 2:
            channel_failures.append(f"lane {lane} has an unpaired buffer copy")
    report.judge("buffer rows", row_failures,
                 f"{len(lane_copies)} rows of {per_lane} copies, largest offset from the core edge "
                 f"{um(max(offsets, default=0), dbu):.3f} um")
    report.judge("pin channels", channel_failures,
                 f"{len(channels)} channels {um(min(widths, default=0), dbu):.3f} to "
                 f"{um(max(widths, default=0), dbu):.3f} um wide (at least {CHANNEL_MIN_UM:.0f}), "
                 f"pins facing each")

    # Keep the queues west of the buffer band and the clip queue east of it
    copies = [inst for insts in lane_copies.values() for inst in insts]
    band_west = min((inst.getBBox().xMin() for inst in copies), default=core[0])
    band_east = max((inst.getBBox().xMax() for inst in copies), default=core[2])
    failures = []
    queues = roles["vertex queue"] + roles["index queue"]
    for inst in queues:
        if inst.getBBox().xMax() > band_west:
            failures.append(f"{inst.getName()} reaches x = {um(inst.getBBox().xMax(), dbu):.3f} um, "
                            f"east of the band's west side")
        if pin_side(inst) != "east":
            failures.append(f"{inst.getName()} has its pins facing {pin_side(inst)}")
    report.judge("queue macros", failures, f"{len(queues)} west of the buffer band "
                 f"(x <= {um(band_west, dbu):.3f} um), pins facing east")
    failures = []
    clip = roles["clip queue"]
    if not clip:
        failures.append("no clip queue macro")
    for inst in clip:
        if inst.getBBox().xMin() < band_east:
            failures.append(f"{inst.getName()} starts at x = {um(inst.getBBox().xMin(), dbu):.3f} um, "
                            f"west of the band's east side")
        if pin_side(inst) != "west":
            failures.append(f"{inst.getName()} has its pins facing {pin_side(inst)}")
    report.judge("clip queue", failures, f"{len(clip)} east of the buffer band "
                 f"(x >= {um(band_east, dbu):.3f} um), pins facing west")

    # Compare every orientation with the floorplan's
    for role in ("vertex queue", "index queue", "clip queue"):
        for inst in roles[role]:
            if inst.getOrient() != ORIENTATIONS[role]:
                orientation_failures.append(f"{inst.getName()} is {inst.getOrient()}, "
                                            f"floorplan gives {ORIENTATIONS[role]}")
    report.judge("macro orientation", orientation_failures,
                 f"{len(macros) - len(orientation_failures)} of {len(macros)} as the floorplan places them")

    # Cover every pin channel with a soft blockage, and find the cells placed in the channels.
    # Only well taps, ties and repeaters may sit there.
    soft = [rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    failures = []
    for channel in channels:
        open_area = uncovered_area(channel, soft)
        if open_area:
            failures.append(f"channel at x = {um(channel[0], dbu):.3f} to {um(channel[2], dbu):.3f}, "
                            f"y = {um(channel[1], dbu):.3f} um has {open_area / dbu / dbu:.2f} um2 "
                            f"outside soft blockages")
    occupants = Counter()
    reach = max((master.getWidth() for inst, master, name in cells_of(block) if not master.isBlock()), default=0)
    span = (min((channel[0] for channel in channels), default=0) - reach,
            max((channel[2] for channel in channels), default=0))
    for inst, master, name in cells_of(block):
        x = inst.getLocation()[0]
        if x < span[0] or x > span[1] or master.isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = rect(inst.getBBox())
        if not any(overlaps(box, channel) for channel in channels):
            continue
        kind = master.getType()
        if kind == "CORE_WELLTAP":
            occupants["well taps"] += 1
        elif kind in ("CORE_TIELOW", "CORE_TIEHIGH"):
            occupants["ties"] += 1
        elif REPEATER.match(name):
            occupants["repeaters"] += 1
        else:
            occupants["logic cells"] += 1
            if occupants["logic cells"] <= DETAIL_LINES:
                failures.append(f"{inst.getName()} ({inst.getMaster().getName()}) is placed in a channel")
    if occupants["logic cells"]:
        failures.insert(0, f"{occupants['logic cells']} logic cells in the channels")
    report.judge("channel blockages", failures,
                 f"{len(channels)} channels under {len(soft)} soft blockages, holding "
                 + ", ".join(f"{occupants[kind]} {kind}" for kind in ("well taps", "ties", "repeaters", "logic cells")))

    # Keep the rows out of each macro's halo
    halo_x = round(halo[0] * dbu)
    halo_y = round(halo[1] * dbu)
    failures = []
    rows = [rect(row.getBBox()) for row in block.getRows()]
    for inst in macros:
        box = rect(inst.getBBox())
        keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = [row for row in rows if overlaps(row, keepout)]
        if inside:
            failures.append(f"{len(inside)} rows within the halo of {inst.getName()}")
    if not rows:
        failures.append("the placed database has no rows")
    report.judge("macro halos", failures, f"no row within {halo[0]:.2f} x {halo[1]:.2f} um of any of "
                 f"{len(macros)} macros ({len(rows)} rows)")


def check_pins(report, block, rtl_ports):
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}

    # Give every port of the RTL one placed pin
    failures = [f"port {name} is missing from the database" for name in sorted(rtl_ports - bterms.keys())]
    failures += [f"port {name} is not in the RTL" for name in sorted(bterms.keys() - rtl_ports)]
    placed = {}
    for name, bterm in sorted(bterms.items()):
        boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if not boxes:
            failures.append(f"port {name} has no placed pin")
        else:
            placed[name] = boxes
    report.judge("port pins", failures, f"{len(placed)} of {len(rtl_ports)} ports with a placed pin")

    # Put each interface on its edge, on the pin layers
    edges = Counter()
    layers = Counter()
    edge_failures = []
    layer_failures = []
    for name, boxes in placed.items():
        base = name.split("[")[0]
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in WEST_PORTS):
            wanted = "west"
        elif any(fnmatch.fnmatchcase(base, pattern) for pattern in EAST_PORTS):
            wanted = "east"
        else:
            wanted = None
            edge_failures.append(f"{name} belongs to no planned edge")
        for box in boxes:
            touched = [side for side, hit in (("west", box.xMin() == die[0]), ("east", box.xMax() == die[2]),
                                              ("south", box.yMin() == die[1]), ("north", box.yMax() == die[3])) if hit]
            edges.update(touched or ["inside"])
            if wanted and touched != [wanted]:
                edge_failures.append(f"{name} at ({um(box.xMin(), dbu):.3f}, {um(box.yMin(), dbu):.3f}) um is on "
                                     f"{' and '.join(touched) or 'no'} edge, planned {wanted}")
            layer = box.getTechLayer().getName()
            layers[layer] += 1
            if layer not in PIN_LAYERS:
                layer_failures.append(f"{name} is on {layer}")
    report.judge("pin edges", edge_failures, ", ".join(f"{side} {edges[side]}" for side in
                                                       ("west", "east", "north", "south", "inside")))
    report.judge("pin layers", layer_failures, ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))


def check_pin_order(report, block):
    die = rect(block.getDieArea())
    rows = pin_order.read_order()
    failures = []

    # Find each pin's edge, layer and height
    along = defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if name not in rows:
            failures.append(f"{name} is not in the pin order")
            continue
        boxes = [box for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE" for box in pin.getBoxes()]
        if len(boxes) != 1:
            failures.append(f"{name} has {len(boxes)} placed pin shapes, not 1")
            continue
        box = boxes[0]
        edge, layer, order = rows[name]
        touched = [side for side, hit in (("west", box.xMin() == die[0]), ("east", box.xMax() == die[2])) if hit]
        if touched != [edge]:
            failures.append(f"{name} is not on the {edge} edge that the pin order gives")
            continue
        if box.getTechLayer().getName() != layer:
            failures.append(f"{name} is on {box.getTechLayer().getName()}, the pin order gives {layer}")
        along[edge].append((-(box.yMin() + box.yMax()), name))
    names = {bterm.getName() for bterm in block.getBTerms()}
    failures += [f"{name} of the pin order is not a port" for name in sorted(rows) if name not in names]

    # Count each pin's place from the north end of its edge
    for edge, pins in along.items():
        for place, (_, name) in enumerate(sorted(pins)):
            if rows[name][2] != place:
                failures.append(f"{name} is pin {place} from the north on the {edge} edge, "
                                f"the pin order gives {rows[name][2]}")
    counts = Counter(edge for edge, layer, order in rows.values())
    report.judge("pin order", failures, f"{sum(len(pins) for pins in along.values())} of {len(rows)} pins "
                 f"({', '.join(f'{edge} {count}' for edge, count in sorted(counts.items(), reverse=True))}) "
                 f"held to the edge, layer and place in {os.path.relpath(pin_order.ORDER_FILE, PROJECT_DIR)}")


def check_layers(report, block, settings):
    tech = block.getDb().getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    failures = []

    # Keep the flow's settings and the database's routing layers within M1 to M7
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        layer = tech.findLayer(settings[name]) if settings[name] else None
        if layer is None or layer.getRoutingLevel() < 1:
            failures.append(f"{name} = '{settings[name]}' is not a routing layer")
            continue
        if layer.getRoutingLevel() > top:
            failures.append(f"{name} = {settings[name]} is above {SIGNAL_TOP_LAYER}")
    stored = {"signal": (block.getMinRoutingLayer(), block.getMaxRoutingLayer()),
              "clock": (block.getMinLayerForClock(), block.getMaxLayerForClock())}
    for kind, (low, high) in stored.items():
        if high > top:
            failures.append(f"the database routes {kind} nets up to level {high}, above {SIGNAL_TOP_LAYER}")
        if kind == "signal" and (low < 1 or high < low):
            failures.append(f"the database has no {kind} routing layers ({low} to {high})")
    fastroute = settings.get("FASTROUTE_TCL", "")
    if fastroute:
        try:
            with open(fastroute) as file:
                for number, line in enumerate(file, 1):
                    if "set_routing_layers" in line and re.search(r"\bM(8|9)\b|\bPad\b", line):
                        failures.append(f"{fastroute} line {number} routes above {SIGNAL_TOP_LAYER}")
        except OSError:
            failures.append(f"FASTROUTE_TCL {fastroute} cannot be read")
    report.judge("routing settings", failures,
                 f"signal {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, clock "
                 f"{settings['MIN_CLK_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']} in the settings, "
                 f"levels {stored['signal'][0]}-{stored['signal'][1]} in the database")

    # Look for signal pins, wires and special wires above M7
    failures = []
    shapes = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    failures.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    decoder = odb.dbWireDecoder()
    supplies = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            supplies.append(net)
            continue
        wire = net.getWire()
        if wire is not None:
            decoder.begin(wire)
            operation = decoder.next()
            while operation != odb.dbWireDecoder.END_DECODE:
                if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                                 odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT, odb.dbWireDecoder.POINT):
                    shapes += 1
                    layer = decoder.getLayer()
                    if layer is not None and layer.getRoutingLevel() > top:
                        failures.append(f"net {net.getName()} has a wire on {layer.getName()}")
                        break
                operation = decoder.next()
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes += 1
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > top:
                    failures.append(f"net {net.getName()} has a special wire on {box.getTechLayer().getName()}")
    report.judge("shapes above M7", failures, f"{len(failures)} signal pins or wires above {SIGNAL_TOP_LAYER} "
                 f"({shapes} wire shapes read)")

    # Carry the power grid up to M9
    failures = []
    reached = {}
    for net in supplies:
        layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                  if not box.isVia()}
        levels = [tech.findLayer(layer).getRoutingLevel() for layer in layers]
        reached[net.getName()] = max(levels, default=0)
        if SUPPLY_TOP_LAYER not in layers:
            failures.append(f"{net.getName()} has no {SUPPLY_TOP_LAYER} straps")
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins()
                for box in pin.getBoxes()}
        if SUPPLY_TOP_LAYER not in pins:
            failures.append(f"{net.getName()} has no {SUPPLY_TOP_LAYER} pins")
    if len(reached) < 2:
        failures.append(f"{len(reached)} supply nets found")
    report.judge("power grid", failures, ", ".join(
        f"{name} to {tech.findRoutingLayer(level).getName() if level else 'nothing'}"
        for name, level in sorted(reached.items())))


def check_regions(report, block, settings, lanes):
    """Hold each lane's small-primitive unit to its fenced, padded region."""
    dbu = block.getDbUnitsPerMicron()
    padding = float(settings["SMALLPRIM_PADDING"])
    utilization = float(settings["CORE_UTILIZATION_TARGET"])
    units = defaultdict(list)
    spares = defaultdict(list)
    for inst, master, name in cells_of(block):
        match = SMALLPRIM_CELL.match(inst.getName())
        if match:
            units[f"smallprim_lane{match.group(1)}"].append(inst)
        match = SPARE_CELL.match(inst.getName())
        if match:
            spares[match.group(1)].append(inst)
    groups = {group.getName(): group for group in block.getGroups() if group.getRegion() is not None}

    missing = [f"lane {lane} has no region smallprim_lane{lane}" for lane in range(lanes)
               if f"smallprim_lane{lane}" not in groups]
    report.judge("regions", missing, f"{len(groups)} fenced regions for {lanes} lanes")
    outside, strays, intruders, short, fences = [], [], [], [], []
    for name, group in sorted(groups.items()):
        region = group.getRegion()
        if region.getRegionType() != "EXCLUSIVE":
            fences.append(f"{name} is {region.getRegionType()}, not EXCLUSIVE")
        box = rect(region.getBoundaries()[0])
        members = {inst.getId() for inst in group.getInsts()}
        unit = units.get(name, [])
        for inst in unit:
            if inst.getId() not in members:
                strays.append(f"{inst.getName()} is not in group {name}")
            cell = rect(inst.getBBox())
            if cell[0] < box[0] or cell[1] < box[1] or cell[2] > box[2] or cell[3] > box[3]:
                outside.append(f"{inst.getName()} at ({um(cell[0], dbu):.2f}, {um(cell[1], dbu):.2f}) um "
                               f"is outside {name}")
        occupied = 0
        for inst, master, cell_name in cells_of(block):
            cell = rect(inst.getBBox())
            if not overlaps(cell, box):
                continue
            occupied += (min(cell[2], box[2]) - max(cell[0], box[0])) * (min(cell[3], box[3]) - max(cell[1], box[1]))
            if inst.getId() not in members and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
                intruders.append(f"{inst.getName()} ({cell_name}) lies in {name} outside its group")
        unit_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in unit)
        free = (box[2] - box[0]) * (box[3] - box[1]) - occupied
        needed = (padding - 1) * unit_area / utilization
        line = (f"{name}: {um(free, dbu * dbu):.1f} um2 free for {um(needed, dbu * dbu):.1f} um2 of padding "
                f"({len(unit)} cells, {um(unit_area, dbu * dbu):.1f} um2)")
        if free < needed:
            short.append(line)
        print(f"{'':26}{line}", flush=True)
        if len(spares.get(name, [])) != SPARES_PER_SET:
            short.append(f"{name} holds {len(spares.get(name, []))} spare cells, expected {SPARES_PER_SET}")
        if not unit:
            strays.append(f"no cell of {name}'s unit in the netlist")
    if len(spares.get("regs", [])) != SPARES_PER_SET:
        short.append(f"the register block has {len(spares.get('regs', []))} spare cells, expected {SPARES_PER_SET}")
    report.judge("region fences", fences, "every region exclusive")
    report.judge("region members", outside + strays, f"{sum(len(unit) for unit in units.values())} unit cells "
                 f"inside their regions" if not outside + strays else f"{len(outside)} outside, {len(strays)} ungrouped")
    report.judge("region keep-out", intruders, "no other cell inside a region" if not intruders
                 else f"{len(intruders)} other cells inside")
    report.judge("region padding", short, "free area and spare cells as planned" if not short
                 else f"{len(short)} shortfalls")


def scan_ports(block, name):
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().split("[")[0] == name]
    return sorted(ports, key=lambda bterm: int(re.sub(r"\D", "", bterm.getName()) or 0))


def check_scan(report, block, scan, require_chains):
    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None:
        raise Unreadable("no scan_en port")

    # Scan every flop, with no plain flop or latch left
    failures = [f"{inst.getName()} is a {inst.getMaster().getName()}" for inst in scan.other_sequential]
    if not scan.flops:
        failures.append("no scan flops found")
    masters = Counter(inst.getMaster().getName().split("_")[0] for inst in scan.flops)
    report.judge("scan flops", failures, f"{len(scan.flops)} scan flops ("
                 + ", ".join(f"{count} {name}" for name, count in sorted(masters.items()))
                 + f"), {len(scan.other_sequential)} other flops or latches")

    # Drive every SE pin from scan_en
    failures = []
    for inst in scan.flops + scan.clock_gates:
        pin = inst.findITerm("SE")
        kind, source = source_of(pin.getNet() if pin else None)
        if (kind, source) != ("port", "scan_en"):
            failures.append(f"{inst.getName()} has SE from {kind} {describe(source)}")
    report.judge("scan enable", failures, f"{len(scan.flops)} flop and {len(scan.clock_gates)} clock-gate SE pins, "
                 f"{len(scan.flops) + len(scan.clock_gates) - len(failures)} on scan_en")

    # Sort the scan inputs by what drives them
    scan_pins = {inst.findITerm("SI").getId(): inst for inst in scan.flops}
    flop_ids = {inst.getId() for inst in scan.flops}
    states = Counter()
    for inst in scan.flops:
        kind, source = source_of(inst.findITerm("SI").getNet())
        if kind == "cell":
            kind = "scan flop" if source.getId() in flop_ids else "other cell"
        states[kind] += 1
    inputs = scan_ports(block, "scan_in")
    outputs = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")}
    output_states = Counter(source_of(bterm.getNet())[0] for bterm in outputs.values())
    state = ", ".join(f"{count} from {kind}" for kind, count in sorted(states.items()))
    if states["tie"] == len(scan.flops) and not require_chains:
        report.line("N/A", "scan chains", f"not stitched, so not yet checked (not a pass): SI pins {state}, "
                    f"scan_out {', '.join(f'{count} from {kind}' for kind, count in sorted(output_states.items()))}")
        return
    if states["tie"] == len(scan.flops):
        report.line("FAIL", "scan chains", f"not stitched: SI pins {state}")
        return

    # Trace each chain from its scan input to its scan output
    failures = []
    if states["tie"] or states["undriven"] or states["other cell"]:
        failures.append(f"SI pins {state}")
    first_stages = {inst.getId() for inst in scan.flops if SYNC_FIRST_STAGE.search(inst.getName())}
    if not first_stages:
        failures.append("no synchronizer first stage found, so chain ends cannot be judged")
    on_chain = set()
    lengths = []
    for bterm in inputs:
        index = bterm.getName()[len("scan_in"):]
        wanted_end = f"scan_out{index}"
        chain = []
        loads = scan_loads(bterm.getNet(), scan_pins)
        end = None
        while True:
            if len(loads) != 1:
                failures.append(f"chain {bterm.getName()} forks or stops after {len(chain)} flops "
                                f"({len(loads)} scan loads)")
                break
            load = loads[0]
            if isinstance(load, odb.dbBTerm):
                end = load.getName()
                break
            inst = scan_pins[load.getId()]
            if inst.getId() in on_chain:
                failures.append(f"chain {bterm.getName()} meets {inst.getName()} a second time")
                break
            on_chain.add(inst.getId())
            chain.append(inst)
            loads = scan_loads(signal_pins(inst, "output")[0].getNet(), scan_pins)
        clocks = Counter(scan.clock_of(inst) for inst in chain)
        lengths.append(f"{bterm.getName()}: {len(chain)} flops on {', '.join(sorted(clocks))}")
        if end is not None and end != wanted_end:
            failures.append(f"chain {bterm.getName()} ends at {end}, not {wanted_end}")
        if len(clocks) > 1:
            failures.append(f"chain {bterm.getName()} mixes " + ", ".join(f"{count} {clock}" for clock, count
                                                                         in sorted(clocks.items())) + " flops")
        if any(clock not in scan.clocks for clock in clocks):
            failures.append(f"chain {bterm.getName()} holds flops clocked from {', '.join(sorted(clocks))}")
        if chain and chain[-1].getId() in first_stages:
            failures.append(f"chain {bterm.getName()} ends on synchronizer first stage {chain[-1].getName()}")
    if len(outputs) != len(inputs):
        failures.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs")
    missing = len(flop_ids - on_chain)
    if missing:
        failures.append(f"{missing} scan flops are on no chain")
    report.line("FAIL" if failures else "PASS", "scan chains",
                f"{len(inputs)} chains hold {len(on_chain)} of {len(scan.flops)} scan flops", failures, lengths)


def find_floorplan(placed):
    folder = os.path.dirname(placed)
    for name in ("2_1_floorplan.odb", "2_floorplan.odb"):
        if os.path.isfile(os.path.join(folder, name)):
            return os.path.join(folder, name)
    raise Unreadable(f"no floorplan database beside {placed}")


def run_check(arguments):
    report = Report()
    try:
        progress(f"settings {os.path.relpath(arguments.config, PROJECT_DIR)}")
        settings = read_settings(arguments.config, arguments.lanes)
        halo = (float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        top, rtl_ports, clocks = read_rtl_ports()
        sequential = read_sequential_cells(settings["PLATFORM_DIR"])
        progress(f"placed database {os.path.relpath(arguments.placed, PROJECT_DIR)}")
        placed_db, block = read_database(arguments.placed)
        floorplan = arguments.floorplan or find_floorplan(arguments.placed)
        progress(f"floorplan database {os.path.relpath(floorplan, PROJECT_DIR)}")
        floorplan_db, floorplan_block = read_database(floorplan)
        if block.getName() != top:
            raise Unreadable(f"the placed database holds {block.getName()}, not {top}")

        progress("outline")
        check_outline(report, block, floorplan_block, floorplan, settings)
        progress("macros and keep-outs")
        check_macros(report, block, arguments.lanes, halo)
        progress("pins")
        check_pins(report, block, rtl_ports)
        check_pin_order(report, block)
        progress("routing layers")
        check_layers(report, block, settings)
        progress("small-primitive regions")
        check_regions(report, block, settings, arguments.lanes)
        progress("scan")
        check_scan(report, block, ScanData(block, sequential, clocks), arguments.require_chains)
    except (Unreadable, ValueError, KeyError, OSError) as error:
        report.line("FAIL", "check input", f"cannot read: {error}")
    except Exception as error:
        report.line("FAIL", "check", f"stopped: {type(error).__name__}: {error}")
    counts = report.counts
    verdict = "FAILED" if counts["FAIL"] else ("incomplete, not a pass" if counts["N/A"] else "passed")
    progress(f"{counts['PASS']} passed, {counts['FAIL']} failed, {counts['N/A']} not applicable, {verdict}")
    return 1 if counts["FAIL"] else 0


# Bad copies for the fault run

def move_by(inst, dx, dy):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus(status)


def set_orient(inst, orientation):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orientation)
    inst.setPlacementStatus(status)


def find_macro(block, pattern):
    for inst, master, name in cells_of(block):
        if master.isBlock() and re.search(pattern, inst.getName()):
            return inst
    raise Unreadable(f"no macro matches {pattern}")


def move_pin(block, name, layer_name, x, y):
    tech = block.getDb().getTech()
    bterm = block.findBTerm(name)
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    layer = tech.findLayer(layer_name)
    width = layer.getWidth()
    odb.dbBox_create(pin, layer, x[0], y[0], x[1] if len(x) > 1 else x[0] + width, y[1] if len(y) > 1 else y[0] + width)
    pin.setPlacementStatus("FIRM")


def resize_outline(block, width_scale, height_scale):
    for getter, setter in ((block.getDieArea, block.setDieArea), (block.getCoreArea, block.setCoreArea)):
        box = getter()
        setter(odb.Rect(box.xMin(), box.yMin(), box.xMin() + round(box.dx() * width_scale) // 2 * 2,
                        box.yMin() + round(box.dy() * height_scale) // 2 * 2))


def stitch(block, scan, mix=False, end_on_sync=False, leave_tied=False):
    """Stitch the scan flops into chains by location, one clock to a chain."""
    inputs = scan_ports(block, "scan_in")
    domains = defaultdict(list)
    for inst in scan.flops:
        domains[scan.clock_of(inst)].append(inst)

    # Give each smaller clock one chain from the last down, and share the rest among the largest.
    # Synchronizer first stages go to the front of their chains.
    chains = [[] for _ in inputs]
    last = len(inputs) - 1
    clocks = sorted(domains, key=lambda clock: len(domains[clock]))
    for position, clock in enumerate(clocks):
        count = 1 if position < len(clocks) - 1 else last + 1
        flops = sorted(domains[clock], key=lambda inst: (SYNC_FIRST_STAGE.search(inst.getName()) is None,
                                                         inst.getLocation()[1], inst.getLocation()[0]))
        for index, inst in enumerate(flops):
            chains[last - index % count].append(inst)
        last -= count

    # Apply the requested fault
    if mix:
        chains[0].insert(len(chains[0]) // 2, chains[-1].pop(0))
    if end_on_sync:
        first = next(inst for inst in chains[-1] if SYNC_FIRST_STAGE.search(inst.getName()))
        chains[-1].remove(first)
        chains[-1].append(first)

    # Connect each chain from its scan input to a buffer on its scan output
    buffer = block.getDb().findMaster("BUFx2_ASAP7_75t_L")
    for index, (bterm, chain) in enumerate(zip(inputs, chains)):
        net = bterm.getNet()
        for position, inst in enumerate(chain):
            if not (leave_tied and index == 0 and position == 1):
                pin = inst.findITerm("SI")
                pin.disconnect()
                pin.connect(net)
            output = signal_pins(inst, "output")[0]
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, f"scan_{inst.getId()}"))
            net = output.getNet()
        output = block.findBTerm(bterm.getName().replace("scan_in", "scan_out")).getNet()
        driver = driver_of(output)
        if isinstance(driver, odb.dbITerm):
            driver.disconnect()
        repeater = odb.dbInst_create(block, buffer, f"scan_out_buffer_{index}")
        repeater.findITerm("A").connect(net)
        repeater.findITerm("Y").connect(output)
    return chains


def replace_with_plain_flop(block, inst):
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    name = inst.getName()
    location = inst.getLocation()
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, block.getDb().findMaster("DFFHQNx1_ASAP7_75t_L"), name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.setLocation(*location)
    flop.setPlacementStatus("PLACED")
    return name


def tie_scan_enable(block, inst, name):
    tie = next(cell for cell in block.getInsts() if cell.getMaster().getType() == "CORE_TIELOW")
    net = odb.dbNet_create(block, f"fault_{name}")
    pin = inst.findITerm("SE")
    pin.disconnect()
    pin.connect(net)
    tie_pin = signal_pins(tie, "output")[0]
    tie_pin.disconnect()
    tie_pin.connect(net)
    return inst.getName()


# Each bad copy, the verdict the check must give and a pattern of its message
FAULTS = {
    "floorplan_other_run": ("FAIL", "floorplan database", r"^ +floorplan die [0-9.]+ x [0-9.]+ um, core from"),
    "die_shrunk": ("FAIL", "utilization", r"is above 47\.0%"),
    "die_grown": ("FAIL", "frozen outline", r"frozen at 280\.800 x 140\.400 um"),
    "die_narrow": ("FAIL", "core aspect ratio", r"width over height 1\.90"),
    "die_notched": ("FAIL", "die aspect ratio", r"has 6 corners, not a rectangle"),
    "macro_missing": ("FAIL", "macros present", r"0 fakeregfile_64x64, expected 1"),
    "macro_unfixed": ("FAIL", "macros fixed", r"g_copy\\\[2\\\]\.u_depth\.u_ram is PLACED"),
    "copy_off_edge": ("FAIL", "buffer rows", r"u_depth\.u_ram is 2\.000 um from the north core edge"),
    "pair_unmirrored": ("FAIL", "pin channels", r"has its pins facing west, not the channel to its east"),
    "channel_narrow": ("FAIL", "pin channels", r"is 10\.000 um"),
    "queue_pins_west": ("FAIL", "queue macros", r"u_low\.u_ram has its pins facing west"),
    "clip_queue_west": ("FAIL", "clip queue", r"west of the band's east side"),
    "clip_queue_flipped": ("FAIL", "macro orientation", r"u_clip_queue/.* is MX, floorplan gives R0"),
    "blockage_missing": ("FAIL", "channel blockages", r"um2 outside soft blockages"),
    "logic_in_channel": ("FAIL", "channel blockages", r"logic cells in the channels"),
    "halo_wider": ("FAIL", "macro halos", r"rows within the halo of"),
    "pin_missing": ("FAIL", "port pins", r"idx_data\[3\] has no placed pin"),
    "pin_north": ("FAIL", "pin edges", r"vtx_pos\[5\] .* is on north edge, planned west"),
    "pin_on_m5": ("FAIL", "pin layers", r"reg_addr\[2\] is on M5"),
    "pin_wrong_edge": ("FAIL", "pin edges", r"setup_prim\[0\] .* is on west edge, planned east"),
    "pin_swapped": ("FAIL", "pin order", r"reg_addr\[4\] is pin [0-9]+ from the north on the west edge, "
                                          r"the pin order gives [0-9]+"),
    "routing_m8_setting": ("FAIL", "routing settings", r"MAX_ROUTING_LAYER = M8 is above M7"),
    "routing_m8_database": ("FAIL", "routing settings", r"routes signal nets up to level 8"),
    "pin_on_m8": ("FAIL", "shapes above M7", r"pin clip_data\[7\] on M8"),
    "wire_on_m9": ("FAIL", "shapes above M7", r"net vtx_valid has a wire on M9"),
    "grid_below_m9": ("FAIL", "power grid", r"VDD has no M9 straps"),
    "region_member_out": ("FAIL", "region members", r"is outside smallprim_lane0"),
    "region_intruder": ("FAIL", "region keep-out", r"lies in smallprim_lane1 outside its group"),
    "region_no_room": ("FAIL", "region padding", r"smallprim_lane0: [0-9.]+ um2 free for [0-9.]+ um2 of padding"),
    "plain_flop": ("FAIL", "scan flops", r"is a DFFHQNx1"),
    "flop_se_tied": ("FAIL", "scan enable", r"has SE from tie"),
    "clock_gate_se_tied": ("FAIL", "scan enable", r"has SE from tie"),
    "chains_stitched": ("PASS", "scan chains", r"chains hold ([0-9]+) of \1 scan flops"),
    "chains_mixed": ("FAIL", "scan chains", r"mixes .*cfg_clk.* flops"),
    "chains_end_on_sync": ("FAIL", "scan chains", r"ends on synchronizer first stage"),
    "chains_one_tied": ("FAIL", "scan chains", r"stops after 1 flops"),
}


def make_fault(arguments):
    name = arguments.make_fault
    if name not in FAULTS:
        raise Unreadable(f"unknown fault {name}")
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    floorplan = arguments.floorplan or find_floorplan(arguments.placed)
    progress(f"fault {name}: reading {os.path.relpath(arguments.placed, PROJECT_DIR)}", sys.stderr)
    db, block = read_database(arguments.placed)
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    tech = db.getTech()
    verdict, target, pattern = FAULTS[name]
    config_lines = []
    outline_scale = None
    floorplan_scale = None
    copy = r"u_vbuf/g_lane\\?\[{}\\?\]\.g_copy\\?\[{}\\?\]\.{}"

    # Outline
    if name == "floorplan_other_run":
        floorplan_scale = (1.02, 1.02)
    elif name == "die_shrunk":
        outline_scale = (0.9, 0.9)
    elif name == "die_grown":
        outline_scale = (1.05, 1.05)
    elif name == "die_narrow":
        outline_scale = (0.95, 1.0)
    elif name == "die_notched":
        step = 10 * dbu
        points = [(die[0], die[1]), (die[0], die[3]), (die[2] - step, die[3]), (die[2] - step, die[3] - step),
                  (die[2], die[3] - step), (die[2], die[1])]
        outline = odb.Points()
        for x, y in points:
            outline.append(odb.Point(x, y))
        block.setDieArea(odb.Polygon(outline))

    # Macros and keep-outs
    elif name == "macro_missing":
        odb.dbInst_destroy(find_macro(block, r"^u_clip_queue/"))
    elif name == "macro_unfixed":
        find_macro(block, copy.format(1, 2, "u_depth")).setPlacementStatus("PLACED")
    elif name == "copy_off_edge":
        move_by(find_macro(block, copy.format(0, 1, "u_depth")), 0, -2 * dbu)
    elif name == "pair_unmirrored":
        set_orient(find_macro(block, copy.format(1, 0, "u_depth")), "MX")
    elif name == "channel_narrow":
        move_by(find_macro(block, copy.format(0, 1, "u_position")), -2 * dbu, 0)
    elif name == "queue_pins_west":
        set_orient(find_macro(block, r"^u_vtx_queue/u_low"), "R0")
    elif name == "clip_queue_west":
        inst = find_macro(block, r"^u_clip_queue/")
        move_by(inst, core[0] + 40 * dbu - inst.getBBox().xMin(), 0)
    elif name == "clip_queue_flipped":
        set_orient(find_macro(block, r"^u_clip_queue/"), "MX")
    elif name == "blockage_missing":
        odb.dbBlockage_destroy(next(blockage for blockage in block.getBlockages() if blockage.isSoft()))
    elif name == "logic_in_channel":
        channel = next(rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft())
        inst = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("NAND2"))
        inst.setLocation((channel[0] + channel[2]) // 2, (channel[1] + channel[3]) // 2)
    elif name == "halo_wider":
        config_lines.append("export MACRO_ROWS_HALO_X = 3")

    # Pins and layers
    elif name == "pin_missing":
        for pin in list(block.findBTerm("idx_data[3]").getBPins()):
            odb.dbBPin_destroy(pin)
    elif name == "pin_north":
        move_pin(block, "vtx_pos[5]", "M4", (die[0] + 20 * dbu, die[0] + 20 * dbu + 200), (die[3] - 24,))
    elif name == "pin_on_m5":
        box = block.findBTerm("reg_addr[2]").getBPins()[0].getBoxes()[0]
        move_pin(block, "reg_addr[2]", "M5", (box.xMin(), box.xMax()), (box.yMin(),))
    elif name == "pin_wrong_edge":
        box = block.findBTerm("setup_prim[0]").getBPins()[0].getBoxes()[0]
        move_pin(block, "setup_prim[0]", "M4", (die[0], die[0] + 200), (box.yMin(), box.yMax()))
    elif name == "pin_swapped":
        shapes = []
        for pin in ("reg_addr[4]", "reg_addr[6]"):
            box = block.findBTerm(pin).getBPins()[0].getBoxes()[0]
            shapes.append((box.getTechLayer().getName(), (box.xMin(), box.xMax()), (box.yMin(), box.yMax())))
        move_pin(block, "reg_addr[4]", *shapes[1])
        move_pin(block, "reg_addr[6]", *shapes[0])
    elif name == "routing_m8_setting":
        config_lines.append("export MAX_ROUTING_LAYER = M8")
    elif name == "routing_m8_database":
        block.setMaxRoutingLayer(8)
    elif name == "pin_on_m8":
        box = block.findBTerm("clip_data[7]").getBPins()[0].getBoxes()[0]
        move_pin(block, "clip_data[7]", "M8", (box.xMin() - 200, box.xMax()), (box.yMin(),))
    elif name == "wire_on_m9":
        wire = odb.dbWire_create(block.findNet("vtx_valid"))
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(tech.findLayer("M9"), "ROUTED")
        encoder.addPoint(die[0] + 10 * dbu, die[1] + 40 * dbu)
        encoder.addPoint(die[0] + 10 * dbu, die[1] + 60 * dbu)
        encoder.end()
    elif name == "grid_below_m9":
        for swire in block.findNet("VDD").getSWires():
            for box in list(swire.getWires()):
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    odb.dbSBox_destroy(box)

    # Small-primitive regions
    elif name == "region_member_out":
        inst = next(inst for inst in block.getInsts() if SMALLPRIM_CELL.match(inst.getName()))
        box = block.findGroup("smallprim_lane0").getRegion().getBoundaries()[0]
        inst.setLocation(box.xMin() - 5 * dbu, inst.getLocation()[1])
    elif name == "region_intruder":
        box = block.findGroup("smallprim_lane1").getRegion().getBoundaries()[0]
        inst = next(inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("NAND2") and inst.getGroup() is None)
        inst.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    elif name == "region_no_room":
        config_lines.append("export SMALLPRIM_PADDING = 3.0")

    # Scan
    elif name == "plain_flop":
        flop = next(inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
        pattern = re.escape(replace_with_plain_flop(block, flop)) + " " + pattern
    elif name == "flop_se_tied":
        flop = next(inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
        pattern = re.escape(tie_scan_enable(block, flop, name)) + " " + pattern
    elif name == "clock_gate_se_tied":
        gate = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG"))
        pattern = re.escape(tie_scan_enable(block, gate, name)) + " " + pattern
    elif name.startswith("chains_"):
        settings = read_settings(arguments.config, arguments.lanes)
        clocks = read_rtl_ports()[2]
        scan = ScanData(block, read_sequential_cells(settings["PLATFORM_DIR"]), clocks)
        stitch(block, scan, mix=name == "chains_mixed", end_on_sync=name == "chains_end_on_sync",
               leave_tied=name == "chains_one_tied")

    # Write the bad copies, reusing the good floorplan database where it is unchanged
    placed_out = os.path.join(out, "3_place.odb")
    floorplan_out = os.path.join(out, os.path.basename(floorplan))
    if os.path.lexists(floorplan_out):
        os.remove(floorplan_out)
    if outline_scale:
        resize_outline(block, *outline_scale)
    if outline_scale or floorplan_scale:
        floorplan_db, floorplan_block = read_database(floorplan)
        resize_outline(floorplan_block, *(outline_scale or floorplan_scale))
        odb.write_db(floorplan_db, floorplan_out)
    else:
        os.symlink(os.path.abspath(floorplan), floorplan_out)
    if os.path.lexists(placed_out):
        os.remove(placed_out)
    if config_lines:
        os.symlink(os.path.abspath(arguments.placed), placed_out)
    else:
        odb.write_db(db, placed_out)
    odb.dbDatabase.destroy(db)
    with open(os.path.join(out, "config.mk"), "w") as file:
        file.write(f"include {os.path.abspath(arguments.config)}\n")
        file.writelines(line + "\n" for line in config_lines)
    with open(os.path.join(out, "expected"), "w") as file:
        file.write(f"^{verdict} +{target} \n{pattern}\n")
    progress(f"fault {name}: written to {os.path.relpath(out, PROJECT_DIR)}, the check must give "
             f"{verdict} {target} with /{pattern}/", sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--config", default=os.path.join(PROJECT_DIR, "flow", "vpc", "config.mk"))
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--require-chains", action="store_true")
    parser.add_argument("--make-fault")
    parser.add_argument("--out")
    parser.add_argument("--check-copy", action="store_true")
    arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])
    if not arguments.make_fault:
        return run_check(arguments)

    # Make the bad copy, then check it in the same process to save a start of the tool. The
    # copy's messages go to the error stream, so that the report holds only the check.
    try:
        make_fault(arguments)
    except (Unreadable, StopIteration) as error:
        progress(f"fault {arguments.make_fault}: cannot be made: {error}", sys.stderr)
        return 2
    if not arguments.check_copy:
        return 0
    CELLS.clear()
    SOURCES.clear()
    arguments.placed = os.path.join(arguments.out, "3_place.odb")
    arguments.config = os.path.join(arguments.out, "config.mk")
    arguments.floorplan = None
    return run_check(arguments)


sys.exit(main())
