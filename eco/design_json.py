#!/usr/bin/env python3
# Design description of the patched tree

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(f"{source}/design.json") as handle:
        design = json.load(handle)

    # Point the sources, bench, cases, specification and model at the copy
    # The bench reads its cases from tests/cases unless +cases names another folder.
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{prefix}/{name}" for name in bench["inc"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={prefix}/tests/cases" for entry in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key) and not design[key].startswith("doc/"):
            design[key] = f"{prefix}/{design[key]}"

    # Keep the copy's own design.json for the scripts that run inside the copy
    path = f"{source}/design_eco.json"
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"Wrote {path}: {len(design['files'])} sources and the bench under {prefix}")


if __name__ == "__main__":
    main()
