#!/usr/bin/env python3
"""Repair decision from a sign-off report"""
import json
import sys

REPAIRED_GROUPS = ("slack", "electrical")


# Exit 0 where setup, hold, slew or load missed, 1 where they passed, and 2 where the
# report can't be read: make then skips the round, and the run's verdict fails the target.
def main():
    if len(sys.argv) != 2:
        print("usage: needs_repair.py REPORT_JSON", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as file:
            checks = json.load(file)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"needs repair: cannot read {sys.argv[1]}: {error}", file=sys.stderr)
        return 2
    misses = []
    for group in REPAIRED_GROUPS:
        if group not in checks:
            print(f"needs repair: the run has no {group} group", file=sys.stderr)
            return 2
        misses += [f"{group}:{item['name']}" for item in checks[group]["items"]
                   if item["status"] in ("fail", "open")]
    if misses:
        print(f"needs repair: yes, {len(misses)} items missed ({', '.join(misses[:6])})")
        return 0
    print("needs repair: no, setup, hold, slew and load passed")
    return 1


sys.exit(main())
