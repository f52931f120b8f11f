"""usage: mask_diff.py [--lef TECH.lef] [--json FILE] FIRST.def SECOND.def"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_PROPERTIES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK",
                  "FIXEDBUMP", "FREQUENCY", "PROPERTY", "SHIELDNET", "VOLTAGE"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Sections compared shape by shape or cell by cell; every other section is compared as text.
PARSED = {"NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS"}
SECTIONS = {"NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "SLOTS", "PINPROPERTIES"}


class DefError(Exception):
    pass


# TECHNOLOGY
# Layer order and types, and the layers of each fixed via, from the technology LEF.
def read_lef(path):
    layers = {}
    vias = {}
    block = None
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "SPACING", "PROPERTYDEFINITIONS",
                                "UNITS", "NONDEFAULTRULE"):
                    block = words[0]
                    name = words[1] if len(words) > 1 else None
                    if block == "VIA":
                        vias[name] = []
                    if block in ("SPACING", "PROPERTYDEFINITIONS", "UNITS"):
                        name = block
                continue
            if words[0] == "END" and words[1:2] == [name]:
                block = None
                continue
            if block == "LAYER" and words[0] == "TYPE" and name not in layers:
                layers[name] = words[1]
            elif block == "VIA" and words[0] == "LAYER":
                vias[name].append(words[1])
    if not layers:
        raise DefError(f"{path}: no layers")
    return layers, vias


class Technology:
    def __init__(self, layers, vias):
        self.order = list(layers)
        self.types = layers
        self.vias = {}
        for name, via_layers in vias.items():
            self.add_via(name, via_layers, path="technology LEF")

    def copy(self):
        technology = Technology.__new__(Technology)
        technology.order = self.order
        technology.types = self.types
        technology.vias = dict(self.vias)
        return technology

    def add_via(self, name, via_layers, path):
        known = [layer for layer in via_layers if layer in self.types]
        if len(known) != len(via_layers):
            raise DefError(f"{path}: via {name} names a layer the technology lacks: {via_layers}")
        cuts = [layer for layer in known if self.types[layer] == "CUT"]
        metals = sorted({layer for layer in known if self.types[layer] == "ROUTING"}, key=self.order.index)
        if len(set(cuts)) != 1 or len(metals) != 2:
            raise DefError(f"{path}: via {name} has layers {via_layers}, not one cut between two metals")
        self.vias[name] = (cuts[0], metals[0], metals[1])


# STATEMENTS
# A DEF section is a list of statements ended by ';'. Each comes back with its first line number and its tokens.
def tokens_of(line):
    if '"' not in line:
        return line.split()
    return [quoted or word for quoted, word in re.findall(r'("[^"]*")|(\S+)', line)]


class DefReader:
    def __init__(self, path):
        self.path = path
        self.file = open(path)
        self.number = 0

    def fail(self, text, number=None):
        raise DefError(f"{self.path}:{number or self.number}: {text}")

    def lines(self):
        for line in self.file:
            self.number += 1
            yield line

    def statements(self, section):
        statement = []
        start = 0
        for line in self.lines():
            words = tokens_of(line)
            if not words or words[0].startswith("#"):
                continue
            if not statement and words[0] == "END":
                if words[1:2] != [section]:
                    self.fail(f"'{line.strip()}' inside {section}")
                return
            if not statement:
                start = self.number
            statement.extend(words)
            if statement[-1] == ";":
                yield start, statement
                statement = []
        self.fail(f"the file ends inside {section}")


# ROUTING
# Shapes are hashable tuples: (layer, 'wire', rule, style, mask, shape type, end, end), (layer, 'via', name, orient,
# mask, shape type, x, y), (layer, 'rect', mask, shape type, box) or (layer, 'virtual', x, y). The wire's ends are in
# sorted order so that a segment drawn the other way round is the same shape.
class Wiring:
    def __init__(self, reader, technology, number, tokens, special):
        self.reader = reader
        self.technology = technology
        self.number = number
        self.tokens = tokens
        self.special = special
        self.shapes = []

    def fail(self, text, index):
        near = " ".join(self.tokens[max(0, index - 4):index + 5])
        self.reader.fail(f"{text} (near '{near}')", self.number)

    def integer(self, index):
        try:
            return int(self.tokens[index])
        except (ValueError, IndexError):
            self.fail("expected a number", index)

    def point(self, index, previous):
        tokens = self.tokens
        if tokens[index] != "(":
            self.fail("expected a point", index)
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        if len(values) not in (2, 3):
            self.fail("a point holds two or three values", index)
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.fail("'*' in a first point", index)
                coordinates.append(previous[axis])
            else:
                coordinates.append(self.integer(index + 1 + axis))
        extension = self.integer(index + 3) if len(values) == 3 else None
        return (coordinates[0], coordinates[1], extension), end + 1

    def path(self, index, layer, width):
        """Points, vias, rectangles and virtual points of one path, up to NEW, '+' or ';'."""
        tokens = self.tokens
        style = shape = None
        rule = width
        while True:
            if tokens[index] == "TAPER":
                rule = "taper"
                index += 1
            elif tokens[index] == "TAPERRULE":
                rule = "taper " + tokens[index + 1]
                index += 2
            elif tokens[index] == "STYLE":
                style = tokens[index + 1]
                index += 2
            elif tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                elif tokens[index + 1] == "STYLE":
                    style = tokens[index + 2]
                index += 3
            else:
                break
        current, index = self.point(index, None)
        mask = None
        while True:
            word = tokens[index]
            if word in ("NEW", "+", ";"):
                return index
            if word == "MASK":
                mask = tokens[index + 1]
                index += 2
                continue
            if word == "(":
                following, index = self.point(index, current)
                ends = sorted([current, following], key=lambda end: (end[0], end[1], end[2] is None, end[2] or 0))
                self.shapes.append((layer, "wire", rule, style, mask, shape, ends[0], ends[1]))
                current = following
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    self.fail("RECT takes four offsets", index)
                offsets = [self.integer(index + 2 + k) for k in range(4)]
                box = (current[0] + offsets[0], current[1] + offsets[1], current[0] + offsets[2],
                       current[1] + offsets[3])
                self.shapes.append((layer, "rect", mask, shape, box))
                index += 7
            elif word == "VIRTUAL":
                current, index = self.point(index + 1, current)
                self.shapes.append((layer, "virtual", current[0], current[1]))
            elif word in self.technology.vias:
                cut, bottom, top = self.technology.vias[word]
                if layer not in (bottom, top):
                    self.fail(f"via {word} does not touch {layer}", index)
                name = word
                index += 1
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if tokens[index] == "DO":
                    if not self.special or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        self.fail("a via array reads DO n BY n STEP x y", index)
                    columns, rows = self.integer(index + 1), self.integer(index + 3)
                    step_x, step_y = self.integer(index + 5), self.integer(index + 6)
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.shapes.append((cut, "via", name, orient, mask, shape, current[0] + column * step_x,
                                            current[1] + row * step_y))
                layer = top if layer == bottom else bottom
            else:
                self.fail(f"'{word}' is no point, via or rectangle this script reads", index)
            mask = None

    def wiring(self, index):
        """One wiring statement from its ROUTED, FIXED, COVER, NOSHIELD or SHIELD keyword to the next '+' or ';'."""
        tokens = self.tokens
        index += 2 if tokens[index] == "SHIELD" else 1
        if self.special and tokens[index] == "+":
            attributes = {}
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
                attributes[tokens[index + 1]] = tokens[index + 2]
                index += 3
            return self.special_figure(index, attributes.get("SHAPE"), attributes.get("MASK"))
        while True:
            layer = tokens[index]
            if self.technology.types.get(layer) != "ROUTING":
                self.fail(f"'{layer}' is no routing layer", index)
            index += 1
            width = None
            if self.special:
                width = self.integer(index)
                index += 1
            index = self.path(index, layer, width)
            if tokens[index] != "NEW":
                return index
            index += 1

    def special_figure(self, index, shape, mask):
        tokens = self.tokens
        if tokens[index] != "+" or tokens[index + 1] not in ("RECT", "POLYGON", "VIA"):
            self.fail("expected RECT, POLYGON or VIA", index)
        kind = tokens[index + 1]
        index += 2
        if kind == "VIA":
            name = tokens[index]
            if name not in self.technology.vias:
                self.fail(f"unknown via {name}", index)
            index += 1
            orient = "N"
            if tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            while tokens[index] == "(":
                point, index = self.point(index, None)
                self.shapes.append((self.technology.vias[name][0], "via", name, orient, mask, shape, point[0],
                                    point[1]))
            return index
        layer = tokens[index]
        if layer not in self.technology.types:
            self.fail(f"unknown layer {layer}", index)
        index += 1
        points = []
        while tokens[index] == "(":
            point, index = self.point(index, points[-1] if points else None)
            points.append(point[:2])
        if kind == "RECT" and len(points) != 2 or kind == "POLYGON" and len(points) < 3:
            self.fail(f"{kind} with {len(points)} points", index)
        self.shapes.append((layer, kind.lower(), mask, shape, tuple(points)))
        return index


def read_net(reader, technology, number, tokens, special):
    """Name, routing shapes and connections of one NETS or SPECIALNETS statement."""
    if tokens[0] != "-" or len(tokens) < 3:
        reader.fail("a net statement starts with '-' and a name", number)
    name = tokens[1]
    index = 2
    connections = []
    while tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:end]))
        index = end + 1
    if tokens[index] == "MUSTJOIN":
        reader.fail("MUSTJOIN nets are not read", number)
    wiring = Wiring(reader, technology, number, tokens, special)
    rule = None
    while tokens[index] != ";":
        if tokens[index] != "+":
            wiring.fail(f"expected '+', found '{tokens[index]}'", index)
        keyword = tokens[index + 1]
        index += 1
        if keyword in WIRING:
            index = wiring.wiring(index)
            continue
        if keyword not in NET_PROPERTIES:
            wiring.fail(f"net keyword {keyword} is not read", index)
        if keyword == "NONDEFAULTRULE":
            rule = tokens[index + 1]
        index += 1
        while tokens[index] not in ("+", ";"):
            index += 1
    # A regular wire takes the width of its net's rule, so a change of rule changes every wire of the net.
    shapes = [shape[:2] + ((rule,) if shape[2] is None else (shape[2],)) + shape[3:]
              if shape[1] == "wire" else shape for shape in wiring.shapes]
    return name, shapes, sorted(connections)


# DEF FILE
class Layout:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        self.nets = {}
        self.connections = {}
        self.special = {}
        self.components = {}
        self.pins = {}
        self.other = {}
        self.vias = {}
        self.sections = set()
        self.read()

    def read(self):
        reader = DefReader(self.path)
        header = hashlib.sha256()
        ended = False
        with reader.file:
            for line in reader.lines():
                words = tokens_of(line)
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if keyword not in SECTIONS:
                    header.update(" ".join(words).encode() + b"\n")
                    continue
                if len(words) < 2 or not words[1].isdigit():
                    reader.fail(f"section {keyword} without a count")
                if keyword in self.sections:
                    reader.fail(f"a second {keyword} section")
                self.sections.add(keyword)
                count = int(words[1])
                found = 0
                digest = hashlib.sha256()
                for number, tokens in reader.statements(keyword):
                    found += 1
                    if keyword not in PARSED:
                        digest.update(" ".join(tokens).encode() + b"\n")
                        continue
                    try:
                        getattr(self, "read_" + keyword.lower())(reader, number, tokens)
                    except (IndexError, ValueError):
                        reader.fail(f"{keyword} statement cut short or malformed", number)
                if keyword not in PARSED:
                    self.other[keyword] = digest.hexdigest()
                if found != count:
                    reader.fail(f"{keyword} announces {count} statements and holds {found}")
        if not ended:
            raise DefError(f"{self.path}: no END DESIGN, so the file is cut short")
        if "NETS" not in self.sections:
            raise DefError(f"{self.path}: no NETS section")
        self.other["header"] = header.hexdigest()

    def read_vias(self, reader, number, tokens):
        """Layers of a via that the DEF defines, by its rule's LAYERS or by its rectangles."""
        name = tokens[1]
        via_layers = []
        for index, word in enumerate(tokens[:-1]):
            if tokens[index - 1] != "+":
                continue
            if word == "LAYERS":
                via_layers.extend(tokens[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                via_layers.append(tokens[index + 1])
        if not via_layers:
            reader.fail(f"via {name} has no layers", number)
        self.technology.add_via(name, via_layers, f"{self.path}:{number}")
        self.vias[name] = " ".join(tokens[2:])

    def read_nets(self, reader, number, tokens):
        name, shapes, connections = read_net(reader, self.technology, number, tokens, special=False)
        if name in self.connections:
            reader.fail(f"net {name} appears twice", number)
        self.nets[name] = collections.Counter(shapes)
        self.connections[name] = connections

    def read_specialnets(self, reader, number, tokens):
        name, shapes, connections = read_net(reader, self.technology, number, tokens, special=True)
        self.special.setdefault(name, collections.Counter()).update(shapes)

    def read_components(self, reader, number, tokens):
        if tokens[0] != "-" or len(tokens) < 4:
            reader.fail("a component statement reads '- name master'", number)
        status = place = orient = None
        rest = []
        index = 3
        while tokens[index] != ";":
            if tokens[index] != "+":
                reader.fail(f"expected '+' in component {tokens[1]}", number)
            keyword = tokens[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] not in ORIENTS:
                    reader.fail(f"bad placement of {tokens[1]}", number)
                status, place, orient = keyword, (int(tokens[index + 1]), int(tokens[index + 2])), tokens[index + 4]
                index += 5
            elif keyword == "UNPLACED":
                status = keyword
            else:
                start = index
                while tokens[index] not in ("+", ";"):
                    index += 1
                if keyword != "SOURCE":
                    rest.append((keyword,) + tuple(tokens[start:index]))
        if tokens[1] in self.components:
            reader.fail(f"component {tokens[1]} appears twice", number)
        self.components[tokens[1]] = (tokens[2], status, place, orient, tuple(rest))

    def read_pins(self, reader, number, tokens):
        if tokens[0] != "-" or len(tokens) < 3:
            reader.fail("a pin statement starts with '-' and a name", number)
        self.pins[tokens[1]] = tuple(tokens[2:])


# COMPARISON
def compare(first, second):
    technology = first.technology
    totals = {"first": collections.Counter(), "second": collections.Counter()}
    changed = collections.Counter()
    pads = set()
    virtual = collections.Counter()
    rerouted = {}
    for which, layout in (("first", first), ("second", second)):
        for nets in (layout.nets, layout.special):
            for shapes in nets.values():
                for shape, count in shapes.items():
                    if shape[1] == "virtual":
                        virtual[which] += count
                    else:
                        totals[which][shape[0]] += count

    # Virtual points draw nothing, so they change a net's routing but no layer.
    def difference(shapes_first, shapes_second):
        if shapes_first == shapes_second:
            return None
        delta = (shapes_first - shapes_second) + (shapes_second - shapes_first)
        layers = collections.Counter()
        for shape, count in delta.items():
            layers["virtual" if shape[1] == "virtual" else shape[0]] += count
            if shape[1] == "via":
                via = first.technology.vias.get(shape[2]) or second.technology.vias[shape[2]]
                pads.update(via[1:])
        return layers

    empty = collections.Counter()
    for name in sorted(set(first.nets) | set(second.nets)):
        layers = difference(first.nets.get(name, empty), second.nets.get(name, empty))
        if layers is not None:
            rerouted[name] = layers
    special = {}
    for name in sorted(set(first.special) | set(second.special)):
        layers = difference(first.special.get(name, empty), second.special.get(name, empty))
        if layers is not None:
            special[name] = layers
    for layers in list(rerouted.values()) + list(special.values()):
        for layer, count in layers.items():
            if layer in technology.types:
                changed[layer] += count
    changed_layers = [layer for layer in technology.order if changed[layer]]

    def by_layer(layers):
        return {layer: layers[layer] for layer in technology.order + ["virtual"] if layers[layer]}

    pad_layers = [layer for layer in technology.order if layer in pads and not changed[layer]]
    layers = [layer for layer in technology.order
              if totals["first"][layer] or totals["second"][layer] or changed[layer]]

    components = {"added": sorted(set(second.components) - set(first.components)),
                  "removed": sorted(set(first.components) - set(second.components)),
                  "moved": [], "reoriented": [], "resized": [], "status": [], "other": []}
    for name in sorted(set(first.components) & set(second.components)):
        master, status, place, orient, rest = first.components[name]
        master_2, status_2, place_2, orient_2, rest_2 = second.components[name]
        if master != master_2:
            components["resized"].append(name)
        if place != place_2:
            components["moved"].append(name)
        if orient != orient_2:
            components["reoriented"].append(name)
        if status != status_2:
            components["status"].append(name)
        if rest != rest_2:
            components["other"].append(name)
    pins = {"added": sorted(set(second.pins) - set(first.pins)),
            "removed": sorted(set(first.pins) - set(second.pins)),
            "changed": sorted(name for name in set(first.pins) & set(second.pins)
                              if first.pins[name] != second.pins[name])}
    nets = {"added": sorted(set(second.connections) - set(first.connections)),
            "removed": sorted(set(first.connections) - set(second.connections)),
            "reconnected": sorted(name for name in set(first.connections) & set(second.connections)
                                  if first.connections[name] != second.connections[name])}
    sections = sorted(name for name in set(first.other) | set(second.other)
                      if first.other.get(name) != second.other.get(name))
    if first.vias != second.vias:
        sections.insert(0, "VIAS")
    return {
        "first": first.path,
        "second": second.path,
        "layers": {layer: {"first": totals["first"][layer], "second": totals["second"][layer],
                           "changed": changed[layer]} for layer in layers},
        "changed_layers": changed_layers,
        "via_pad_layers": pad_layers,
        "virtual_points": {"first": virtual["first"], "second": virtual["second"]},
        "nets_rerouted": len(rerouted),
        "rerouted_nets": {name: by_layer(layers) for name, layers in rerouted.items()},
        "special_nets_changed": {name: by_layer(layers) for name, layers in special.items()},
        "nets": nets,
        "components": components,
        "components_compared": len(set(first.components) & set(second.components)),
        "pins": pins,
        "sections_differing": sections,
    }


def listing(names, limit=20):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def net_lines(nets, limit=100):
    lines = [f"  {name}: " + " ".join(f"{layer} {count}" for layer, count in layers.items())
             for name, layers in list(nets.items())[:limit]]
    if len(nets) > limit:
        lines.append(f"  and {len(nets) - limit} more")
    return lines


def report(result):
    lines = [f"first:  {result['first']}", f"second: {result['second']}", "",
             f"{'layer':8} {'first':>10} {'second':>10} {'changed':>8}"]
    for layer, counts in result["layers"].items():
        lines.append(f"{layer:8} {counts['first']:10d} {counts['second']:10d} {counts['changed']:8d}")
    lines.append("")
    lines.append(f"changed layers: {' '.join(result['changed_layers']) or 'none'}")
    if result["via_pad_layers"]:
        lines.append(f"metal layers with changed via pads only: {' '.join(result['via_pad_layers'])}")
    virtual = result["virtual_points"]
    if virtual["first"] or virtual["second"]:
        lines.append(f"virtual points: {virtual['first']} and {virtual['second']}")
    lines.append(f"nets rerouted: {result['nets_rerouted']}")
    lines.extend(net_lines(result["rerouted_nets"]))
    nets = result["nets"]
    lines.append(f"nets added: {len(nets['added'])}, removed: {len(nets['removed'])}, "
                 f"with changed connections: {len(nets['reconnected'])}")
    for key in ("added", "removed", "reconnected"):
        if nets[key]:
            lines.append(f"  {key}: {listing(nets[key])}")
    lines.append(f"special nets changed: {len(result['special_nets_changed'])}")
    lines.extend(net_lines(result["special_nets_changed"]))
    components = result["components"]
    lines.append(f"components ({result['components_compared']} in both): " + ", ".join(
        f"{len(names)} {key if key != 'status' else 'with changed status'}" for key, names in components.items()))
    for key, names in components.items():
        if names:
            lines.append(f"  {key}: {listing(names)}")
    pins = result["pins"]
    lines.append(f"pins: {len(pins['added'])} added, {len(pins['removed'])} removed, {len(pins['changed'])} changed")
    for key, names in pins.items():
        if names:
            lines.append(f"  {key}: {listing(names)}")
    lines.append(f"other sections differing: {' '.join(result['sections_differing']) or 'none'}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Routing and via layers whose shapes differ between two DEFs.")
    parser.add_argument("first")
    parser.add_argument("second")
    default_lef = None
    if "FLOW_HOME" in os.environ:
        default_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--lef", default=default_lef, help="technology LEF (default: the kit's under FLOW_HOME)")
    parser.add_argument("--json", help="also write the result to this file")
    arguments = parser.parse_args()
    try:
        if arguments.lef is None:
            raise DefError("no technology LEF: give --lef or set FLOW_HOME")
        technology = Technology(*read_lef(arguments.lef))
        layouts = []
        for path in (arguments.first, arguments.second):
            layouts.append(Layout(path, technology.copy()))
        result = compare(*layouts)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"mask diff: {error}", file=sys.stderr)
        return 2
    print(report(result))
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(result, output, indent=1)
            output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
