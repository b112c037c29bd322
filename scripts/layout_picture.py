# Layout picture from an instance dump: cells coloured by unit, macros dark
import re
import struct
import sys
import zlib

arguments = sys.argv[1:]
mark_path = None
if "--mark" in arguments:
    index = arguments.index("--mark")
    mark_path = arguments[index + 1]
    del arguments[index:index + 2]
dump_path, png_path = arguments[0], arguments[1]
congestion_path = arguments[2] if len(arguments) > 2 else None
width = 900

units = [
    ("u_gem_ingress", (230, 120, 40)),
    ("u_jbuf", (60, 140, 220)),
    ("u_tdu", (150, 90, 200)),
    ("u_dpll", (220, 60, 60)),
    ("u_perf_counters", (90, 170, 90)),
    ("u_ahb_regs", (200, 180, 40)),
    ("u_cfg_link", (200, 180, 40)),
    ("u_trib_link", (40, 170, 170)),
    ("g_trib", (20, 120, 120)),
]
other = (205, 205, 205)
macro = (40, 40, 40)
background = (255, 255, 255)

with open(dump_path) as handle:
    lines = handle.read().split("\n")
die = [int(value) for value in lines[0].split()[1:]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
pixels = [[background for _ in range(width)] for _ in range(height)]

def paint(box, colour):
    x0 = int((box[0] - die[0]) * scale)
    x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
    y0 = int((box[1] - die[1]) * scale)
    y1 = max(y0 + 1, int((box[3] - die[1]) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, width)):
            row[x] = colour

macros = []
for line in lines[1:]:
    if not line:
        continue
    name, kind, *box = line.split()
    box = [int(value) for value in box]
    if kind == "BLOCK":
        macros.append(box)
        continue
    if kind != "CORE" or "TAP" in name.upper() or name.startswith(("FILLER", "PHY_", "TAP_")):
        continue
    colour = other
    for prefix, unit_colour in units:
        if name.startswith(prefix):
            colour = unit_colour
            break
    paint(box, colour)
for box in macros:
    paint(box, macro)

# Global-route overflow, from the router's congestion report, in red over
# the cells; the report gives microns, the dump database units
if congestion_path:
    units_per_micron = float(lines[0].split()[5]) if len(lines[0].split()) > 5 else 1000.0
    overflow = 0
    with open(congestion_path) as handle:
        for line in handle:
            found = re.search(r"overflow:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                box = [round(float(value) * units_per_micron) for value in found.groups()]
                level = min(overflow, 4)
                paint(box, (255, 200 - 45 * level, 200 - 45 * level))

# Marked cells (an ECO's), as black squares of at least 5 pixels
if mark_path:
    with open(mark_path) as handle:
        marked = set(line.strip() for line in handle if line.strip())
    found = set()
    for line in lines[1:]:
        if not line:
            continue
        name, kind, *box = line.split()
        if name in marked:
            found.add(name)
            box = [int(value) for value in box]
            middle_x = (box[0] + box[2]) / 2
            middle_y = (box[1] + box[3]) / 2
            half = 2.5 / scale
            paint([middle_x - half, middle_y - half, middle_x + half, middle_y + half], (0, 0, 0))
    if marked - found:
        sys.exit(f"layout_picture: {len(marked - found)} marked cells not in the dump, e.g. {sorted(marked - found)[0]}")

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

def chunk(tag, data):
    body = tag + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(png_path, "wb") as handle:
    handle.write(png)
