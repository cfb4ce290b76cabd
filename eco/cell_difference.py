#!/usr/bin/env python3
"""Cell counts by kind of two synthesis reports (Yosys stat with Liberty), and their difference."""

import re
import sys


def read_stat(path):
    text = open(path).read()
    total = re.search(r"^\s+(\d+)\s+\S+\s+cells$", text, re.M)
    kinds = {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(sky130_\w+)$", text, re.M)}
    if not total or not kinds:
        sys.exit(f"FAIL  {path}: no cell table")
    if sum(kinds.values()) != int(total.group(1)):
        sys.exit(f"FAIL  {path}: the kinds add up to {sum(kinds.values())}, not {total.group(1)}")
    return int(total.group(1)), kinds


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_difference.py FROZEN.stat PATCHED.stat")
    frozen_total, frozen = read_stat(sys.argv[1])
    patched_total, patched = read_stat(sys.argv[2])

    print(f"{'cell':40s} {'frozen':>8s} {'patched':>8s} {'change':>7s}")
    for name in sorted(set(frozen) | set(patched)):
        before = frozen.get(name, 0)
        after = patched.get(name, 0)
        if before != after:
            print(f"{name:40s} {before:8d} {after:8d} {after - before:+7d}")
    print(f"{'total':40s} {frozen_total:8d} {patched_total:8d} {patched_total - frozen_total:+7d}")


if __name__ == "__main__":
    main()
