"""usage: area_census.py TABLES HOLD_CENSUS DESIGN"""

import collections
import json
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import hold_census

STAGES = ["2_floorplan", "3_1_global_place", "3_place", "4_cts", "5_1_global_route", "5_2_route", "5_3_eco",
          "5_4_recover", "6_final"]
STAGE_NAMES = {"2_floorplan": "synthesis", "3_1_global_place": "global placement", "3_place": "placement",
               "4_cts": "clock tree", "5_1_global_route": "global route", "5_2_route": "detailed route",
               "5_3_eco": "routed ECO", "5_4_recover": "sizing recovery", "6_final": "final"}
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
# Logic with no single unit goes to the unit with most registers in its fan-out, counted over this many nets.
CONE_LIMIT = 400

CLASSES = ["flops", "scan", "synthesised logic", "repair cells", "hold buffers", "clock tree", "clock gates",
           "register gates", "spare clusters", "tie cells"]
# A flop behind a register gate that has no enable gate at D takes one of the last two kinds.
LOGIC_KINDS = ["plain", "enable", "reset", "enable and reset", "clock gate", "clock gate and reset"]
LOGIC_COLUMNS = ("plain", "enable", "reset", "both", "gated", "gated, reset")
REGISTER_GATE = re.compile(r"(^|\.)u_reg_gate_\w+\.u_icg$")
CHANGE_KINDS = ["size", "threshold", "size and threshold"]

# Cells that a layout stage adds, by the name that the step gives them, and the class that counts them.
NEW_KINDS = [
    (r"(input|output)\d+$", "port buffers"),
    (r"hold\d+$", "hold buffers"),
    (r"(clkbuf|clkload|clock)_", "clock buffers"),
    (r"(rebuffer|split|max_length|load_slew|wire|fanout)\d+$", "repair buffers and inverters"),
    (r"remap\d+$", "remapped gates"),
    (r"spare_", "spare cells"),
]
KIND_CLASSES = {"port buffers": "repair cells", "repair buffers and inverters": "repair cells",
                "remapped gates": "repair cells", "hold buffers": "hold buffers", "clock buffers": "clock tree",
                "tie copies": "tie cells", "spare cells": "spare clusters"}


class CensusError(Exception):
    pass


def fail(message):
    raise CensusError(message)


def read_table(path, header):
    if not path.exists():
        fail(f"{path} is missing")
    rows = []
    with open(path) as file:
        found = file.readline().rstrip("\n").split("\t")
        if found != header:
            fail(f"{path}: header {found}, expected {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line: {line!r}")
            rows.append(fields)
    if not rows:
        fail(f"{path}: no rows")
    return rows


