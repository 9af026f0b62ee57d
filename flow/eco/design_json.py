#!/usr/bin/env python3
"""Design description of the patched copy."""

import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: design_json.py DESIGN_JSON COPY_DIR OUT [TEST ...]")
    source, copy, out, tests = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3], sys.argv[4:]
    design = json.load(open(source))

    # Take every design and bench file from the copy
    def moved(path):
        return f"{copy}/{path}" if path.split("/")[0] in ("rtl", "tb") else path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    for macro in design["macros"]:
        if "model" in macro:
            macro["model"] = [moved(path) for path in macro["model"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]

    # Add the patch's own tests to the bench's runs
    for test in tests:
        plusarg = f"+test={test}"
        if plusarg not in bench["plusargs"]:
            bench["plusargs"].append(plusarg)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design: {out} takes {len(design['files'])} design files and {len(bench['files'])} bench files from {copy}, "
          f"runs {len(bench['plusargs'])} tests")


if __name__ == "__main__":
    main()
