#!/usr/bin/env python3
"""Compare a rebuild with the files that a sign-off run judged.

  same_inputs.py report REPORT_JSON ROOT   hash each input listed in a sign-off
                                           report.json under ROOT and compare
  same_inputs.py gds A.gds B.gds           compare two GDS files record by
                                           record, leaving out only the time
                                           stamps of BGNLIB and BGNSTR

Exits 0 when everything compared is equal, 1 on any difference, a missing file
or a record it cannot read.
"""
import hashlib
import itertools
import json
import os
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def gds_records(path):
    data = open(path, "rb").read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {at}")
        size = int.from_bytes(data[at:at + 2], "big")
        kind = data[at + 2]
        if size < 4 or at + size > len(data):
            raise ValueError(f"{path}: record of {size} bytes at byte {at}")
        yield kind, (b"" if kind in (BGNLIB, BGNSTR) else data[at + 4:at + size])
        at += size


def compare_gds(a, b):
    # streamed, so that a top's tens of millions of records are never held as lists
    count = 0
    for count, (x, y) in enumerate(itertools.zip_longest(gds_records(a), gds_records(b)), 1):
        if x != y:
            print(f"DIFFERENT: {a} and {b}, first at record {count - 1}")
            return 1
    print(f"same: {a} and {b}, {count} records, apart from time stamps")
    return 0


def compare_report(report, root):
    inputs = json.load(open(report))["inputs"]
    if not inputs:
        print(f"FAIL: {report} lists no inputs")
        return 1
    bad = 0
    for path, digest in sorted(inputs.items()):
        full = os.path.join(root, path)
        if not os.path.isfile(full):
            print(f"MISSING {path}")
            bad += 1
            continue
        if hashlib.sha256(open(full, "rb").read()).hexdigest() != digest:
            print(f"DIFFERENT {path}")
            bad += 1
    print(f"{len(inputs) - bad} of {len(inputs)} inputs equal")
    return 1 if bad else 0


def main(argv):
    if len(argv) == 4 and argv[1] == "report":
        return compare_report(argv[2], argv[3])
    if len(argv) == 4 and argv[1] == "gds":
        return compare_gds(argv[2], argv[3])
    print(__doc__)
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as err:
        print(f"FAIL: {err}")
        sys.exit(1)