def base_of(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def vt_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else ""


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_physical(master):
    return re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None


def unit_of(name):
    return name.split(".")[0] if "." in name else None


def change_kind(old, new):
    size = base_of(old) != base_of(new)
    threshold = vt_of(old) != vt_of(new)
    return "size and threshold" if size and threshold else "size" if size else "threshold"


def new_kind(name, master):
    for pattern, kind in NEW_KINDS:
        if re.match(pattern, name):
            return kind
    if master.startswith("TIE"):
        return "tie copies"
    if is_buffer(master) or is_inverter(master):
        return "repair buffers and inverters"
    return None


def synthesis_type(name):
    match = re.search(r"\$_(S?)DFF(C?E?)_([PN01]+)_", name)
    if not match:
        return "not in the name"
    sync, enable, polarity = match.groups()
    if not sync and re.search("[01]", polarity):
        return "asynchronous reset"
    return LOGIC_KINDS[bool(enable) + 2 * bool(sync)]


# LAYOUT
# The instances of every stage database, the libraries' masters and the final database's connections.
class Layout:
    def __init__(self, tables):
        self.stages = {}
        for stage in STAGES:
            rows = read_table(tables / f"{stage}.tsv", ["instance", "master", "placement"])
            self.stages[stage] = {name: master for name, master, _ in rows}
            if stage == "6_final":
                self.placement = {name: status for name, _, status in rows}
        self.cells = self.stages["6_final"]
        self.masters = {}
        for name, kind, sequential, width, height in read_table(
                tables / "masters.tsv", ["master", "type", "sequential", "width_um", "height_um"]):
            self.masters[name] = (kind, sequential == "1", float(width) * float(height))
        self.pins = collections.defaultdict(dict)
        self.nets = collections.defaultdict(list)
        for net, inst, pin, direction in read_table(tables / "6_final_nets.tsv",
                                                    ["net", "instance", "pin", "direction"]):
            self.nets[net].append((inst, pin, direction))
            if inst != "-":
                if inst not in self.cells:
                    fail(f"the connection table names {inst}, which the final database does not hold")
                self.pins[inst][pin] = (net, direction)
        self.first = {}
        for stage in STAGES:
            for name in self.stages[stage]:
                self.first.setdefault(name, stage)

    def area(self, master):
        if master not in self.masters or self.masters[master][2] <= 0:
            fail(f"master {master} has no size in the LEF")
        return self.masters[master][2]

    def kind(self, master):
        if master not in self.masters:
            fail(f"master {master} is in no library")
        return self.masters[master][0]

    def sequential(self, name):
        return self.masters[self.cells[name]][1]

    def is_register(self, name):
        return self.sequential(name) or self.kind(self.cells[name]) == "BLOCK"

    def driver(self, net):
        for inst, _, direction in self.nets.get(net, []):
            if inst != "-" and direction == "OUTPUT":
                return inst
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.nets.get(net, []) if inst != "-" and direction == "INPUT"]

    def inputs(self, name):
        return [net for net, direction in self.pins[name].values() if direction == "INPUT"]

    def outputs(self, name):
        return [net for net, direction in self.pins[name].values() if direction == "OUTPUT"]

    def port_nets(self, ports):
        found = {}
        for net, terms in self.nets.items():
            for inst, pin, _ in terms:
                if inst == "-" and pin in ports:
                    found[pin] = net
        missing = set(ports) - set(found)
        if missing:
            fail(f"ports {sorted(missing)} have no net in the final database")
        return list(found.values())

    # The nets that the given nets reach through buffers and inverters, themselves included.
    def buffered(self, nets):
        found = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in found:
                continue
            found.add(net)
            for inst, _ in self.loads(net):
                if is_buffer(self.cells[inst]) or is_inverter(self.cells[inst]):
                    queue.extend(self.outputs(inst))
        return found

    # The first cell behind a net that is no buffer, or None for a port or an undriven net.
    def through_buffers(self, net):
        inst = self.driver(net)
        while inst is not None and is_buffer(self.cells[inst]):
            inputs = self.inputs(inst)
            inst = self.driver(inputs[0]) if inputs else None
        return inst

    # CLOCK NETWORK
    # Each clock port is followed through buffers, inverters, muxes and gates to the clock pins of registers and
    # macros. A clock that reaches any other register pin stops the census.
    def clock_network(self, ports):
        found = {}
        queue = self.port_nets(ports)
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                master = self.cells[inst]
                if master.startswith("ICG") and pin == "CLK":
                    queue.extend(self.outputs(inst))
                elif self.is_register(inst):
                    if pin not in CLOCK_PINS:
                        fail(f"clock net {net} reaches {inst}/{pin}, which is no clock pin")
                else:
                    found[inst] = "buffer" if is_buffer(master) or is_inverter(master) else "mux"
                    queue.extend(self.outputs(inst))
        return found

    # The flops whose clock pins each register gate's output reaches through buffers and inverters.
    def register_gates(self):
        found = {}
        for name, master in self.cells.items():
            if not (master.startswith("ICG") and REGISTER_GATE.search(name)):
                continue
            found[name] = sorted(inst for net in self.buffered(self.outputs(name)) for inst, pin in self.loads(net)
                                 if self.sequential(inst) and pin in CLOCK_PINS)
        return found

    # UNITS
    # Logic takes the unit of its instance name, else the one unit of the registers that it feeds, else the one
    # unit of the registers that feed it, else the unit with most registers in its fan-out.
    def units_of(self, logic):
        combinational = {name for name in self.pins if not self.is_register(name)}
        successors = collections.defaultdict(list)
        pending = dict.fromkeys(combinational, 0)
        for name in combinational:
            for net in self.outputs(name):
                for load, _ in self.loads(net):
                    if load in combinational:
                        successors[name].append(load)
                        pending[load] += 1
        order = [name for name, count in pending.items() if count == 0]
        for name in order:
            for load in successors[name]:
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
        if len(order) != len(combinational):
            fail(f"{len(combinational) - len(order)} cells stand on combinational loops")

        feeds = {}
        for name in reversed(order):
            units = set()
            for net in self.outputs(name):
                for load, _ in self.loads(net):
                    units |= feeds[load] if load in combinational else {unit_of(load)} - {None}
            feeds[name] = frozenset(units)
        fed_by = {}
        for name in order:
            units = set()
            for net in self.inputs(name):
                source = self.driver(net)
                if source is not None:
                    units |= fed_by[source] if source in combinational else {unit_of(source)} - {None}
            fed_by[name] = frozenset(units)

        found = {}
        for name in logic:
            fed = feeds.get(name, frozenset())
            feeding = fed_by.get(name, frozenset())
            if unit_of(name):
                found[name] = (unit_of(name), "instance name")
            elif len(fed) == 1:
                found[name] = (min(fed), "registers fed")
            elif len(feeding) == 1:
                found[name] = (min(feeding), "registers feeding")
            elif fed:
                found[name] = (self.widest_unit(name, combinational, fed), "most registers fed")
        return found

    def widest_unit(self, name, combinational, units):
        registers = collections.defaultdict(set)
        queue = collections.deque(self.outputs(name))
        seen = set()
        while queue and len(seen) < CONE_LIMIT:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads(net):
                if load in combinational:
                    queue.extend(self.outputs(load))
                elif unit_of(load):
                    registers[unit_of(load)].add(load)
        if not registers:
            return min(units)
        return min(registers, key=lambda unit: (-len(registers[unit]), unit))


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.rows = []

    def text(self, *lines):
        self.lines.extend(lines)

    def paragraph(self, text):
        self.lines.extend(textwrap.wrap(text, 100) + [""])

    def record(self, section, key, cells, area):
        self.rows.append((section, key, cells, area))

    def table(self, title, rows, total=None, columns=("cells", "um2")):
        rows = [[str(row[0])] + [cell_text(value) for value in row[1:]]
                for row in rows + ([("total", *total)] if total else [])]
        widths = [max([len(title)] + [len(row[0]) for row in rows])]
        widths += [max([10, len(column)] + [len(row[index]) for row in rows])
                   for index, column in enumerate(columns, 1)]
        head = f"{title:<{widths[0]}}" + "".join(f" {column:>{width}}" for column, width in zip(columns, widths[1:]))
        self.lines += [head, "-" * len(head)]
        for row in rows:
            self.lines.append(f"{row[0]:<{widths[0]}}" + "".join(f" {value:>{width}}"
                                                                 for value, width in zip(row[1:], widths[1:])))
        self.lines.append("")


