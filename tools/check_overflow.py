#!/usr/bin/env python3
"""Fail on global-route overflow that signoff/pending does not list.

Reads the global-route stage log of laypnr. Each global_route call there
(a -start_incremental call only opens a session of edits) ends in one of
three ways: the full route prints its GRT-0096 table, whose
Total row ends with the count of overflowing gcell edges; an incremental
route that leaves overflow prints GRT-9010 with that count; one that leaves
none prints neither. Any call that leaves overflow fails the check, unless
signoff/pending lists it with a count that is not exceeded.
"""

import argparse
import os
import re
import sys
from pathlib import Path

# The pending row's key; a block other than the two-lane one names its own
# in OVERFLOW_KEY, so that one row never covers both.
KEY = os.environ.get("OVERFLOW_KEY", "global_route_overflow")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def route_results(log):
    """Overflow after each global_route call, in order."""
    results = []
    table = False
    for line in log.splitlines():
        if re.match(r"^global_route\b", line):
            if "-start_incremental" not in line:
                results.append(0)
            continue
        if "GRT-0096" in line:
            table = True
            continue
        if table and line.startswith("Total"):
            match = re.search(r"/\s*(\d+)\s*$", line)
            if not match or not results:
                fail(f"can't read the congestion table's total: {line!r}")
            results[-1] = int(match.group(1))
            table = False
            continue
        match = re.search(r"GRT-9010\]\s+(\d+) gcell edges exceed", line)
        if match:
            if not results:
                fail(f"overflow reported before any global_route call: {line!r}")
            results[-1] = int(match.group(1))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.log.is_file():
        fail(f"no global-route log at {args.log}")
    log = args.log.read_text()
    if "GRT-0096" not in log:
        fail("the full global route printed no congestion table")
    results = route_results(log)
    if not results:
        fail("no global_route call in the log")

    # A listed row gives the count it allows as the first number of its reason.
    listed = None
    if args.pending.is_file():
        for line in args.pending.read_text().splitlines():
            words = line.split()
            if words[:1] != [KEY]:
                continue
            match = re.search(r"\b(\d+)\b", line[len(KEY):])
            if not match:
                fail(f"the row {KEY} of {args.pending} gives no count: {line!r}")
            listed = int(match.group(1))

    overflow = max(results)
    print(f"global routing: {len(results)} calls, overflow after each: {results}")
    if overflow and listed is None:
        fail(f"global routing leaves up to {overflow} overflowing gcell edges")
    if overflow and overflow > listed:
        fail(f"global routing leaves up to {overflow} overflowing gcell edges, over the {listed} listed")
    if overflow:
        print(f"PENDING: {overflow} overflowing gcell edges, {listed} listed in {args.pending}")
        return
    if listed is not None:
        fail(f"no overflow is left, so the row {KEY} must leave {args.pending}")
    print("PASS: global routing ends with no overflow")


if __name__ == "__main__":
    main()
