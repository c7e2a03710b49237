# Vt mix check

import argparse
import math
import os
import re
import sys
import time
from collections import Counter

import odb

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STARTED = time.monotonic()

SLVT_LIMIT = 0.25
BAD_SHARE = 0.26
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Cells that carry no logic, by LEF class. Tie cells drive nets, so they count as logic.
PHYSICAL_CLASSES = {
    "CORE_WELLTAP": "tap",
    "CORE_SPACER": "fill and decap",
    "CORE_ANTENNACELL": "antenna",
    "ENDCAP_PRE": "endcap",
    "ENDCAP_POST": "endcap",
    "ENDCAP_TOPLEFT": "endcap",
    "ENDCAP_TOPRIGHT": "endcap",
    "ENDCAP_BOTTOMLEFT": "endcap",
    "ENDCAP_BOTTOMRIGHT": "endcap",
}


class Unreadable(Exception):
    pass


def progress(message):
    print(f"Vt check: {message} ({time.monotonic() - STARTED:.1f} s)", flush=True)


def relative(path):
    return os.path.relpath(path, PROJECT_DIR)


def read_block(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise Unreadable(f"no block in {path}")
    return db, db.getChip().getBlock()


def flavour_of(master):
    match = FLAVOUR_SUFFIX.search(master.getName())
    return FLAVOURS[match.group(1)] if match else None


def count_cells(block):
    """Sort every instance into macros, physical cells and logic cells by flavour."""
    logic = Counter()
    physical = Counter()
    ties = Counter()
    macros = Counter()
    unreadable = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
            continue
        flavour = flavour_of(master)
        if flavour is None:
            unreadable[master.getName()] += 1
            continue
        kind = PHYSICAL_CLASSES.get(master.getType())
        if kind:
            physical[kind, flavour] += 1
            continue
        logic[flavour] += 1
        if master.getType() in ("CORE_TIEHIGH", "CORE_TIELOW"):
            ties[flavour] += 1
    return logic, physical, ties, macros, unreadable


def run_check(path):
    progress(f"reading {relative(path)}")
    db, block = read_block(path)
    logic, physical, ties, macros, unreadable = count_cells(block)
    total = sum(logic.values())

    # Print the counts by flavour
    progress(f"{block.getName()}: {total} logic cells, {sum(physical.values())} physical cells, "
             f"{sum(macros.values())} SRAM macros")
    print(f"  {'flavour':<8} {'logic':>8} {'share':>8}")
    for flavour in FLAVOURS.values():
        share = logic[flavour] / total if total else 0.0
        print(f"  {flavour:<8} {logic[flavour]:>8} {100 * share:>7.2f}%")
    for kind in sorted({kind for kind, _ in physical}):
        counts = ", ".join(f"{physical[kind, flavour]} {flavour}" for flavour in FLAVOURS.values()
                           if physical[kind, flavour])
        print(f"  not logic: {kind} cells, {counts}")
    for name, count in sorted(macros.items()):
        print(f"  not logic: {count} {name}")
    if ties:
        print(f"  counted as logic: {sum(ties.values())} tie cells, "
              + ", ".join(f"{count} {flavour}" for flavour, count in sorted(ties.items())))
        rest = total - sum(ties.values())
        if rest:
            print(f"  SLVT share without tie cells: {100 * (logic['SLVT'] - ties['SLVT']) / rest:.2f}%")
    odb.dbDatabase.destroy(db)

    # Judge the share
    for name, count in sorted(unreadable.items()):
        print(f"  ERROR {count} instances of {name}, whose Vt flavour cannot be read")
    if unreadable:
        print(f"Vt mix: FAIL, {len(unreadable)} masters without a Vt flavour")
        return 1
    if total == 0:
        raise Unreadable(f"no logic cells in {path}")
    share = logic["SLVT"] / total
    verdict = "FAIL" if share > SLVT_LIMIT else "PASS"
    relation = "over" if share > SLVT_LIMIT else "within"
    print(f"Vt mix: {verdict}, SLVT {100 * share:.2f}% of {total} logic cells ({logic['SLVT']}), "
          f"{relation} {100 * SLVT_LIMIT:.0f}%")
    return 1 if share > SLVT_LIMIT else 0


def make_bad_copy(path, out):
    """Write a copy in which LVT gates take their SLVT twin until SLVT is over the limit."""
    progress(f"reading {relative(path)}")
    db, block = read_block(path)
    logic = count_cells(block)[0]
    total = sum(logic.values())
    needed = math.ceil(BAD_SHARE * total) - logic["SLVT"]
    progress(f"swapping {needed} LVT cells to SLVT for a {100 * BAD_SHARE:.0f}% share")

    # Swap in instance name order, so that the copy is the same on every run
    swapped = 0
    candidates = sorted((inst for inst in block.getInsts()
                         if inst.getMaster().getType() == "CORE" and flavour_of(inst.getMaster()) == "LVT"),
                        key=lambda inst: inst.getName())
    for inst in candidates:
        if swapped >= needed:
            break
        twin = db.findMaster(FLAVOUR_SUFFIX.sub("_ASAP7_75t_SL", inst.getMaster().getName()))
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped < needed:
        raise Unreadable(f"only {swapped} of {needed} LVT cells have an SLVT twin")
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    odb.write_db(db, out)
    progress(f"wrote {relative(out)} with {swapped} cells swapped")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by Vt flavour and hold SLVT to its share")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--make-bad", metavar="OUT", help="write a copy with SLVT over the limit, and stop")
    arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])
    try:
        if arguments.make_bad:
            return make_bad_copy(arguments.odb, arguments.make_bad)
        return run_check(arguments.odb)
    except Unreadable as error:
        print(f"Vt mix: FAIL, cannot read the input: {error}", flush=True)
        return 2
    except Exception as error:
        print(f"Vt mix: FAIL, stopped: {type(error).__name__}: {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
