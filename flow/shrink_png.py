import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    position, chunks = 8, []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    width, height, depth, color = struct.unpack(">IIBB", dict(chunks)[b"IHDR"][:10])
    if (depth, color) != (8, 6):
        sys.exit(f"{path}: only 8-bit RGBA is read, not depth {depth} colour type {color}")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride, rows, above = width * 4, [], bytearray(width * 4)
    for y in range(height):
        start = y * (stride + 1)
        method, line = raw[start], bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - 4] if x >= 4 else 0
            up = above[x]
            corner = above[x - 4] if x >= 4 else 0
            if method == 1:
                line[x] = (line[x] + left) & 255
            elif method == 2:
                line[x] = (line[x] + up) & 255
            elif method == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif method == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[x] = (line[x] + near[2]) & 255
        rows.append(line)
        above = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def read_marks(path):
    """Spare clusters' boxes, macro gates and the trunk's M6 and M7 segments of a DEF, in microns, with its die
    area."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    clusters = {}
    for match in re.finditer(r"- (spare_r\d+_c\d+)_\S+ \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", components):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        box = clusters.setdefault(match.group(1), [x, y, x, y])
        clusters[match.group(1)] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    gates = [(int(x) / units, int(y) / units) for x, y in
             re.findall(r"- u_macro_gate_\w+\.u_gate\.u_icg \S+ \+ \w+ \( (-?\d+) (-?\d+) \)", components)]
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    segments = []
    for net in re.finditer(r"\n    - \S+ [^;]*?NONDEFAULTRULE clock_trunk[^;]*;", nets):
        for layer, x0, y0, x1, y1 in re.findall(r"(M6|M7) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", net.group(0)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            segments.append([int(value) / units for value in (x0, y0, x1, y1)])
    if not clusters or not segments:
        sys.exit(f"{path}: {len(clusters)} spare clusters and {len(segments)} trunk segments found")
    return die, list(clusters.values()), gates, segments


def paint(rows, width, height, box, colour):
    x0, y0, x1, y1 = (max(0, int(value)) for value in box)
    for y in range(y0, min(y1 + 1, height)):
        for x in range(x0, min(x1 + 1, width)):
            rows[y][x * 4:x * 4 + 3] = bytes(colour)


# MARKS
# Spare clusters get a magenta frame, macro clock gates an orange square, and the trunk is drawn in white over the
# picture, which covers the die exactly.
source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
width, height, rows = read_png(source)
if len(sys.argv) > 4:
    die, clusters, gates, segments = read_marks(sys.argv[4])
    scale = width / (die[2] - die[0])

    def pixels(x0, y0, x1, y1):
        return [(x0 - die[0]) * scale, (die[3] - y1) * scale, (x1 - die[0]) * scale, (die[3] - y0) * scale]

    for x0, y0, x1, y1 in clusters:
        left, top, right, bottom = pixels(x0 - 1.5, y0 - 1.5, x1 + 2.5, y1 + 1.8)
        for edge in ([left, top, right, top + 2], [left, bottom - 2, right, bottom],
                     [left, top, left + 2, bottom], [right - 2, top, right, bottom]):
            paint(rows, width, height, edge, (255, 0, 255))
    for x, y in gates:
        paint(rows, width, height, pixels(x - 3.0, y - 3.0, x + 3.0, y + 3.0), (0, 0, 0))
        paint(rows, width, height, pixels(x - 2.4, y - 2.4, x + 2.4, y + 2.4), (255, 150, 0))
    for x0, y0, x1, y1 in segments:
        left, top, right, bottom = pixels(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        paint(rows, width, height, [left - 2, top - 2, right + 2, bottom + 2], (255, 255, 255))

# The low three bits of each colour are dropped, which halves the file at no visible cost.
reduced = []
for y in range(0, height - factor + 1, factor):
    line = bytearray()
    for x in range(0, width - factor + 1, factor):
        for colour in range(3):
            total = sum(rows[y + j][(x + i) * 4 + colour] for j in range(factor) for i in range(factor))
            line.append((total // (factor * factor)) & 0xF8)
    reduced.append(line)
write_png(target, width // factor, height // factor, reduced)
