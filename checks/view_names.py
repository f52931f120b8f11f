import argparse
import hashlib
import os
import re
import sys

import klayout.db as db

from gds_library import Library, differences

# NAME STATEMENTS
# The statements that may carry the design's name in each kind of view, with the count that a view must have.
# Everywhere else the two views must be equal byte for byte, and the old name may not stand alone in the new view.
STATEMENTS = {
    "lef": [(r"^(MACRO\s+)NAME([ \t]*)$", 1, 1), (r"^([ \t]*FOREIGN\s+)NAME(\s)", 0, 1),
            (r"^(END\s+)NAME([ \t]*)$", 1, 1)],
    "v": [(r"^(module\s+)NAME(\s*\()", 1, 1)],
    "spef": [(r'^(\*DESIGN\s+")NAME(")', 1, 1)],
    "lib": [(r"^(library\s*\(\s*)NAME(_CORNER\s*\))", 1, 1), (r'^([ \t]*cell\s*\(\s*"?)NAME("?\s*\))', 1, 1)],
    "sdc": [(r"^([ \t]*current_design\s+)NAME([ \t]*)$", 0, None)],
}
PLACEHOLDER = b"\0CELL\0"


class Failure(Exception):
    pass


def read(path):
    try:
        with open(path, "rb") as file:
            return file.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")


def normalize(path, name, kind, corner):
    data = read(path)
    for pattern, least, most in STATEMENTS[kind]:
        pattern = pattern.replace("NAME", re.escape(name)).replace("CORNER", corner or "")
        data, count = re.compile(pattern.encode(), re.MULTILINE).subn(rb"\g<1>" + PLACEHOLDER + rb"\g<2>", data)
        if count < least or (most is not None and count > most):
            raise Failure(f"{path}: {count} statements match {pattern}, so the file can't be read as a {kind} view")
    if kind == "lib" and data.count(b"{") != data.count(b"}"):
        raise Failure(f"{path}: braces don't pair, so the file can't be read as a Liberty view")
    return data


def first_difference(old, new):
    for number, (old_line, new_line) in enumerate(zip(old.split(b"\n"), new.split(b"\n")), 1):
        if old_line != new_line:
            show = lambda line: line.replace(PLACEHOLDER, b"<cell>").decode(errors="replace")[:100]
            return f"line {number}: '{show(old_line)}' against '{show(new_line)}'"
    return f"one file is longer: {len(old.splitlines())} against {len(new.splitlines())} lines"


def compare_text(old_path, new_path, old, new, kind, corner=None):
    old_data = normalize(old_path, old, kind, corner)
    new_data = normalize(new_path, new, kind, corner)
    if old_data != new_data:
        raise Failure(f"differs from {os.path.basename(old_path)} beyond the name, first at "
                      f"{first_difference(old_data, new_data)}")
    stray = re.search(rb"(?<![A-Za-z0-9_$])" + re.escape(old.encode()) + rb"(?![A-Za-z0-9_$])", new_data)
    if stray:
        line = new_data.count(b"\n", 0, stray.start()) + 1
        raise Failure(f"the old name {old} still stands at line {line}")
    return f"equals {os.path.basename(old_path)} but for {new_data.count(PLACEHOLDER)} name statements"


# GDS
def kept_names(paths):
    names = set()
    for path in paths:
        if path.endswith(".gds"):
            library = db.Layout()
            try:
                library.read(path)
            except RuntimeError as error:
                raise Failure(f"{path} can't be read: {error}")
            names |= {cell.name for cell in library.each_cell()}
        elif path.endswith(".lef"):
            names |= {name.decode() for name in re.findall(rb"^MACRO\s+(\S+)", read(path), re.MULTILINE)}
        else:
            raise Failure(f"{path}: neither GDS nor LEF")
    return names


def load(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path} can't be read: {error}")
    return layout


def compare_gds(old_path, new_path, old, new, kept):
    old_layout = load(old_path)
    new_layout = load(new_path)
    if old_layout.dbu != new_layout.dbu:
        raise Failure(f"database unit {new_layout.dbu} um, not {old_layout.dbu} um")
    old_tops = [cell.name for cell in old_layout.top_cells()]
    new_tops = [cell.name for cell in new_layout.top_cells()]
    if old_tops != [old] or new_tops != [new]:
        raise Failure(f"top structures {', '.join(old_tops)} and {', '.join(new_tops)}, not {old} and {new}")

    # The kit's cells and the macros keep their names, and every other structure takes the new cell name and the
    # first eight hexadecimal digits of the SHA-256 of its own name.
    def rename(name):
        if name == old:
            return new
        if name in kept:
            return name
        return f"{new}_{hashlib.sha256(name.encode()).hexdigest()[:8]}"

    old_names = {cell.name for cell in old_layout.each_cell()}
    new_names = {cell.name for cell in new_layout.each_cell()}
    expected = {rename(name) for name in old_names}
    if expected != new_names:
        missing = sorted(expected - new_names)[:5]
        extra = sorted(new_names - expected)[:5]
        raise Failure(f"structures missing {missing}, unexpected {extra}")

    old_library = Library(old_layout, rename)
    new_library = Library(new_layout)
    for name in sorted(old_names):
        found = differences(old_library.contents(old_layout.cell(name)),
                            new_library.contents(new_layout.cell(rename(name))))
        if found:
            count, examples = found
            raise Failure(f"structure {rename(name)} differs from {name} in {count} shapes or instances: "
                          + "; ".join(examples))
    renamed = sum(1 for name in old_names if name != old and name not in kept)
    return (f"equals {os.path.basename(old_path)} but for the top {new} and {renamed} structures of the layout "
            f"renamed, with {len(old_names) - renamed - 1} cells of the kit and macros under their own names")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="hand-off folder with the views under both names")
    parser.add_argument("old", help="the signed-off design's name")
    parser.add_argument("new", help="the cell name of the renamed views")
    parser.add_argument("--keep", nargs="+", required=True,
                        help="GDS and LEF files of the kit's cells and the macros, whose names stay")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()
    old, new = arguments.old, arguments.new

    def path(name, suffix):
        return os.path.join(arguments.views, name + suffix)

    checks = [(f"{new}.lef", lambda: compare_text(path(old, ".lef"), path(new, ".lef"), old, new, "lef")),
              (f"{new}.v", lambda: compare_text(path(old, ".v"), path(new, ".v"), old, new, "v")),
              (f"{new}.spef", lambda: compare_text(path(old, ".spef"), path(new, ".spef"), old, new, "spef"))]
    for corner in arguments.corners:
        suffix = f"_{corner}.lib"
        checks.append((f"{new}{suffix}", lambda suffix=suffix, corner=corner:
                       compare_text(path(old, suffix), path(new, suffix), old, new, "lib", corner)))
    for mode in arguments.modes:
        suffix = f"_{mode}.sdc"
        checks.append((f"{new}{suffix}", lambda suffix=suffix:
                       compare_text(path(old, suffix), path(new, suffix), old, new, "sdc")))
    checks.append((f"{new}.gds", lambda: compare_gds(path(old, ".gds"), path(new, ".gds"), old, new,
                                                     kept_names(arguments.keep))))

    failed = 0
    for view, check in checks:
        try:
            print(f"PASS view name {view}: {check()}")
        except Failure as failure:
            print(f"FAIL view name {view}: {failure}")
            failed += 1
    print(f"view_names: {len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
