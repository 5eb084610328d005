#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own files."""

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())
prefix = str(copy).rstrip("/") + "/"


def moved(name):
    return prefix + name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(name) for name in design["flow"]["sdc"]]
for name in design["files"] + design["bench"]["files"] + design["flow"]["sdc"]:
    if not Path(name).is_file():
        sys.exit(f"eco_design: {name} is missing from the copy")
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"eco_design: {len(design['files'])} design files and {len(design['bench']['files'])} bench files under {prefix}")
