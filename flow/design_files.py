#!/usr/bin/env python3
"""RTL files of a level for synthesis, from its design description when there is one."""

import glob
import json
import os
import sys

level = sys.argv[1]
path = os.path.join("designs", level + ".json")
if os.path.exists(path):
    with open(path) as handle:
        files = json.load(handle)["files"]
else:
    patterns = ["rtl/pwt_lane_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv"]
    if level == "pwt_engine":
        patterns.append("rtl/engine/*.sv")
    files = [name for pattern in patterns for name in sorted(glob.glob(pattern))]

# Memory models are for simulation only
print(" ".join(name for name in files if not name.startswith("rtl/macros/")))
