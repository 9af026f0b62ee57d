#!/usr/bin/env python3
"""Hold ends and hold cells of the top by class, from top_hold_census.tcl's tables"""

import collections
import re
import sys

SCENES = ["FF", "SS", "shift_FF", "shift_SS"]
BINS = ["<0", "0-10", "10-15", "15-25", ">=25"]


def read_regions(folder):
    regions, masters = {}, {}
    for line in open(f"{folder}/regions.tsv"):
        name, region, master = line.rstrip("\n").split("\t")
        regions[name.replace("\\", "")] = region
        masters[name.replace("\\", "")] = master
    return regions, masters


def node(name, regions, masters):
    """Kind and clock region of a start or end pin"""
    name = name.replace("\\", "")
    if "/" not in name:
        return "port", "port"
    inst, pin = name.rsplit("/", 1)
    master = masters.get(inst, "")
    if master == "due_lane":
        return "lane", inst[2:]
    if master.startswith("fakeram"):
        return "sram", regions.get(inst, "?")
    if master.startswith("DLL"):
        return "latch", regions.get(inst, "?")
    if master.startswith("ICG"):
        return "gate", "gate"
    if inst in regions:
        return "flop " + pin, regions[inst]
    return "other", "?"


def path_class(start, end, regions, masters):
    start_kind, start_region = node(start, regions, masters)
    end_kind, end_region = node(end, regions, masters)
    if "port" in (start_kind, end_kind):
        return "port"
    if "lane" in (start_kind, end_kind):
        return "lane pin"
    if "sram" in (start_kind, end_kind):
        return "SRAM pin"
    same = "within a region" if start_region == end_region else "across regions"
    if end_kind in ("latch", "flop SI"):
        return "scan link " + same
    if end_kind.startswith("flop"):
        return "functional " + same
    return "other"


def slack_bin(slack):
    if slack < 0:
        return "<0"
    if slack < 10:
        return "0-10"
    if slack < 15:
        return "10-15"
    if slack < 25:
        return "15-25"
    return ">=25"


def table(title, rows):
    print(title)
    print(f"  {'class':28s} " + " ".join(f"{b:>6s}" for b in BINS + ["all"]))
    for name in sorted(rows):
        counts = rows[name]
        print(f"  {name:28s} " + " ".join(f"{counts[b]:6d}" for b in BINS) + f" {sum(counts.values()):6d}")


def main():
    folder = sys.argv[1]
    regions, masters = read_regions(folder)

    # Ends under 25 ps before any hold repair, in each scene
    for scene in SCENES:
        rows = collections.defaultdict(collections.Counter)
        for line in open(f"{folder}/ends_{scene}.tsv"):
            start, end, slack = line.rstrip("\n").split("\t")[:3]
            rows[path_class(start, end, regions, masters)][slack_bin(float(slack))] += 1
        table(f"ends under 25 ps without hold cells, {scene}", rows)

    # Worst path through each pin that a tree of hold cells ended on
    worst = {}
    for line in open(f"{folder}/through.tsv"):
        fields = line.rstrip("\n").split("\t")
        best = None
        for index, scene in enumerate(SCENES):
            start, end, slack = fields[1 + 3 * index:4 + 3 * index]
            if slack != "NA" and (best is None or float(slack) < best[0]):
                best = (float(slack), scene, path_class(start, end, regions, masters))
        worst[fields[0]] = best

    # Hold cells by the class and slack of the worst end that each leads to
    ends_of = collections.defaultdict(list)
    depth_of = {}
    for line in open(f"{folder}/hold_ends.tsv"):
        root, end, master, depth, chain = line.rstrip("\n").split("\t")
        if depth == "0":
            continue
        depth_of[end] = int(depth)
        for cell in chain.split(","):
            ends_of[cell].append(end)
    rows = collections.defaultdict(collections.Counter)
    scenes = collections.defaultdict(collections.Counter)
    shared = 0
    for cell, ends in ends_of.items():
        found = [worst[end] if end in worst else (-1e9, "FF", "port") for end in ends]
        slack, scene, name = min(found)
        rows[name][slack_bin(slack)] += 1
        scenes[name][scene] += 1
        shared += len(ends) > 1
    table(f"hold cells by the worst end they lead to, its slack without hold cells ({len(ends_of)} cells, "
          f"{shared} of them leading to more than one pin)", rows)
    print("hold cells by the scene of that end's worst slack")
    for name in sorted(scenes):
        print(f"  {name:28s} " + "  ".join(f"{scene} {scenes[name][scene]}" for scene in SCENES))

    # Hold cells on the way to each end
    per = collections.defaultdict(list)
    for end, depth in depth_of.items():
        slack, scene, name = worst.get(end, (-1e9, "FF", "port"))
        per[name].append(depth)
    print("hold cells on the way to each pin")
    for name in sorted(per):
        depths = per[name]
        print(f"  {name:28s} {len(depths):6d} pins, {sum(depths) / len(depths):.2f} cells each, at most {max(depths)}")


if __name__ == "__main__":
    main()
