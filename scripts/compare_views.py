"""Compares two sets of a block's hand-off views: whether the abstracts are one file, and
which Liberty pins' timing moved, with the largest change of each.

    python3 scripts/compare_views.py OLD_DIR NEW_DIR [--tolerance-ps 0.5]

Each folder holds rcmd.lef, rcmd_ss.lib and rcmd_ff.lib as make views writes them. A pin's
timing is every number of its timing groups, in file order; a group that one side lacks
counts as moved."""

import argparse
import filecmp
import os
import re
import sys

LIBERTY = ("rcmd_ss.lib", "rcmd_ff.lib")


def pin_timing(path):
    """Numbers of each pin's timing groups, by pin and related pin"""
    with open(path) as stream:
        text = stream.read()
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[match.end():index]
        groups = {}
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            depth = 1
            end = timing.end()
            while depth and end < len(body):
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                end += 1
            group = body[timing.end():end]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?", group)
            key = (related.group(1) if related else "", kind.group(1) if kind else "combinational")
            tables = re.findall(r"values\s*\(([^;]*)\)\s*;", group)
            numbers = [float(value) for table in tables for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table)]
            groups.setdefault(key, []).extend(numbers)
        pins[name] = groups
    if not pins:
        raise SystemExit(f"{path}: no pin read")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    args = parser.parse_args()

    lef_same = filecmp.cmp(os.path.join(args.old, "rcmd.lef"), os.path.join(args.new, "rcmd.lef"), shallow=False)
    print(f"abstract: {'the same file' if lef_same else 'differs'}")
    for name in LIBERTY:
        old = pin_timing(os.path.join(args.old, name))
        new = pin_timing(os.path.join(args.new, name))
        if set(old) != set(new):
            print(f"{name}: pins differ: {sorted(set(old) ^ set(new))}")
        moved = []
        for pin in sorted(set(old) & set(new)):
            worst = 0.0
            for key in set(old[pin]) | set(new[pin]):
                first = old[pin].get(key)
                second = new[pin].get(key)
                if first is None or second is None or len(first) != len(second):
                    worst = float("inf")
                    continue
                for a, b in zip(first, second):
                    worst = max(worst, abs(a - b))
            if worst > args.tolerance_ps:
                moved.append((pin, worst))
        print(f"{name}: {len(old)} pins, {len(moved)} with timing moved by more than {args.tolerance_ps} ps")
        for pin, worst in moved:
            if worst == float("inf"):
                print(f"  {pin}: a timing group added, removed or of another table size")
            else:
                print(f"  {pin}: up to {worst:.2f} ps")
    sys.exit(0)


if __name__ == "__main__":
    main()
