"""usage: power_split.py SIGNOFF_RUN CLOCKS.tsv LIMITS.toml"""

import collections
import json
import pathlib
import re
import sys
import tomllib

# Energy of one SRAM clock edge in the macros' Liberty, rise and fall alike, in pJ.
CLOCK_EDGE_PJ = 1.345


def read_tsv(path, width):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if len(header) != width:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                sys.exit(f"{path}:{number}: unparsed line: {line!r}")
            rows.append(fields)
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def cell_class(name, cell, clock_cells):
    if cell.startswith("fake"):
        return "macro"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith("ICG"):
        if re.search(r"(^|\.)u_reg_gate_\w+\.u_icg$", name):
            return "register gates"
        return "regional gates" if name.startswith("u_cg_") else "macro gates"
    if name in clock_cells or name.startswith(("clock_", "clkbuf", "clkload")):
        return "clock tree"
    if re.match(r"(SDFH|DFF|DLL)", cell):
        return "flops"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(FILLER|TAP|PHY)", name):
        return "fill and taps"
    return "other logic"


def clock_pin_toggles(path, pins):
    """Toggles per second of each macro clock pin, from the activity that the power run annotated."""
    wanted = {f"{name}.{pin}": (name, pin) for name, pin in pins}
    found = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as file:
        for line in file:
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"{path}: unparsed line: {line!r}")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[wanted[name]] = float(match.group(2))
    missing = [f"{name}.{pin}" for name, pin in pins if (name, pin) not in found]
    if missing:
        sys.exit(f"{path}: no activity for {', '.join(missing)}")
    return found


def unit_of(name):
    match = re.match(r"(u_[a-z_]+?)(\d*)\.", name)
    return match.group(1) if match else "(no unit in name)"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    run = pathlib.Path(sys.argv[1])
    instances = read_tsv(run / "power" / "instances.tsv", 6)
    reported = json.loads((run / "report.json").read_text())["figures"]["power_mw"]
    clocks = read_tsv(sys.argv[2], 5)
    with open(sys.argv[3], "rb") as file:
        fixed = tomllib.load(file)["power"]["macro_mw"]

    clock_cells = {}
    sink_clock = {}
    macro_pins = collections.defaultdict(list)
    for name, pin, kind, domain, branch in clocks:
        if kind == "clock":
            clock_cells[name] = (domain, branch)
        elif kind == "flop":
            sink_clock[name] = (domain, branch)
        elif kind == "macro":
            macro_pins[name].append((pin, domain, branch))
        else:
            sys.exit(f"{sys.argv[2]}: unknown kind {kind}")
    toggles = clock_pin_toggles(run / "activity" / "activity.tcl",
                                [(name, pin) for name, pins in macro_pins.items() for pin, domain, branch in pins])

    classes = collections.Counter()
    counts = collections.Counter()
    units = collections.Counter()
    by_clock = collections.Counter()
    total = 0.0
    for name, cell, internal, switching, leakage, power in instances:
        milliwatts = float(power) * 1e3
        total += milliwatts
        kind = cell_class(name, cell, clock_cells)
        if kind == "macro":
            pins = macro_pins.get(name)
            if not pins:
                sys.exit(f"{name}: macro with no clock pin traced")
            edges = 0.0
            for pin, domain, branch in pins:
                edges_mw = toggles[(name, pin)] * CLOCK_EDGE_PJ * 1e-9
                edges += edges_mw
                gated = "ungated" if branch == "ungated" else "gated"
                by_clock[(domain, f"{branch} (macro clock pins)")] += edges_mw
                classes[f"macro clock pins ({gated})"] += edges_mw
                counts[f"macro clock pins ({gated})"] += 1
            classes["other macro power"] += milliwatts - edges
            counts["other macro power"] += 1
            classes["fixed macro estimates"] += fixed[cell]
            counts["fixed macro estimates"] += 1
            units[unit_of(name)] += milliwatts + fixed[cell]
            continue
        classes[kind] += milliwatts
        counts[kind] += 1
        units[unit_of(name)] += milliwatts
        if kind == "flops":
            if name not in sink_clock:
                sys.exit(f"{name}: flop with no clock traced")
            by_clock[sink_clock[name] + ("flops",)] += milliwatts
        elif kind in ("clock tree", "regional gates", "macro gates"):
            domain, branch = clock_cells.get(name, ("core", "trunk and roots"))
            by_clock[(domain, branch, "clock cells")] += milliwatts
        elif kind == "register gates":
            if name not in clock_cells:
                sys.exit(f"{name}: register gate with no clock traced")
            by_clock[clock_cells[name] + ("register gates",)] += milliwatts
    total += sum(fixed[cell] for name, cell, *rest in instances if cell.startswith("fake"))
    if abs(total - reported) > 0.05:
        sys.exit(f"the table adds to {total:.2f} mW, the sign-off reported {reported:.2f} mW")

    print(f"total {total:.2f} mW, fixed macro estimates included, as the sign-off reported")
    print("\nBY CLASS\n")
    print(f"{'class':32s} {'cells':>7s} {'mW':>8s}")
    for kind, milliwatts in classes.most_common():
        print(f"{kind:32s} {counts[kind]:7d} {milliwatts:8.2f}")
    print("\nBY UNIT\n")
    print(f"{'unit':32s} {'mW':>8s}")
    for unit, milliwatts in units.most_common():
        print(f"{unit:32s} {milliwatts:8.2f}")
    print("\nBY CLOCK AND BRANCH (flops, clock cells, register gates, macro clock pins)\n")
    print(f"{'clock':6s} {'branch':36s} {'part':14s} {'mW':>8s}")
    for key, milliwatts in sorted(by_clock.items(), key=lambda item: -item[1]):
        if len(key) == 2:
            key = (key[0], key[1], "")
        print(f"{key[0]:6s} {key[1]:36s} {key[2]:14s} {milliwatts:8.2f}")


main()
