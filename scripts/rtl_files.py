#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : list the RTL sources for synthesis, package first
# ============================================================================
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = root / "design.json"

if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    rtl = sorted(p.relative_to(root).as_posix() for p in (root / "rtl").glob("*.sv"))
    package = [f for f in rtl if f.endswith("_pkg.sv")]
    files = package + [f for f in rtl if f not in package]

if not files:
    sys.exit("rtl_files.py: no RTL sources found")
print(" ".join(str(root / f) for f in files))
