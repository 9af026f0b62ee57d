# Views against the files that sign-off and the top read
#
# Run as: python3 checks/views_sources.py FOLDER LANE_LEF LANE_LIB LANE_GDS

import hashlib
import os
import sys
import tomllib

folder, lane_lef, lane_lib, lane_gds = sys.argv[1:5]


def fail(message):
    print(f"views: FAIL sources: {message}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def configuration(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} was not read: {error}")


# Gather the level files that each reader names
read = []
lane = configuration("signoff/due_lane.toml")
top_path = os.environ.get("VIEWS_TOP_CONFIG", "signoff/due_top.toml")
top = configuration(top_path)
for key in ("def", "gds"):
    read.append(("sign-off of due_lane", "due_lane", lane["files"][key]))
    read.append(("sign-off of due_top", "due_top", top["files"][key]))
blocks = [macro for macro in top.get("macro", []) if macro.get("name") == "due_lane"]
if len(blocks) != 1:
    fail(f"{top_path} does not name due_lane once as a macro")
block = blocks[0]
read.append(("sign-off of due_top", "due_lane", block["lef"]))
read.append(("sign-off of due_top", "due_lane", block["gds"]))
for corner in ("slow", "typical", "fast"):
    read.append(("sign-off of due_top", "due_lane", block["lib"][corner]))
for path in (lane_lef, lane_lib, lane_gds):
    read.append(("the top's layout", "due_lane", path))

# Compare each with the view of the same name
failed = 0
for reader, level, path in read:
    view = os.path.join(folder, level, os.path.basename(path))
    if not os.path.isfile(path) or not os.path.isfile(view):
        print(f"views: MISS {reader} reads {path}, view {view}: a file is missing")
        failed += 1
        continue
    same = checksum(path) == checksum(view)
    print(f"views: {'same' if same else 'MISS'} {reader} reads {path}, view {view}")
    failed += not same
if failed:
    fail(f"{failed} of {len(read)} files differ from their views")
print(f"views: PASS sources, the {len(read)} files that sign-off and the top read are the views")
