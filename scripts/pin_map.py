#!/usr/bin/env python3
# ============================================================================
# pin_map.py : input-pin density maps of placed databases
# ============================================================================
"""Draw the bin lists of scripts/bin_pins.tcl side by side as one PNG, left
to right in argument order, blue at 6 and red at 16 input pins/um2.

Usage: pin_map.py OUT.png TITLE=LIST [TITLE=LIST ...]
"""
import subprocess
import sys
import tempfile

SCALE = 12
LOW, HIGH = 6.0, 16.0


def read_bins(path):
    bins = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"pin_map: cannot read '{line.strip()}' in {path}")
            bins[(int(fields[0]), int(fields[1]))] = float(fields[2])
    if not bins:
        raise SystemExit(f"pin_map: no bins in {path}")
    return bins


# Blue at LOW pins/um2 through white to red at HIGH
def colour(value):
    t = min(1.0, max(0.0, (value - LOW) / (HIGH - LOW)))
    if t < 0.5:
        f = t / 0.5
        return (int(40 + 215 * f), int(80 + 175 * f), 255)
    f = (t - 0.5) / 0.5
    return (255, int(255 * (1 - f)), int(255 * (1 - f)))


def main():
    if len(sys.argv) < 3 or any("=" not in arg for arg in sys.argv[2:]):
        raise SystemExit(__doc__)
    maps = [(arg.split("=", 1)[0], read_bins(arg.split("=", 1)[1])) for arg in sys.argv[2:]]
    columns = 1 + max(x for _, bins in maps for x, _ in bins)
    rows = 1 + max(y for _, bins in maps for _, y in bins)
    gap = 2
    width = len(maps) * (columns + gap) * SCALE
    height = rows * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for index, (_, bins) in enumerate(maps):
        left = index * (columns + gap) * SCALE
        for (x, y), value in bins.items():
            for dy in range(SCALE):
                for dx in range(SCALE):
                    pixels[height - 1 - (y * SCALE + dy)][left + x * SCALE + dx] = colour(value)
    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(f"P6 {width} {height} 255\n".encode())
        ppm.write(bytes(c for row in pixels for pixel in row for c in pixel))
        ppm.flush()
        subprocess.run(["convert", ppm.name, sys.argv[1]], check=True)
    print("pin_map: " + ", ".join(title for title, _ in maps) + f", left to right, in {sys.argv[1]}")


if __name__ == "__main__":
    main()
