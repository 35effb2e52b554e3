# ============================================================================
# relocate_design.py  --  design description of a derived copy
# ============================================================================
# python3 relocate_design.py COPY
# The copy's sources (release 1.0's, eco/release.mk) are named from the
# project's root, as every tool reads them from there. Documents,
# constraints and the flow stay the project's.
import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return os.path.join(copy, name)


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
