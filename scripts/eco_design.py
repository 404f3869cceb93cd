#!/usr/bin/env python3
# design.json of the patched copy, its sources and bench taken from the copy's folder; with a third
# argument, the bench and its reference model are taken from that folder of tb/ instead
import json
import os
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_file))
design["files"] = [f"{copy_dir}/{name}" for name in design["files"]]
if len(sys.argv) > 3:
    bench_dir = sys.argv[3].rstrip("/")
    for name in design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(f"{bench_dir}/{os.path.basename(name)}"):
            sys.exit(f"eco_design.py: {bench_dir} holds no {os.path.basename(name)}")
    design["bench"]["files"] = [f"{bench_dir}/{os.path.basename(name)}" for name in design["bench"]["files"]]
    design["model"] = f"{bench_dir}/{os.path.basename(design['model'])}"
else:
    design["bench"]["files"] = [f"{copy_dir}/{name}" for name in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=2)
print()
