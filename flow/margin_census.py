#!/usr/bin/env python3
"""The worst core_clk endpoints at SS by unit, and the count of endpoints of each unit under a slack margin."""
import json
import re
import sys


def unit(name):
    return re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]


def worst(json_file, count):
    with open(json_file) as handle:
        text = handle.read()
    checks = [check for check in json.loads(text[text.index("{"):])["checks"] if check["path_group"] == "core_clk"]
    if not checks:
        sys.exit("no core_clk paths in " + json_file)
    rows = []
    for check in checks[:count]:
        stages = check["source_path"]
        levels = sum(1 for before, stage in zip(stages, stages[1:]) if stage["instance"] == before["instance"])
        rows.append((check["slack"] * 1e12, levels, unit(check["endpoint"]), check["startpoint"], check["endpoint"]))
    return rows


def under_margin(end_file):
    counts = {}
    parsed = 0
    in_table = False
    with open(end_file) as handle:
        for line in handle:
            line = line.rstrip()
            if line.startswith("-----"):
                in_table = True
                continue
            if line == "No paths found.":
                # The timer's own statement that no endpoint lies under the margin.
                in_table = True
                continue
            if not in_table or not line:
                continue
            match = re.fullmatch(r"(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
            if not match:
                sys.exit("unparsed line in " + end_file + ": " + line)
            counts[unit(match.group(1))] = counts.get(unit(match.group(1)), 0) + 1
            parsed += 1
    if not in_table:
        sys.exit("no endpoint table in " + end_file)
    return counts, parsed


def main():
    json_file, end_file, margin = sys.argv[1], sys.argv[2], float(sys.argv[3])
    print("20 worst core_clk endpoints at SS (setup), with the cells on each data path, buffers included")
    print(f"{'slack ps':>8} {'cells':>6}  {'unit':<16} startpoint -> endpoint")
    for slack, levels, name, start, end in worst(json_file, 20):
        print(f"{slack:8.1f} {levels:6d}  {name:<16} {start} -> {end}")
    counts, parsed = under_margin(end_file)
    print()
    print(f"core_clk endpoints under {margin:.0f} ps of setup slack at SS, by unit: {parsed} in all")
    for name, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{count:8d}  {name}")


main()