def cell_text(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{round(value, 1) + 0.0:,.1f}"
    if isinstance(value, int):
        return f"{value:,}"
    return value


def tally():
    return collections.defaultdict(lambda: [0, 0.0])


# CENSUS
def census(tables, hold_folder, design):
    design = json.loads(design.read_text())
    layout = Layout(tables)
    report = Report()

    # PLACED STANDARD CELLS
    cells = {}
    for name, master in layout.cells.items():
        if layout.kind(master) in ("CORE_SPACER", "CORE_WELLTAP", "BLOCK") or is_physical(master):
            continue
        if layout.placement[name] not in ("PLACED", "FIRM", "LOCKED"):
            fail(f"{name} ({master}) is {layout.placement[name]}, not placed")
        cells[name] = master
    area = {name: layout.area(master) for name, master in cells.items()}
    total_area = sum(area.values())

    # HOLD CENSUS
    if not (hold_folder / "6_final.tsv").exists():
        fail(f"{hold_folder / '6_final.tsv'} is missing: the hold census of this build must run first")
    hold_stages = hold_census.read_census(hold_folder)
    hold_rows = dict(zip(hold_stages["6_final"], hold_census.classify(hold_stages)))
    for name, (master, _, _) in hold_stages["6_final"].items():
        if cells.get(name) != master:
            fail(f"the hold census has {name} as {master}, the final layout as {cells.get(name, 'no cell')}")

    # CLASSES
    clock_cells = layout.clock_network([clock["port"] for clock in design["clocks"]])
    classes = {}
    part = {}
    for name, master in cells.items():
        if name.startswith("spare_"):
            classes[name] = "spare clusters"
            part[name] = re.sub(r"^spare_r\d+_c\d+_|_\d+$", "", name)
        elif master.startswith("TIE"):
            classes[name] = "tie cells"
            origin = "synthesis" if layout.first[name] == "2_floorplan" else "copies"
            part[name] = f"{base_of(master)}, {origin}"
        elif master.startswith("ICG") and REGISTER_GATE.search(name):
            classes[name] = "register gates"
            part[name] = base_of(master)
        elif master.startswith("ICG"):
            for prefix, gates in (("u_cg_", "regional gates"), ("u_macro_gate_", "macro gates")):
                if name.startswith(prefix):
                    classes[name] = "clock gates"
                    part[name] = gates
        elif name in hold_rows:
            classes[name] = "hold buffers"
        elif re.match(r"hold\d+$", name):
            fail(f"the hold census does not list {name}, a hold buffer of the final layout")
        elif name in clock_cells:
            classes[name] = "clock tree"
            part[name] = clock_part(name, clock_cells[name])
        elif layout.first[name] != "2_floorplan":
            kind = new_kind(name, master)
            if KIND_CLASSES.get(kind) == "repair cells":
                classes[name] = "repair cells"
        elif layout.sequential(name):
            classes[name] = "flops"
        else:
            classes[name] = "synthesised logic"
    logic = [name for name, group in classes.items() if group == "synthesised logic"]
    units = layout.units_of(logic)
    unclassified = [name for name in cells
                    if name not in classes or (classes[name] == "synthesised logic" and name not in units)]
    if unclassified:
        shown = ", ".join(f"{name} ({cells[name]})" for name in unclassified[:8])
        more = f" and {len(unclassified) - 8} more" if len(unclassified) > 8 else ""
        fail(f"no class takes {shown}{more}")

    # SCAN
    # The swap kept each flop's name, so its master in the floorplan database is the scan flop that the swap placed.
    flops = [name for name, group in classes.items() if group == "flops"]
    scan_area = {}
    for name in flops:
        swapped = layout.stages["2_floorplan"][name]
        if swapped.startswith("SDFH"):
            scan_area[name] = layout.area(swapped) - layout.area(swapped.replace("SDFH", "DFFHQN", 1))

    # TOTALS
    summary = {group: [0, 0.0] for group in CLASSES}
    for name, group in classes.items():
        summary[group][0] += 1
        summary[group][1] += area[name]
    summary["scan"] = [None, sum(scan_area.values())]
    summary["flops"][1] -= summary["scan"][1]
    class_cells = sum(count or 0 for count, _ in summary.values())
    class_area = sum(group_area for _, group_area in summary.values())
    if class_cells != len(cells) or abs(class_area - total_area) > 1e-6 * total_area:
        fail(f"the classes add up to {class_cells} cells and {class_area:.4f} um2, the layout has {len(cells)} "
             f"cells and {total_area:.4f} um2")

    report.text(f"area census of the final layout, from the tables in {tables}",
                f"{len(cells):,} placed standard cells, {total_area:,.1f} um2 by their LEF sizes "
                f"(fill, decap, taps and macros left out)", "")
    rows = []
    for group in CLASSES:
        count, group_area = summary[group]
        label = "scan (SDFH over DFFHQN)" if group == "scan" else group
        rows.append((label, count, group_area, f"{100 * group_area / total_area:.1f}%"))
        report.record("class", group, count, group_area)
    report.table("class", rows, (class_cells, class_area, "100.0%"), ("cells", "um2", "share"))
    report.paragraph("The scan row holds what the swap to scan flops added (each SDFH less its DFFHQN twin, at the "
                     "master that the swap placed), and the flop row the rest. Spare flops stay whole in the spare "
                     "clusters.")

    register_gates = layout.register_gates()
    gate_of = {flop: gate for gate, members in register_gates.items() for flop in members}
    logic_of = flop_section(report, layout, flops, area, scan_area, design, gate_of)
    logic_section(report, logic, units, area)
    stage_section(report, layout, cells, classes, area)
    hold_section(report, hold_rows, area)
    clock_section(report, classes, part, area, clock_cells)
    register_gate_section(report, register_gates, logic_of, area)
    return report


def clock_part(name, role):
    if role == "mux":
        return "clock muxes"
    for pattern, label in [(r"clock_(root|scan_root|trunk|trunk_driver)_buf$", "roots and trunk"),
                           (r"clock_tap_", "taps"),
                           (r"clock_(scan_)?delay_", "branch delay buffers"),
                           (r"clkbuf_leaf_", "leaf buffers"),
                           (r"clkbuf_", "tree buffers")]:
        if re.match(pattern, name):
            return label
    return "other cells on clock nets"


# FLOPS
# The gate that drives D, through buffers, decides: the flop's own output at one of its inputs, directly or through
# buffers and inverters, is enable logic, and a reset net at one of its inputs is reset logic. A flop behind a
# register gate with no enable logic at D is counted as clock gated, since the gate replaced its enable mux.
def flop_section(report, layout, flops, area, scan_area, design, gate_of):
    reset_ports = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
    reset_sources = [name for name in layout.cells
                     if re.match(r"u_\w*(reset|rst)_sync\.", name) and layout.is_register(name)]
    reset_nets = layout.buffered(layout.port_nets(reset_ports)
                                 + [net for name in reset_sources for net in layout.outputs(name)])
    logic_of = {}
    gates = {}
    for name in flops:
        gated = name in gate_of
        gate = layout.through_buffers(layout.pins[name]["D"][0]) if "D" in layout.pins[name] else None
        if gate is None or layout.is_register(gate):
            logic_of[name] = "clock gate" if gated else "plain"
            continue
        inputs = set(layout.inputs(gate))
        enable = bool(inputs & layout.buffered(layout.outputs(name)))
        reset = bool(inputs & reset_nets)
        logic_of[name] = LOGIC_KINDS[4 + reset if gated and not enable else enable + 2 * reset]
        gates.setdefault(gate, name)
    inverters = {}
    for name in flops:
        for net in layout.outputs(name):
            for load, _ in layout.loads(net):
                if is_inverter(layout.cells[load]):
                    inverters.setdefault(load, name)
    extra = collections.defaultdict(lambda: [0.0, 0.0])
    for gate, name in gates.items():
        extra[name][0] += area[gate]
    for inverter, name in inverters.items():
        extra[name][1] += area[inverter]

    report.text("FLOPS")
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in flops:
        entry = by_kind[(base_of(layout.cells[name]), logic_of[name])]
        entry[0] += 1
        entry[1] += area[name] - scan_area.get(name, 0.0)
        entry[2] += scan_area.get(name, 0.0)
        entry[3] += extra[name][0]
        entry[4] += extra[name][1]
    rows = []
    for kind, logic in sorted(by_kind, key=lambda key: (key[0], LOGIC_KINDS.index(key[1]))):
        rows.append((f"{kind} {logic}", *by_kind[(kind, logic)]))
        report.record("flops", f"{kind} {logic}", *by_kind[(kind, logic)][:2])
        report.record("scan", f"{kind} {logic}", by_kind[(kind, logic)][0], by_kind[(kind, logic)][2])
    report.table("flop and its D logic", rows, tuple(sum(row[index] for row in rows) for index in range(1, 6)),
                 ("cells", "um2", "scan um2", "D gate um2", "QN inv um2"))

    rows = []
    for logic in LOGIC_KINDS:
        members = [gate for gate, name in gates.items() if logic_of[name] == logic]
        rows.append((logic, sum(kind == logic for kind in logic_of.values()), len(members),
                     sum(area[gate] for gate in members)))
        report.record("d gates", logic, len(members), rows[-1][3])
    report.table("gate that drives D", rows, (len(flops), len(gates), sum(row[3] for row in rows)),
                 ("flops", "gates", "um2"))
    rows = []
    for logic in LOGIC_KINDS:
        members = [inverter for inverter, name in inverters.items() if logic_of[name] == logic]
        rows.append((logic, len(members), sum(area[member] for member in members)))
        report.record("qn inverters", logic, *rows[-1][1:])
    report.table("inverter on QN (true Q)", rows, (len(inverters), sum(row[2] for row in rows)))
    report.paragraph(f"Reset nets are the {len(reset_nets)} nets that the {len(reset_ports)} reset ports and the "
                     f"outputs of {len(reset_sources)} reset synchroniser and reset tree flops (u_*reset_sync*, "
                     f"u_hrst_sync) reach through buffers and inverters. A gate shared by several flops is counted "
                     f"once. D gates and QN inverters stay in their own classes, mostly the synthesised logic.")

    cross = collections.Counter((synthesis_type(name), logic_of[name]) for name in flops)
    rows = [(kind, *[cross[(kind, logic)] for logic in LOGIC_KINDS])
            for kind in LOGIC_KINDS + ["asynchronous reset", "not in the name"]
            if any(cross[(kind, logic)] for logic in LOGIC_KINDS)]
    report.table("register type in the name", rows, None, LOGIC_COLUMNS)
    report.paragraph("Rows give the register type in the synthesised name, columns what the D gate shows. A reset "
                     "counts here only where a reset net reaches the D gate through buffers and inverters. Synthesis "
                     "often folds the reset into the data or the enable one gate earlier, so many registers whose "
                     "names give a synchronous reset show as plain or enable.")

    by_unit = collections.defaultdict(collections.Counter)
    for name in flops:
        by_unit[unit_of(name) or "(no unit)"][logic_of[name]] += 1
    rows = [(unit, *[by_unit[unit][logic] for logic in LOGIC_KINDS], sum(by_unit[unit].values()))
            for unit in sorted(by_unit, key=lambda unit: (-sum(by_unit[unit].values()), unit))]
    report.table("flops by unit", rows, None, LOGIC_COLUMNS + ("all",))
    return logic_of


# SYNTHESISED LOGIC
def logic_section(report, logic, units, area):
    report.text("SYNTHESISED LOGIC")
    by_unit = tally()
    rules = collections.Counter()
    for name in logic:
        unit, rule = units[name]
        by_unit[unit][0] += 1
        by_unit[unit][1] += area[name]
        rules[rule] += 1
    rows = [(unit, *by_unit[unit]) for unit in sorted(by_unit, key=lambda unit: (-by_unit[unit][1], unit))]
    for row in rows:
        report.record("synthesised logic", *row)
    report.table("unit", rows, (len(logic), sum(row[2] for row in rows)))
    rows = [(rule, rules[rule]) for rule in ["instance name", "registers fed", "registers feeding",
                                             "most registers fed"]]
    report.table("unit taken from", rows, (len(logic),), ("cells",))


# CELLS BY THE STAGE THAT ADDED OR RESIZED THEM
# A cell belongs to the first stage whose database holds its name. The floorplan database stands for synthesis,
# since the scan swap there keeps every name.
def stage_section(report, layout, cells, classes, area):
    report.text("CELLS ADDED BY THE LAYOUT STAGES")
    added = tally()
    for name, master in cells.items():
        stage = layout.first[name]
        if stage == "2_floorplan":
            continue
        kind = new_kind(name, master)
        if KIND_CLASSES[kind] != classes[name]:
            fail(f"{name} ({master}), added at {STAGE_NAMES[stage]} as {kind}, stands in {classes[name]}")
        added[(stage, kind)][0] += 1
        added[(stage, kind)][1] += area[name]
    rows = []
    for stage, kind in sorted(added, key=lambda key: (STAGES.index(key[0]), -added[key][1])):
        rows.append((f"{STAGE_NAMES[stage]}: {kind}", *added[(stage, kind)], KIND_CLASSES[kind]))
        report.record(f"added at {STAGE_NAMES[stage]}", kind, *added[(stage, kind)])
    report.table("stage: kind (final size)", rows,
                 (sum(row[1] for row in rows), sum(row[2] for row in rows), ""), ("cells", "um2", "class"))
    report.paragraph("Only the rows of the repair cells add to that class. The others are counted in the class "
                     "named.")

    rows = []
    for previous, stage in zip(STAGES, STAGES[1:]):
        before = layout.stages[previous]
        changes = collections.defaultdict(lambda: [0, 0, 0, 0.0])
        for name, master in layout.stages[stage].items():
            old = before.get(name, master)
            if old != master and not is_physical(master):
                delta = layout.area(master) - layout.area(old)
                entry = changes[change_kind(old, master)]
                entry[0] += 1
                entry[1] += delta > 0
                entry[2] += delta < 0
                entry[3] += delta
        for kind in CHANGE_KINDS:
            if kind in changes:
                rows.append((f"{STAGE_NAMES[stage]}: {kind}", *changes[kind]))
                report.record(f"resized at {STAGE_NAMES[stage]}", kind, changes[kind][0], changes[kind][3])
        removed = sum(1 for name, master in before.items() if name not in layout.stages[stage]
                      and not is_physical(master))
        if removed:
            rows.append((f"{STAGE_NAMES[stage]}: removed", removed, None, None, None))
            report.record(f"removed at {STAGE_NAMES[stage]}", "cells", removed, 0.0)
    report.table("stage: master change", rows, None, ("cells", "larger", "smaller", "um2 change"))

    overall = collections.defaultdict(lambda: [0, 0, 0, 0.0])
    for name, master in cells.items():
        created = layout.stages[layout.first[name]][name]
        if created != master:
            delta = area[name] - layout.area(created)
            entry = overall[change_kind(created, master)]
            entry[0] += 1
            entry[1] += delta > 0
            entry[2] += delta < 0
            entry[3] += delta
    rows = [(kind, *overall[kind]) for kind in CHANGE_KINDS if kind in overall]
    for kind, count, _, _, delta in rows:
        report.record("final master against the first", kind, count, delta)
    report.table("final master against the first", rows,
                 tuple(sum(row[index] for row in rows) for index in range(1, 5)),
                 ("cells", "larger", "smaller", "um2 change"))
    report.paragraph("Resized cells stay in their own classes at their final size. The um2 change is what the "
                     "stages added to those classes by resizing.")


# HOLD BUFFERS
def hold_section(report, hold_rows, area):
    report.text("HOLD BUFFERS")
    for title, key in (("mode", "mode"), ("start -> endpoints (hold census)", "class")):
        groups = tally()
        for name, row in hold_rows.items():
            groups[row[key]][0] += 1
            groups[row[key]][1] += area[name]
        rows = [(group, *groups[group]) for group in sorted(groups, key=lambda group: (-groups[group][1], group))]
        for row in rows:
            report.record(f"hold buffers by {key}", *row)
        report.table(title, rows, (len(hold_rows), sum(row[2] for row in rows)))


# CLOCKS, SPARES AND TIES
def clock_section(report, classes, part, area, clock_cells):
    report.text("CLOCK TREE, CLOCK GATES, SPARE CLUSTERS AND TIE CELLS")
    groups = tally()
    for name, group in classes.items():
        if name in part:
            groups[(group, part[name])][0] += 1
            groups[(group, part[name])][1] += area[name]
    rows = []
    for group, name in sorted(groups, key=lambda key: (CLASSES.index(key[0]), -groups[key][1], key[1])):
        rows.append((f"{group}: {name}", *groups[(group, name)]))
        report.record(group, name, *groups[(group, name)])
    report.table("class: part", rows)
    clusters = {re.match(r"spare_r\d+_c\d+", name).group() for name, group in classes.items()
                if group == "spare clusters"}
    regional = sorted(name.split(".")[0] for name, kind in part.items() if kind == "regional gates")
    macro = sorted(name.split(".")[0] for name, kind in part.items() if kind == "macro gates")
    muxes = sorted(name for name, role in clock_cells.items() if role == "mux")
    report.paragraph(f"Regional gates: {', '.join(regional)}. Macro gates: {', '.join(macro)}. Clock muxes: "
                     f"{', '.join(muxes)}. {len(clusters)} spare clusters. Tie copies are ties that a layout stage "
                     f"split off the synthesised ones.")


# REGISTER GATES
# Each register gate by the unit of its name, with the flops that its output clocks and what drives their D.
def register_gate_section(report, register_gates, logic_of, area):
    report.text("REGISTER GATES")
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0, 0, 0, 0.0])
    for gate, members in register_gates.items():
        entry = by_unit[unit_of(gate)]
        entry[0] += 1
        entry[1] += area[gate]
        entry[2] += len(members)
        entry[3] += sum(logic_of.get(flop, "").startswith("clock gate") for flop in members)
        entry[4] += sum(logic_of.get(flop) in ("enable", "enable and reset") for flop in members)
        entry[5] += sum(area[flop] for flop in members)
    rows = [(unit, *by_unit[unit]) for unit in sorted(by_unit, key=lambda unit: (-by_unit[unit][0], unit))]
    for unit, gates, gate_area, flops, _, _, flop_area in rows:
        report.record("register gates by unit", unit, gates, gate_area)
        report.record("flops behind register gates by unit", unit, flops, flop_area)
    report.table("unit", rows, tuple(sum(row[index] for row in rows) for index in range(1, 7)),
                 ("gates", "um2", "flops", "clock gate", "Q at D", "flop um2"))
    flops = sum(len(members) for members in register_gates.values())
    report.paragraph(f"{len(register_gates):,} register gates (u_reg_gate_*.u_icg) clock {flops:,} flops. The clock "
                     f"gate column counts those with no enable logic left at D. Those under Q at D still take their "
                     f"own output at the D gate, through an enable mux that was kept or, in a counter, through the "
                     f"increment. The flop um2 includes scan.")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    tables = pathlib.Path(sys.argv[1])
    for name in ("census.txt", "census.tsv"):
        (tables / name).unlink(missing_ok=True)
    try:
        report = census(tables, pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]))
    except CensusError as error:
        sys.exit(f"FAIL area census: {error}")
    with open(tables / "census.tsv", "w") as file:
        file.write("section\tkey\tcells\tum2\n")
        for section, key, cells, area in report.rows:
            file.write(f"{section}\t{key}\t{'' if cells is None else cells}\t{area:.4f}\n")
    text = "\n".join(report.lines) + "\n"
    (tables / "census.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
