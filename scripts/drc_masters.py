#!/usr/bin/env python3
# ============================================================================
# drc_masters.py : router violations by cell master
# ============================================================================
"""Usage: drc_masters.py DATABASE DRC_REPORT [LAYER]

Counts the router's markers on LAYER (default M2) by the cell under each
marker's centre, and the markers that lie within 0.1 um of a boundary
between two abutting cells against random points in cells."""
import bisect
import collections
import os
import random
import re
import subprocess
import sys
import tempfile

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
database, report = sys.argv[1:3]
layer = sys.argv[3] if len(sys.argv) == 4 else "M2"

# ---- cell dump -------------------------------------------------------------
with tempfile.TemporaryDirectory() as folder:
    dump = os.path.join(folder, "cells.txt")
    script = os.path.join(folder, "dump.tcl")
    with open(script, "w") as file:
        file.write(f"""read_db {database}
set out [open {dump} w]
puts $out "dbu [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] isBlock]}} continue
  set box [$inst getBBox]
  puts $out "[$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$inst getMaster] getName]"
}}
close $out
""")
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                   check=True, stdout=subprocess.DEVNULL)
    with open(dump) as file:
        lines = file.read().splitlines()

dbu = int(lines[0].split()[1])
rows = collections.defaultdict(list)
area = collections.Counter()
instances = collections.Counter()
for line in lines[1:]:
    x0, x1, y0, y1, master = line.split()
    x0, x1, y0, y1 = map(int, (x0, x1, y0, y1))
    master = re.sub(r"_ASAP7_75t_\w+$", "", master)
    rows[(y0, y1)].append((x0, x1, master))
    area[master] += x1 - x0
    instances[master] += 1
if not rows:
    sys.exit("drc_masters: no cells in the database")

row_keys = sorted(rows)
row_bottoms = [key[0] for key in row_keys]
starts, abutments = {}, {}
for key, cells in rows.items():
    cells.sort()
    starts[key] = [cell[0] for cell in cells]
    abutments[key] = [a[1] for a, b in zip(cells, cells[1:]) if a[1] == b[0]]


def row_at(y):
    index = bisect.bisect_right(row_bottoms, y) - 1
    if index < 0:
        return None
    key = row_keys[index]
    return key if key[0] <= y < key[1] else None


def cell_at(x, y):
    key = row_at(y)
    if key is None:
        return None
    index = bisect.bisect_right(starts[key], x) - 1
    if index < 0:
        return "gap"
    cell = rows[key][index]
    return cell[2] if cell[0] <= x <= cell[1] else "gap"


def near_abutment(x, y, distance):
    key = row_at(y)
    if key is None:
        return False
    edges = abutments[key]
    index = bisect.bisect_left(edges, x - distance)
    return index < len(edges) and edges[index] <= x + distance


# ---- markers ---------------------------------------------------------------
pattern = re.compile(r"violation type: (\S+)\n.*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - "
                     r"\(([\d.]+), ([\d.]+)\) on Layer (\S+)")
with open(report) as file:
    text = file.read()
markers = collections.Counter()
near = total = outside = 0
for match in pattern.finditer(text):
    kind, x0, y0, x1, y1, marker_layer = match.groups()
    if marker_layer != layer:
        continue
    x = int((float(x0) + float(x1)) / 2 * dbu)
    y = int((float(y0) + float(y1)) / 2 * dbu)
    master = cell_at(x, y)
    if master is None:
        outside += 1
        continue
    markers[master] += 1
    total += 1
    near += near_abutment(x, y, dbu // 10)
if total == 0:
    sys.exit(f"drc_masters: no {layer} markers over cells in {report}")

random.seed(1)
cells = [(key, cell) for key in rows for cell in rows[key]]
samples = 20000
hits = 0
for _ in range(samples):
    key, cell = random.choice(cells)
    hits += near_abutment(random.randint(cell[0], cell[1]), random.randint(key[0], key[1] - 1), dbu // 10)

# ---- table -----------------------------------------------------------------
cell_area = sum(area.values())
print(f"{total} {layer} markers over cells, {outside} outside the rows")
print(f"within 0.1 um of an abutment: {near / total:.3f} of markers, {hits / samples:.3f} of random points")
print(f"{'master':<14} {'cells':>7} {'markers':>8} {'a cell':>7} {'share':>6} {'area':>6}")
for master, count in sorted(markers.items(), key=lambda item: -item[1]):
    cells_of = instances.get(master, 0)
    if cells_of < 30 and master != "gap":
        continue
    per_cell = count / cells_of if cells_of else 0.0
    print(f"{master:<14} {cells_of:>7} {count:>8} {per_cell:>7.3f} {count / total:>6.3f} "
          f"{area.get(master, 0) / cell_area:>6.3f}")
