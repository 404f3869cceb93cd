#!/usr/bin/env python3
# design.json of the patched copy, its sources and bench taken from the copy's folder
import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))
design["files"] = [f"{copy_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy_dir}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
