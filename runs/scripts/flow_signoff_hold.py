#!/usr/bin/env python3
"""Hold slack of every end of a routed top: one reading against another.

    flow_signoff_hold.py [--scenes FF,shift_FF] ENDS.tsv SIGNOFF_TIMING_DIR [ENDS2.tsv ...]

ENDS.tsv is written by runs/scripts/flow_signoff_hold.tcl (scene, end, start,
slack in ps). SIGNOFF_TIMING_DIR is the timing folder of a sign-off run at the
top, whose MODE/CORNER/sta.tsv lists the worst hold slack of every end (in
ns). Each further ENDS2.tsv is compared with sign-off too. For each reading
and each class of end (SRAM pins, lane pins, registers, ports) the script
prints the number of ends found in both, the worst and the mean difference
(the flow's slack less sign-off's, so that a positive figure is a flow that
reads hold better than sign-off), and the end where it is largest. It fails
on an end of one reading that the other lacks, on a line it cannot parse, or
on a scene with no ends. --scenes limits the comparison to the scenes named
(all four by default), for a reading made with one corner loaded.
"""
import os
import sys

ALL_SCENES = {"FF": ("func", "FF"), "SS": ("func", "SS"),
              "shift_FF": ("shift", "FF"), "shift_SS": ("shift", "SS")}
SCENES = dict(ALL_SCENES)


def fail(text):
    print(f"compare: FAIL {text}")
    sys.exit(1)


def end_class(end, port):
    if port:
        return "ports"
    if ".u_macro/" in end or "/u_macro/" in end:
        return "SRAM pins"
    head = end.split("/")[0]
    if head.startswith("u_lane") and head[6:].isdigit() and "/" in end:
        return "lane pins"
    return "registers"


def read_flow(path):
    ends = {}
    if not os.path.exists(path):
        fail(f"no reading {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ALL_SCENES:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            scene, end, _start, slack = fields
            if scene not in SCENES:
                continue
            try:
                ends[(scene, end)] = float(slack)
            except ValueError:
                fail(f"{path}:{number}: slack {slack!r} is no number")
    return ends


def read_signoff(folder):
    ends, ports = {}, set()
    for scene, (mode, corner) in SCENES.items():
        path = os.path.join(folder, mode, corner, "sta.tsv")
        if not os.path.exists(path):
            fail(f"no sign-off timing file {path}")
        found = 0
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != "min":
                    continue
                if len(fields) < 7:
                    fail(f"{path}: cannot parse {line.strip()!r}")
                end = fields[5]
                slack = float(fields[4]) * 1000.0
                key = (scene, end)
                # An end with a hold and an output-hold row keeps its worst.
                ends[key] = min(slack, ends.get(key, slack))
                if fields[3] == "1":
                    ports.add(end)
                found += 1
        if not found:
            fail(f"no hold ends in {path}")
    return ends, ports


def compare(name, flow, signoff, ports):
    missing = sorted(set(signoff) - set(flow))
    extra = sorted(set(flow) - set(signoff))
    if missing or extra:
        fail(f"{name}: {len(missing)} sign-off ends not in the reading (first {missing[:3]}), "
             f"{len(extra)} ends of the reading not in sign-off (first {extra[:3]})")
    rows = {}
    for key, theirs in signoff.items():
        scene, end = key
        cls = end_class(end, end in ports)
        rows.setdefault((scene, cls), []).append((flow[key] - theirs, flow[key], theirs, end))
    print(f"reading {name}: {len(signoff)} ends in both")
    print("scene      class       ends  worst diff  mean diff  at end (reading / sign-off ps)")
    for scene in SCENES:
        for cls in ("SRAM pins", "lane pins", "registers", "ports"):
            diffs = rows.get((scene, cls), [])
            if not diffs:
                continue
            worst = max(diffs)
            mean = sum(d[0] for d in diffs) / len(diffs)
            print(f"{scene:10s} {cls:10s} {len(diffs):6d} {worst[0]:+10.2f} {mean:+10.2f}  "
                  f"{worst[3]} ({worst[1]:.2f} / {worst[2]:.2f})")
    for scene in SCENES:
        keys = [k for k in signoff if k[0] == scene]
        flow_worst = min(flow[k] for k in keys)
        signoff_worst = min(signoff[k] for k in keys)
        print(f"{scene:10s} worst hold: reading {flow_worst:+.2f} ps, sign-off {signoff_worst:+.2f} ps")


def main():
    args = sys.argv[1:]
    if args[:1] == ["--scenes"]:
        if len(args) < 2:
            fail("--scenes needs a list of scenes")
        chosen = args[1].split(",")
        unknown = [scene for scene in chosen if scene not in SCENES]
        if unknown:
            fail(f"unknown scenes {unknown}")
        for scene in list(SCENES):
            if scene not in chosen:
                del SCENES[scene]
        args = args[2:]
    if len(args) < 2:
        fail("usage: flow_signoff_hold.py [--scenes FF,shift_FF] ENDS.tsv SIGNOFF_TIMING_DIR [ENDS2.tsv ...]")
    signoff, ports = read_signoff(args[1])
    for path in [args[0]] + args[2:]:
        compare(path, read_flow(path), signoff, ports)


if __name__ == "__main__":
    main()
