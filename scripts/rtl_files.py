#!/usr/bin/env python3
"""Prints the RTL files of the design, one a line, in reading order.

design.json names them once it exists; before that, rtl/*.sv with the
package first.
"""

import glob
import json
import os
import sys

if os.path.exists("design.json"):
    with open("design.json") as design:
        files = json.load(design).get("files") or []
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda name: (not name.endswith("_pkg.sv"), name))
missing = [name for name in files if not os.path.isfile(name)]
if not files or missing:
    sys.exit(f"error: no RTL to synthesize{': missing ' + ', '.join(missing) if missing else ''}")
print("\n".join(files))
