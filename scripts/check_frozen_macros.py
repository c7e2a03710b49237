# Frozen SRAM placement check

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_vt import Unreadable, read_block  # noqa: E402

MACRO_COUNT = 16


def macros(block):
    """Name, master, origin in DBU, orientation and status of every block instance."""
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getOrigin()
            found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(),
                                     inst.getPlacementStatus())
    return found


def compare(start, changed, dbu):
    failures = []
    if len(start) != MACRO_COUNT:
        failures.append(f"the start database has {len(start)} SRAMs, not {MACRO_COUNT}")
    for name in sorted(set(start) - set(changed)):
        failures.append(f"{name} is missing")
    for name in sorted(set(changed) - set(start)):
        failures.append(f"{name} is new")
    for name in sorted(set(start) & set(changed)):
        master, x, y, orient, status = start[name]
        new_master, new_x, new_y, new_orient, new_status = changed[name]
        row = f"{name:48s} {master:20s} ({x / dbu:9.3f}, {y / dbu:9.3f}) {orient:3s} {status}"
        differences = []
        if new_master != master:
            differences.append(f"master {new_master}")
        if (new_x, new_y) != (x, y):
            differences.append(f"origin ({new_x / dbu:.3f}, {new_y / dbu:.3f})")
        if new_orient != orient:
            differences.append(f"orientation {new_orient}")
        if new_status != status:
            differences.append(f"status {new_status}")
        print(f"  {row}  {'changed: ' + ', '.join(differences) if differences else 'same'}")
        if differences:
            failures.append(f"{name} {', '.join(differences)}")
    return failures


def make_bad(path, out):
    """Write a copy of the database with its first SRAM mirrored about its x axis."""
    db, block = read_block(path)
    name = sorted(macros(block))[0]
    inst = block.findInst(name)
    orient = inst.getOrient()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MX" if orient == "R0" else "R0")
    inst.setPlacementStatus("FIRM")
    odb.write_db(db, out)
    print(f"SRAM placement: bad copy {out}, {name} turned from {orient} to {inst.getOrient()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="frozen routed database")
    parser.add_argument("--changed", required=True, help="database of the late change")
    parser.add_argument("--make-bad", help="write a bad copy of --changed here and stop")
    args = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

    try:
        if args.make_bad:
            make_bad(args.changed, args.make_bad)
            return 0
        print(f"SRAM placement: start {args.start}")
        _, start_block = read_block(args.start)
        start = macros(start_block)
        dbu = start_block.getDbUnitsPerMicron()
        print(f"SRAM placement: changed {args.changed}")
        _, changed_block = read_block(args.changed)
        failures = compare(start, macros(changed_block), dbu)
    except Unreadable as error:
        print(f"SRAM placement: FAIL, {error}")
        return 2

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"SRAM placement: FAIL, mismatches against the frozen database: {len(failures)}")
        return 1
    print(f"SRAM placement: PASS, {len(start)} SRAMs with the frozen origin, orientation and status")
    return 0


if __name__ == "__main__":
    sys.exit(main())
