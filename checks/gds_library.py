import argparse
import collections
import os
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL gds library: {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    if layout.cells() == 0:
        fail(f"{path} holds no structure")
    return layout


# STRUCTURE CONTENTS
# A structure is a multiset of lines, one for each shape and each instance, with its layer and properties. Boxes
# count as polygons, so that a rectangle is equal whichever record a writer gave it. Instances name their cell, so
# that two libraries compare by name, and the names of one side can be mapped before the comparison.
class Library:
    def __init__(self, layout, rename=lambda name: name):
        self.layout = layout
        self.names = {cell.cell_index(): rename(cell.name) for cell in layout.each_cell()}
        self.property_lines = {0: ""}

    def properties(self, prop_id):
        if prop_id not in self.property_lines:
            pairs = sorted((repr(key), repr(value)) for key, value in self.layout.properties_hash(prop_id).items())
            self.property_lines[prop_id] = f" props={pairs!r}"
        return self.property_lines[prop_id]

    def contents(self, cell):
        lines = collections.Counter()
        for layer in self.layout.layer_indexes():
            info = self.layout.get_info(layer)
            for shape in cell.shapes(layer).each():
                lines[f"{info.layer}/{info.datatype} {shape_line(shape)}{self.properties(shape.prop_id)}"] += 1

        # The placement text gives the transformation and any array, and a magnification or angle is added in full,
        # because the text rounds it.
        for instance in cell.each_inst():
            array = instance.cell_inst
            placement = array.to_s().split(" ", 1)[1]
            line = f"instance {self.names[array.cell_index]} {placement}"
            if array.is_complex():
                line += f" mag={array.cplx_trans.mag!r} angle={array.cplx_trans.angle!r}"
            lines[line + self.properties(instance.prop_id)] += 1
        if cell.prop_id:
            lines["structure" + self.properties(cell.prop_id)] += 1
        return lines


def shape_line(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return (f"text {text.string!r} {text.trans} size={text.size} font={text.font} halign={text.halign} "
                f"valign={text.valign}")
    return f"other {shape.type()} {shape}"


def differences(first, second, shown=3):
    if first == second:
        return None
    only_first = first - second
    only_second = second - first
    count = sum(only_first.values()) + sum(only_second.values())
    examples = [f"< {line}" for line in list(only_first)[:shown]] + [f"> {line}" for line in list(only_second)[:shown]]
    return count, examples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS of one outline")
    parser.add_argument("second", help="GDS of the other outline")
    arguments = parser.parse_args()

    first = load(arguments.first)
    second = load(arguments.second)
    if first.dbu != second.dbu:
        fail(f"database units differ: {first.dbu} and {second.dbu} um")

    # SHARED STRUCTURES
    # A structure that a file only refers to (a macro without drawn layout) is not defined there, and the merge takes
    # the other file's definition.
    first_names = {cell.name for cell in first.each_cell()}
    second_names = {cell.name for cell in second.each_cell()}
    first_defined = {cell.name for cell in first.each_cell() if not cell.is_ghost_cell()}
    second_defined = {cell.name for cell in second.each_cell() if not cell.is_ghost_cell()}
    shared = sorted(first_defined & second_defined)
    first_library = Library(first)
    second_library = Library(second)
    differing = []
    for name in shared:
        found = differences(first_library.contents(first.cell(name)), second_library.contents(second.cell(name)))
        if found:
            differing.append((name, *found))

    # MERGE
    # The second file is read into the first, as chip assembly reads them. A shared structure keeps the first file's
    # definition, which is only safe because both define it alike.
    merged = first
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    merged.read(arguments.second, options)
    expected = len(first_names | second_names)
    merged_count = sum(1 for cell in merged.each_cell())
    tops = sorted(cell.name for cell in merged.top_cells())
    print(f"gds library: {len(first_defined)} and {len(second_defined)} structures defined, {len(shared)} in both, "
          f"merged library of {merged_count} names with the top cells {', '.join(tops)}")
    for name, count, examples in differing:
        print(f"structure {name} differs in {count} shapes or instances")
        for example in examples:
            print(f"  {example}")
    if differing:
        fail(f"structures defined differently in the two files: {len(differing)} of {len(shared)}")
    if merged_count != expected:
        fail(f"the merged library has {merged_count} names, not {expected}")
    print(f"PASS gds library: the {len(shared)} structures in both files are equal")


if __name__ == "__main__":
    main()
