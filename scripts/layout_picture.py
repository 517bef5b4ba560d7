import os
import re
import struct
import sys
import zlib

import numpy

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["LAYOUT_DEF"]
picture = os.environ["LAYOUT_PICTURE"]
macros = ["fakeram7_256x256", "fakeram_256x128", "fakeram7_2048x39"]
pixel_um = 0.5

# CELL SIZES
sizes = {}
lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macros]
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

# PLACEMENT
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
if not placed:
    sys.exit("layout_picture: no placed components in " + def_path)

width = int((die[2] - die[0]) / pixel_um) + 1
height = int((die[3] - die[1]) / pixel_um) + 1
covered = numpy.zeros((height, width))
macro_boxes = []
for master, x, y, orient in placed:
    if master not in sizes:
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    left = float(x) / units - die[0]
    bottom = float(y) / units - die[1]
    box = (int(left / pixel_um), int(bottom / pixel_um), int((left + w) / pixel_um), int((bottom + h) / pixel_um))
    if master in macros:
        macro_boxes.append(box)
    elif "TAP" not in master and "FILL" not in master and "DECAP" not in master:
        covered[box[1]:box[3] + 1, box[0]:box[2] + 1] += 1.0

# DENSITY
# Each pixel shows how densely standard cells cover its neighbourhood (taps
# and fill left out); macros are drawn over it in blue.
kernel = 8
padded = numpy.pad(covered, ((0, kernel), (0, kernel)))
smooth = sum(padded[i:i + height, j:j + width] for i in range(kernel) for j in range(kernel)) / (kernel * kernel)
level = numpy.clip(smooth / max(numpy.percentile(smooth, 99), 1e-9), 0.0, 1.0)
shade = (250 - 170 * level).astype(numpy.uint8)
rgb = numpy.stack([shade, shade, shade], axis=2)
for left, bottom, right, top in macro_boxes:
    rgb[bottom:top, left:right] = (111, 143, 207)
    rgb[bottom:top, left:left + 2] = (31, 63, 143)
    rgb[bottom:top, right - 2:right] = (31, 63, 143)
    rgb[bottom:bottom + 2, left:right] = (31, 63, 143)
    rgb[top - 2:top, left:right] = (31, 63, 143)
rgb = rgb[::-1]

# PNG
raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(picture, "wb").write(png)
print(f"layout_picture: {len(placed)} components, {len(macro_boxes)} macros, {width} x {height} pixels")
