#!/usr/bin/env python3
"""Design description of the patched tree, with its sources named from the project's root."""

import json
import sys

design = json.load(open(sys.argv[1]))
tree = sys.argv[2].rstrip("/")

design["files"] = [f"{tree}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{tree}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{tree}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
