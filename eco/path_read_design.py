#!/usr/bin/env python3
# ==============================================================================
# path_read_design.py : design file of the patched copy
# ==============================================================================

import json
import sys

design_file, prefix = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_file) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]

json.dump(design, sys.stdout, indent=2)
print()
