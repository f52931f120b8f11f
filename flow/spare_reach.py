#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

LIBRARY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def fail(text):
    sys.exit(f"spare_reach: {text}")


# LIBERTY

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().replace("\\\n", " ")


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in a Liberty group")


def groups(text, keyword):
    found = []
    for match in re.finditer(r"(?<![\w])" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        end = closing_brace(text, match.end() - 1)
        found.append((match.group(1).strip(), text[match.end():end]))
    return found


def top_level(body):
    flat = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return "".join(flat)


def attribute(body, name):
    match = re.search(r"(?<![\w])" + name + r"\s*:\s*\"?([^;\"\n]+)\"?\s*[;\n]", top_level(body))
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table(body, template_variables):
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if not (index_1 and index_2 and values):
        fail("a delay table without index_1, index_2 or values")
    slews = numbers(index_1.group(1))
    loads = numbers(index_2.group(1))
    flat = numbers(values.group(1))
    if len(flat) != len(slews) * len(loads):
        fail("a delay table whose values do not fill its indices")
    rows = [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    if template_variables == ("total_output_net_capacitance", "input_net_transition"):
        slews, loads = loads, slews
        rows = [list(column) for column in zip(*rows)]
    elif template_variables != ("input_net_transition", "total_output_net_capacitance"):
        fail(f"delay template with variables {template_variables}")
    return slews, loads, rows


def library_units(text, path):
    checks = {
        "time_unit": r"time_unit\s*:\s*\"1ps\"",
        "capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)",
        "pulling_resistance_unit": r"pulling_resistance_unit\s*:\s*\"1kohm\"",
    }
    for name, pattern in checks.items():
        if not re.search(pattern, text[:20000], re.I):
            fail(f"{os.path.basename(path)}: {name} is not ps, fF and kohm")


def templates_of(text):
    found = {}
    for name, body in groups(text[:200000], "lu_table_template"):
        found[name] = (attribute(body, "variable_1"), attribute(body, "variable_2"))
    return found


class Cell:
    def __init__(self, name, body, templates):
        self.name = name
        self.area = float(attribute(body, "area"))
        self.inputs = {}
        self.arcs = []
        self.transitions = []
        for pin, pin_body in groups(body, "pin"):
            direction = attribute(pin_body, "direction")
            if direction == "input":
                caps = [attribute(pin_body, key) for key in ("capacitance", "rise_capacitance", "fall_capacitance")]
                self.inputs[pin] = max(float(cap) for cap in caps if cap is not None)
            elif direction == "output":
                for _, timing_body in groups(pin_body, "timing"):
                    related = attribute(timing_body, "related_pin")
                    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        for template, table_body in groups(timing_body, kind):
                            if template not in templates:
                                fail(f"{name}: no template {template}")
                            arc = (f"{related}->{pin} {kind}", table(table_body, templates[template]))
                            (self.arcs if kind.startswith("cell") else self.transitions).append(arc)
        clocks = [pin for pin, pin_body in groups(body, "pin") if attribute(pin_body, "clock") == "true"]
        self.clock = clocks[0] if clocks else None


def cell_names(libraries):
    names = set()
    for path in libraries:
        names.update(re.findall(r"(?<![\w])cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", read_text(path)))
    return names


def load_cells(libraries, names):
    cells = {}
    for path in libraries:
        text = read_text(path)
        library_units(text, path)
        templates = templates_of(text)
        for match in re.finditer(r"(?<![\w])cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            if match.group(1) in names and match.group(1) not in cells:
                end = closing_brace(text, match.end() - 1)
                cells[match.group(1)] = Cell(match.group(1), text[match.end():end], templates)
    missing = sorted(set(names) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    return cells


# TABLE LOOKUP
# Linear in slew and in load between index points, and carried on linearly beyond the ends.

def segment(index, value):
    for position in range(len(index) - 1):
        if value <= index[position + 1]:
            return position
    return len(index) - 2


def lookup(arc_table, slew, load):
    slews, loads, rows = arc_table
    i = segment(slews, slew)
    j = segment(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def worst_delay(cell, slew, load):
    return max(lookup(arc_table, slew, load) for _, arc_table in cell.arcs)


def worst_transition(cell, slew, load):
    return max(lookup(arc_table, slew, load) for _, arc_table in cell.transitions)


def worst_slope(cell, slew, low, high):
    return max((lookup(arc_table, slew, high) - lookup(arc_table, slew, low)) / (high - low)
               for _, arc_table in cell.arcs)


# SETTINGS AND FLOORPLAN

def spare_cluster(settings):
    text = open(settings).read()
    match = re.search(r"set\s+spare_cluster\s*\{([^}]*)\}", text)
    if not match:
        fail(f"{settings} sets no spare_cluster")
    words = match.group(1).split()
    if len(words) % 3:
        fail("spare_cluster is not a list of kind, master and count")
    cluster = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    values = {}
    for name in ("spare_pitch", "spare_reach"):
        match = re.search(r"set\s+" + name + r"\s+([\d.]+)", text)
        if not match:
            fail(f"{settings} sets no {name}")
        values[name] = float(match.group(1))
    return cluster, values["spare_pitch"], values["spare_reach"]


def wire_rc(path):
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", open(path).read())
    if not match:
        fail(f"{path} has no set_wire_rc -signal line")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    rows = []
    blockages = []
    cells = 0
    dbu = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "ROW":
                if dbu is None:
                    fail(f"{path} has ROW lines ahead of its UNITS")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if not (name.startswith("spare_") or re.match(r"(TAPCELL|FILLER|DECAP|fake)", master)):
                    cells += 1
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                corners = [float(value) / dbu for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blockages.append(corners[:4])
    if not rows:
        fail(f"{path} has no ROW lines")
    return rows, blockages, cells


def legal_pieces(rows, blockages, row_height):
    pieces = []
    for x_low, y, x_high in rows:
        spans = [(x_low, x_high)]
        for bx_low, by_low, bx_high, by_high in blockages:
            if by_high <= y or by_low >= y + row_height:
                continue
            cut = []
            for low, high in spans:
                if bx_low > low:
                    cut.append((low, min(high, bx_low)))
                if bx_high < high:
                    cut.append((max(low, bx_high), high))
            spans = [span for span in cut if span[1] > span[0]]
        pieces.extend((low, y, high) for low, high in spans)
    return pieces


def grid(core, pitch):
    x_low, y_low, x_high, y_high = core
    columns = max(1, round((x_high - x_low) / pitch))
    grid_rows = max(1, round((y_high - y_low) / pitch))
    return columns, grid_rows, (x_high - x_low) / columns, (y_high - y_low) / grid_rows


# A cluster fills two adjacent rows. A grid point moves at most half a step in x and in y to a row pair that holds
# the whole cluster, or is dropped.
def grid_count(pieces, core, pitch, cluster_width, row_height):
    columns, grid_rows, step_x, step_y = grid(core, pitch)
    by_level = {}
    for low, y, high in pieces:
        by_level.setdefault(round(y, 3), []).append((low, high))
    pairs = []
    for level, lower in by_level.items():
        upper = by_level.get(round(level + row_height, 3), [])
        for a in lower:
            for b in upper:
                low = max(a[0], b[0]) + cluster_width / 2
                high = min(a[1], b[1]) - cluster_width / 2
                if high >= low:
                    pairs.append((level + row_height, low, high))
    on_rows = moved = 0
    for row in range(grid_rows):
        for column in range(columns):
            x = core[0] + (column + 0.5) * step_x
            y = core[1] + (row + 0.5) * step_y
            shifts = [(abs(min(max(x, low), high) - x), abs(middle - y)) for middle, low, high in pairs
                      if abs(middle - y) <= step_y / 2 and abs(min(max(x, low), high) - x) <= step_x / 2]
            if not shifts:
                continue
            if min(dx for dx, _ in shifts) == 0 and min(dy for _, dy in shifts) <= row_height:
                on_rows += 1
            else:
                moved += 1
    return on_rows, moved


# COMMAND LINE

parser = argparse.ArgumentParser()
parser.add_argument("--settings", default="flow/settings/place.tcl")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7"))
parser.add_argument("--def", dest="def_path", help="DEF whose ROW lines give the standard-cell rows")
parser.add_argument("--area", type=float, help="standard-cell row area in um2, without a DEF")
parser.add_argument("--core", type=float, nargs=4, default=[2.16, 2.16, 228.96, 164.16],
                    metavar=("XL", "YL", "XH", "YH"), help="core area in um")
parser.add_argument("--cells", type=int, help="placed cells that the spares are counted against")
parser.add_argument("--budget", type=float, default=100.0, help="setup slack of an ECO cone's endpoints, ps")
parser.add_argument("--driver", default="NAND2x1_ASAP7_75t_R", help="existing driver that a spare is cut in behind")
arguments = parser.parse_args()
if not arguments.def_path and arguments.area is None:
    fail("give --def or --area")

cluster, set_pitch, set_reach = spare_cluster(arguments.settings)
libraries = []
for group in LIBRARY_GROUPS:
    found = sorted(glob.glob(os.path.join(arguments.platform, f"lib/NLDM/asap7sc7p5t_{group}_RVT_SS_*.lib*")))
    if not found:
        fail(f"no SS RVT Liberty for {group} under {arguments.platform}")
    libraries.append(found[0])
resistance, capacitance = wire_rc(os.path.join(arguments.platform, "setRC.tcl"))

# MASTERS
# The x1 twin of each spare, where the kit has one, shows what the x2 drive buys.
known = cell_names(libraries)
masters = []
for kind, master, count in cluster:
    masters.append((kind, master, "spare"))
    match = re.match(r"(.+?)x\d+(?:p\d+)?(_.*)$", master)
    twin = f"{match.group(1)}x1{match.group(2)}" if match else None
    if twin and twin != master and twin in known:
        masters.append((kind, twin, "x1"))
cells = load_cells(libraries, {master for _, master, _ in masters} | {arguments.driver})
driver = cells[arguments.driver]
for _, master, _ in masters:
    if cells[master].arcs and not cells[master].transitions:
        fail(f"{master} has delay tables but no transition tables")


# TIMING MODEL
# The middle slew of the tables, and the two load points around the load that a route of the reach puts on a pin.
def data_inputs(cell):
    pins = {"D": cell.inputs["D"]} if cell.clock else cell.inputs
    return max(pins.values())


slews = driver.arcs[0][1][0]
slew = slews[len(slews) // 2]
old_load = data_inputs(driver)


def slope(cell, reach):
    load = capacitance * reach + old_load
    loads = cell.arcs[0][1][1]
    position = segment(loads, load)
    return worst_slope(cell, slew, loads[position], loads[position + 1])


def wire(length, pin):
    return 0.5 * resistance * capacitance * length * length + resistance * length * pin


# A spare cut in at the farthest point: the driver takes the route out and the spare's pin in place of the old load,
# the spare sees the driver's slew and drives the route back to the old load.
def route_out(cin, reach):
    load = capacitance * reach + cin
    delay = worst_delay(driver, slew, load) - worst_delay(driver, slew, old_load) + wire(reach, cin)
    return delay, worst_transition(driver, slew, load)


def cut_cost(cell, reach):
    out, input_slew = route_out(data_inputs(cell), reach)
    return out + worst_delay(cell, input_slew, capacitance * reach + old_load) + wire(reach, old_load)


def fitting_reach(cost):
    low, high = 0.0, 200.0
    if cost(low) > arguments.budget:
        return 0.0
    for _ in range(60):
        middle = (low + high) / 2
        low, high = (middle, high) if cost(middle) <= arguments.budget else (low, middle)
    return low


# CLUSTER AND ROWS
cluster_cells = sum(count for _, _, count in cluster)
cluster_area = sum(cells[master].area * count for _, master, count in cluster)
core = arguments.core
if arguments.def_path:
    rows, blockages, def_cells = read_def(arguments.def_path)
    row_height = round(min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1]), 3)
    row_area = sum((high - low) * row_height for low, _, high in rows)
    pieces = legal_pieces(rows, blockages, row_height)
    placed = arguments.cells or def_cells
else:
    row_height = 0.27
    row_area = arguments.area
    placed = arguments.cells


# REPORT
def name(master):
    return master.replace("_ASAP7_75t_R", "")


command = " ".join(["python3", "flow/spare_reach.py"] + sys.argv[1:])
print(f"Generated by flow/spare_reach.py (make spare-reach): {command}")
print()
print(f"Liberty: {', '.join(os.path.basename(path) for path in libraries)} (ps, fF, kohm)")
print(f"Signal wire: {resistance * 1000:.1f} ohm/um and {capacitance:.4f} fF/um, "
      f"{wire(set_reach, 0):.2f} ps of its own RC over {set_reach:g} um")
print(f"Existing driver {name(arguments.driver)} ({slope(driver, set_reach):.2f} ps/fF), old load {old_load:.2f} fF "
      f"(its input), slew {slew:g} ps (middle of the tables), worst arc of each cell")
print()
header = f"{'kind':7}{'master':10}{'drive':7}{'input fF':>9}{'ps/fF':>7}{'ps/um':>7}" \
    f"{f'cut at {set_reach:g} um, ps':>20}{f'reach for {arguments.budget:g} ps, um':>22}"
print(header)
print("-" * len(header))
worst = None
for kind, master, drive in masters:
    cell = cells[master]
    if not cell.arcs:
        print(f"{kind:7}{name(master):10}{drive:7}{'':>9}{'':>7}{'':>7}{'constant':>20}")
        continue
    cell_slope = slope(cell, set_reach)
    if cell.clock:
        cut = reach = ""
    else:
        cost = cut_cost(cell, set_reach)
        fit = fitting_reach(lambda length: cut_cost(cell, length))
        cut, reach = f"{cost:.1f}", f"{fit:.1f}"
        if drive == "spare" and (worst is None or fit < worst[1]):
            worst = (master, fit, cost)
    print(f"{kind:7}{name(master):10}{drive:7}{data_inputs(cell):9.2f}{cell_slope:7.2f}{cell_slope * capacitance:7.3f}"
          f"{cut:>20}{reach:>22}".rstrip())
print()

kinds = {kind: master for kind, master, _ in cluster}
if "flop" in kinds:
    flop = cells[kinds["flop"]]
    d_side = route_out(data_inputs(flop), set_reach)[0]
    clock_to_output = worst_delay(flop, slew, capacitance * set_reach + old_load)
    q_side = clock_to_output - worst_delay(flop, slew, old_load) + wire(set_reach, old_load)
    print(f"Spare flop at {set_reach:g} um: the route to D adds {d_side:.1f} ps ahead of its setup check, and the "
          f"route from QN adds {q_side:.1f} ps to its clock-to-output of {clock_to_output:.1f} ps.")
if "inv" in kinds and "ao22" in kinds:
    inverter, and_or = cells[kinds["inv"]], cells[kinds["ao22"]]
    inner = cluster_area / (2 * row_height)
    out, input_slew = route_out(data_inputs(inverter), set_reach)
    inner_load = capacitance * inner + data_inputs(and_or)
    select_slew = worst_transition(inverter, input_slew, inner_load)
    select = out + worst_delay(inverter, input_slew, inner_load) + wire(inner, data_inputs(and_or)) + \
        worst_delay(and_or, select_slew, capacitance * set_reach + old_load) + wire(set_reach, old_load)
    print(f"Spare mux select through {name(kinds['inv'])} and {name(kinds['ao22'])} at {set_reach:g} um: "
          f"{select:.1f} ps ({inner:.1f} um between them); its data inputs cost the {name(kinds['ao22'])} cut above.")
print(f"Costliest logic spare: {name(worst[0])}, {worst[2]:.1f} ps at {set_reach:g} um, within {arguments.budget:g} ps "
      f"up to {worst[1]:.1f} um of reach.")
print()

width, height = core[2] - core[0], core[3] - core[1]
best = None
for step in range(100, 1201):
    pitch = step * 0.05
    columns, grid_rows, step_x, step_y = grid(core, pitch)
    if (step_x + step_y) / 2 <= worst[1]:
        best = (pitch, columns, grid_rows, step_x, step_y)
columns, grid_rows, step_x, step_y = grid(core, set_pitch)
print(f"A square grid of pitch P reaches P um from its farthest point. On the core of {width:.2f} x {height:.2f} um:")
if best:
    print(f"  largest pitch reaching at most {worst[1]:.1f} um: {best[0]:.2f} um ({best[1]} x {best[2]} points, steps "
          f"{best[3]:.2f} x {best[4]:.2f} um)")
grid_reach = (step_x + step_y) / 2
print(f"  set pitch {set_pitch:g} um: {columns} x {grid_rows} points, steps {step_x:.2f} x {step_y:.2f} um, reach "
      f"{grid_reach:.2f} um against the set reach of {set_reach:g} um; there {name(worst[0])} costs "
      f"{cut_cost(cells[worst[0]], grid_reach):.1f} ps")
print()

print(f"Cluster: {cluster_cells} cells, {cluster_area:.2f} um2")
print(f"Standard-cell rows: {row_area:.0f} um2, {row_area / set_pitch ** 2:.1f} clusters at one per "
      f"{set_pitch:g} x {set_pitch:g} um")
if arguments.def_path:
    on_rows, moved = grid_count(pieces, core, set_pitch, cluster_area / (2 * row_height), row_height)
    clusters = on_rows + moved
    print(f"Grid on {arguments.def_path}: {clusters} clusters ({on_rows} on rows, {moved} moved to rows, "
          f"{columns * grid_rows - clusters} dropped)")
else:
    clusters = round(row_area / set_pitch ** 2)
share = f", {100.0 * clusters * cluster_cells / placed:.1f}% of {placed} placed cells" if placed else ""
print(f"Spares: {clusters} clusters, {clusters * cluster_cells} cells, {clusters * cluster_area:.0f} um2{share}")
