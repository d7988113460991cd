#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of ECO 1 from the base's
# ============================================================================
"""Usage: design_json.py BASE.json SOURCES OUT.json

The ECO's design is the base's, read from the patched copy in SOURCES, with
the fill disable test in the bench.
"""

import json
import sys

base_path, sources, out_path = sys.argv[1:]
with open(base_path) as handle:
    design = json.load(handle)


def moved(path):
    return f"{sources}/{path}" if path.split("/")[0] in ("rtl", "tb", "model") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = design["bench"].get("inc", []) + [f"{sources}/tb"]
# The bench holds twelve runs at most, so the fill disable run, which runs
# the ring test first, takes the ring run's place.
runs = design["bench"]["plusargs"]
runs[runs.index("+test=ring")] = "+test=fill_disable"
design["model"] = moved(design["model"])

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
