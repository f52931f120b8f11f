import argparse
import hashlib
import re
import sys
from pathlib import Path

STRNAME = b"\x06\x06"
SNAME = b"\x12\x06"
ENDLIB = b"\x04\x00"
NAME_LIMIT = 32
DIGEST_LENGTH = 8

# NAME STATEMENTS
# The lines that carry the design's name in each text view, with the count that a signed-off view has. The
# constraints name no design today, and a current_design line would be renamed like the rest.
TEXT_VIEWS = {
    ".lef": [(r"^(MACRO\s+)NAME([ \t]*)$", 1, 1), (r"^([ \t]*FOREIGN\s+)NAME(\s)", 0, 1),
             (r"^(END\s+)NAME([ \t]*)$", 1, 1)],
    ".v": [(r"^(module\s+)NAME(\s*\()", 1, 1)],
    ".spef": [(r'^(\*DESIGN\s+")NAME(")', 1, 1)],
    ".sdc": [(r"^([ \t]*current_design\s+)NAME([ \t]*)$", 0, None)],
}


def fail(message):
    sys.exit(f"handoff_name: {message}")


def read(path):
    try:
        return path.read_bytes()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def rename_text(source, target, old, new, statements):
    data = read(source)
    for pattern, least, most in statements:
        expression = re.compile(pattern.replace("NAME", re.escape(old)).encode(), re.MULTILINE)
        data, count = expression.subn(rb"\g<1>" + new.encode() + rb"\g<2>", data)
        if count < least or (most is not None and count > most):
            fail(f"{source}: {count} lines match {pattern} with {old}")
    target.write_bytes(data)


# GDS RECORDS
# Each record is a two-byte length, then its type and data type. Only structure names and the names in references
# are rewritten, so every other record, time stamps included, is kept byte for byte.
def records(data, path):
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            fail(f"{path}: broken record at byte {position}")
        kind = data[position + 2:position + 4]
        yield position, length, kind
        if kind == ENDLIB:
            return
        position += length
    fail(f"{path}: no end of library")


def gds_string(data, position, length):
    return bytes(data[position + 4:position + length]).rstrip(b"\0").decode("ascii")


def gds_record(kind, name):
    text = name.encode("ascii")
    if len(text) % 2:
        text += b"\0"
    return (len(text) + 4).to_bytes(2, "big") + kind + text


def structure_names(path):
    data = memoryview(read(path))
    return {gds_string(data, position, length)
            for position, length, kind in records(data, path) if kind == STRNAME}


def kept_names(paths):
    names = set()
    for path in paths:
        if path.suffix == ".gds":
            names |= structure_names(path)
        elif path.suffix == ".lef":
            names |= {name.decode() for name in re.findall(rb"^MACRO\s+(\S+)", read(path), re.MULTILINE)}
        else:
            fail(f"{path}: neither GDS nor LEF")
    return names


# The structures that the layout writer made itself (the vias of the DEF among them) take the new cell name and a
# digest of their own name. The other outline can define the same via names with other shapes, and the cell name
# before a whole via name would pass the 32 characters of strict GDS-II readers.
def own_name(cell, name):
    return f"{cell}_{hashlib.sha256(name.encode()).hexdigest()[:DIGEST_LENGTH]}"


def rename_gds(source, target, old, new, kept):
    data = memoryview(read(source))
    defined = []
    referenced = set()
    named = []
    for position, length, kind in records(data, source):
        if kind == STRNAME or kind == SNAME:
            name = gds_string(data, position, length)
            named.append((position, length, kind, name))
            if kind == STRNAME:
                defined.append(name)
            else:
                referenced.add(name)

    # NEW NAMES
    # The top takes the new cell name, and the kit's cells and the macros keep their names.
    if old not in defined:
        fail(f"{source}: no structure {old}")
    if len(defined) != len(set(defined)):
        fail(f"{source}: a structure is defined twice")
    # The macros have no drawn layout, so the stream only refers to them.
    missing = referenced - set(defined) - kept
    if missing:
        fail(f"{source}: references to undefined structures {', '.join(sorted(missing))}")
    names = {}
    for name in defined:
        if name == old:
            names[name] = new
        elif name in kept:
            names[name] = name
        else:
            names[name] = own_name(new, name)
    names.update((name, name) for name in referenced - set(defined))
    if len(set(names.values())) != len(names):
        fail(f"{source}: two structures would share a name")

    pieces = []
    start = 0
    for position, length, kind, name in named:
        pieces.append(data[start:position])
        pieces.append(gds_record(kind, names[name]))
        start = position + length
    pieces.append(data[start:])
    target.write_bytes(b"".join(pieces))
    own = sum(1 for name in defined if name != old and name not in kept)
    return own, len(defined) - own - 1, len(referenced - set(defined))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, help="hand-off folder")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--keep", type=Path, nargs="+", required=True,
                        help="GDS and LEF files of the kit's cells and the macros, whose names stay")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()
    old, new, views = arguments.old, arguments.new, arguments.views
    if old == new or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", new):
        fail(f"'{new}' can't stand for '{old}'")
    if len(own_name(new, old)) > NAME_LIMIT:
        fail(f"'{new}' leaves no room for the digests in the names of its own structures")

    # TEXT VIEWS
    for suffix in (".lef", ".v", ".spef"):
        rename_text(views / f"{old}{suffix}", views / f"{new}{suffix}", old, new, TEXT_VIEWS[suffix])
    for mode in arguments.modes:
        rename_text(views / f"{old}_{mode}.sdc", views / f"{new}_{mode}.sdc", old, new, TEXT_VIEWS[".sdc"])
    for corner in arguments.corners:
        if not (views / f"{new}_{corner}.lib").is_file():
            fail(f"{views / f'{new}_{corner}.lib'} is missing: the timing views are written by the layout tool")

    # GDS
    own, cells, macros = rename_gds(views / f"{old}.gds", views / f"{new}.gds", old, new, kept_names(arguments.keep))
    print(f"handoff_name: {new} views written in {views}, with {own} structures of the layout renamed, and {cells} "
          f"cells of the kit and {macros} macros under their own names")


if __name__ == "__main__":
    main()
