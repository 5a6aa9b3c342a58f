# ============================================================================
# drc_map.py : map of detailed-route violations over the core
# ============================================================================
import re
import subprocess
import sys

import numpy as np

if len(sys.argv) != 4:
    sys.exit("usage: drc_map.py DRC_REPORT BOXES PNG")
report_path, boxes_path, png_path = sys.argv[1:]

# ---- outline and macros ----------------------------------------------------
die = None
macros = []
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind == "DIE":
            die = [float(value) for value in corners]
        elif kind == "MACRO":
            macros.append([float(value) for value in corners])
if die is None:
    sys.exit(f"drc_map: no DIE line in {boxes_path}")

# ---- violations ------------------------------------------------------------
# Router box format: 'bbox = ( x1, y1 ) - ( x2, y2 )'
box_pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
points = []
with open(report_path) as report:
    for line in report:
        match = box_pattern.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
if not points:
    sys.exit(f"drc_map: no violation box in {report_path}")

bin_size = 2.0
columns = int(np.ceil((die[2] - die[0]) / bin_size))
rows = int(np.ceil((die[3] - die[1]) / bin_size))
counts = np.zeros((rows, columns))
for x, y in points:
    column = min(columns - 1, max(0, int((x - die[0]) / bin_size)))
    row = min(rows - 1, max(0, int((y - die[1]) / bin_size)))
    counts[row, column] += 1

# ---- picture ---------------------------------------------------------------
# Heat map and macro outlines
scale = 8
top = max(1.0, np.percentile(counts[counts > 0], 99))
level = np.clip(counts / top, 0, 1)
red = np.where(counts > 0, 255 - 100 * np.clip(level * 2 - 1, 0, 1), 255)
green = np.where(counts > 0, 230 * (1 - level), 255)
blue = np.where(counts > 0, 60 * (1 - level), 255)
image = np.stack([red, green, blue], axis=-1).astype(np.uint8)
image = np.flipud(image).repeat(scale, axis=0).repeat(scale, axis=1)
height = image.shape[0]
for x0, y0, x1, y1 in macros:
    left, right = int((x0 - die[0]) / bin_size * scale), int((x1 - die[0]) / bin_size * scale)
    bottom, upper = height - int((y0 - die[1]) / bin_size * scale), height - int((y1 - die[1]) / bin_size * scale)
    image[max(upper, 0):bottom, left:left + 3] = (40, 60, 200)
    image[max(upper, 0):bottom, max(right - 3, 0):right] = (40, 60, 200)
    image[max(upper, 0):max(upper, 0) + 3, left:right] = (40, 60, 200)
    image[max(bottom - 3, 0):bottom, left:right] = (40, 60, 200)

ppm_path = png_path + ".ppm"
with open(ppm_path, "wb") as ppm:
    ppm.write(f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode())
    ppm.write(image.tobytes())
subprocess.run(["convert", ppm_path, png_path], check=True)
subprocess.run(["rm", "-f", ppm_path], check=True)
print(f"drc_map: {len(points)} violations, at most {int(counts.max())} in a {bin_size:g} um bin, "
      f"99th percentile {top:g}; wrote {png_path}")
