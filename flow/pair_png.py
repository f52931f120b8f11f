import struct
import sys
import zlib

GAP = 12


def read_rgb(path):
    data = open(path, "rb").read()
    position, chunks = 8, []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    width, height, depth, color = struct.unpack(">IIBB", dict(chunks)[b"IHDR"][:10])
    if (depth, color) != (8, 2):
        sys.exit(f"{path}: only the 8-bit RGB of flow/shrink_png.py is read, not depth {depth} colour type {color}")
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * 3
    rows = []
    for y in range(height):
        start = y * (stride + 1)
        if raw[start] != 0:
            sys.exit(f"{path}: row {y} is filtered, which flow/shrink_png.py never writes")
        rows.append(raw[start + 1:start + 1 + stride])
    return width, height, rows


def write_rgb(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# PAIR
# The two pictures stand side by side on white, tops aligned, at the scale that each was drawn at.
left_path, right_path, target = sys.argv[1:4]
left_width, left_height, left = read_rgb(left_path)
right_width, right_height, right = read_rgb(right_path)
width = left_width + GAP + right_width
height = max(left_height, right_height)
white = b"\xff" * 3
rows = []
for y in range(height):
    row = left[y] if y < left_height else white * left_width
    row += white * GAP
    row += right[y] if y < right_height else white * right_width
    rows.append(row)
write_rgb(target, width, height, rows)
