#!/usr/bin/env python3
"""Keys of the long steps of make signoff, by content

A step (the late change's synthesis, round, route and final stages, a sign-off
run, the own checks, the views) is done again only when the content of what it
reads has changed: its input files and folders, and settings given as text. The
key is a hash of all of them; after a step has passed, its key is written to a
stamp file, and a later make that finds the same key and every output of the
step keeps the step's results and says so. The flow's own stages keep theirs by
scripts/restamp.py.

  step_key.py check STAMP --in PATH... [--text S...] [--out PATH...]
      exit 0 (keep) where STAMP holds the key and every output exists, else 1
  step_key.py record STAMP --in PATH... [--text S...]
      write the key to STAMP; every input must exist
"""

import argparse
import hashlib
import os
import sys
from pathlib import Path

SKIP = {"__pycache__"}


def files_of(path):
    if path.is_dir():
        for item in sorted(path.rglob("*")):
            if item.is_file() and not SKIP.intersection(item.parts) and item.suffix != ".pyc":
                yield item
    elif path.is_file():
        yield path


def gds_without_dates(data):
    """A GDSII stream with the dates of its BGNLIB and BGNSTR records set to zero"""
    out = bytearray(data)
    pos, size = 0, len(data)
    while pos + 4 <= size:
        length = (data[pos] << 8) | data[pos + 1]
        kind = data[pos + 2]
        if length < 4 or pos + length > size:
            raise ValueError(f"unreadable GDSII record at byte {pos}")
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: two dates of six 2-byte fields
            out[pos + 4:pos + length] = bytes(length - 4)
        if kind == 0x04:  # ENDLIB
            return bytes(out)
        pos += length
    raise ValueError("GDSII stream without ENDLIB")


def key_of(inputs, texts):
    """Hash of each input's name and content, then of each text; None names a missing input."""
    digest = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.exists():
            return None, name
        for item in files_of(path):
            # Names count from the checkout, so that a new checkout in another folder keeps the key
            digest.update(os.path.relpath(item.absolute(), Path.cwd()).encode() + b"\0")
            if item.suffix == ".gds":
                digest.update(gds_without_dates(item.read_bytes()))
            else:
                with open(item, "rb") as handle:
                    while chunk := handle.read(1 << 22):
                        digest.update(chunk)
            digest.update(b"\0")
    for text in texts:
        digest.update(b"text\0" + text.encode() + b"\0")
    return digest.hexdigest(), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--in", dest="inputs", nargs="+", required=True)
    parser.add_argument("--text", nargs="*", default=[])
    parser.add_argument("--out", nargs="*", default=[])
    args = parser.parse_args()
    name = args.stamp.name
    try:
        key, missing = key_of(args.inputs, args.text)
    except ValueError as error:
        print(f"step key: {name}: runs, no key: {error}")
        return 1
    if args.action == "record":
        if key is None:
            print(f"step key: {name}: input {missing} is missing, no key recorded")
            return 2
        args.stamp.parent.mkdir(parents=True, exist_ok=True)
        args.stamp.write_text(key + "\n")
        print(f"step key: {name}: recorded {key[:12]}")
        return 0
    if key is None:
        print(f"step key: {name}: runs, input {missing} is missing")
        return 1
    if not args.stamp.is_file():
        print(f"step key: {name}: runs, not recorded before")
        return 1
    if args.stamp.read_text().strip() != key:
        print(f"step key: {name}: runs, its inputs changed")
        return 1
    absent = [out for out in args.out if not Path(out).exists()]
    if absent:
        print(f"step key: {name}: runs, output {absent[0]} is missing")
        return 1
    print(f"step key: {name}: kept, inputs unchanged ({key[:12]}), outputs present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
