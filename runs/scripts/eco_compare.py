#!/usr/bin/env python3
"""Before-and-after table of two top sign-off reports."""

import json
import sys


def figures(path):
    report = json.load(open(path))
    rows = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind in ("setup", "hold") and mode == "func":
            rows[f"{kind} WNS, {corner} (ps)"] = float(item["text"].split()[0]) * 1000.0
    for check in ("power", "ir"):
        if check not in report["checks"] or "items" not in report["checks"][check]:
            sys.exit(f"compare: {path} has no {check} items")
        for item in report["checks"][check]["items"]:
            if item["name"] == "total" or item["name"].startswith("drop/"):
                rows[f"{check} {item['name']}"] = item["text"].split(" on ")[0].split(" (")[0]
    return report["name"], rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_compare.py BEFORE_REPORT AFTER_REPORT")
    (before_name, before), (after_name, after) = figures(sys.argv[1]), figures(sys.argv[2])
    print(f"{'figure':34s} {before_name:>24s} {after_name:>24s}")
    for key in before:
        old, new = before[key], after.get(key, "missing")
        if isinstance(old, float):
            print(f"{key:34s} {old:24.1f} {new:24.1f}")
        else:
            print(f"{key:34s} {old:>24s} {new:>24s}")


if __name__ == "__main__":
    main()
