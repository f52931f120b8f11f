#!/usr/bin/env python3
"""Table of the worst endpoints of each path group from report_checks JSON."""
import json
import sys

MACROS = ("fakeram7", "fakeregfile")


def summary(check):
    stages = check["source_path"]
    cells = 0
    wire = 0.0
    macro = ""
    previous = None
    for stage in stages:
        if previous is not None:
            step = stage["arrival"] - previous["arrival"]
            if stage.get("net") and stage.get("net") == previous.get("net"):
                wire += step
            elif stage["instance"] == previous["instance"]:
                cells += 1
        if stage["cell"].startswith(MACROS):
            macro = stage["cell"]
        previous = stage
    total = stages[-1]["arrival"] - stages[0]["arrival"]
    first, last = stages[0], stages[-1]
    return {
        "group": check["path_group"],
        "slack": check["slack"] * 1e12,
        "start": check["startpoint"],
        "end": check["endpoint"],
        "levels": cells,
        "wire": wire / total if total > 0 else 0.0,
        "macro": macro,
        "from": (first["x"] * 1e6, first["y"] * 1e6),
        "to": (last["x"] * 1e6, last["y"] * 1e6),
        "data": total * 1e12,
    }


def main():
    with open(sys.argv[1]) as handle:
        text = handle.read()
    checks = json.loads(text[text.index("{"):])["checks"]
    if not checks:
        sys.exit("no paths in " + sys.argv[1])
    rows = [summary(check) for check in checks]
    width = max(len(row["start"]) for row in rows)
    print(f"{'group':<12} {'slack':>7} {'data':>6} {'lvl':>3} {'wire':>5}  {'from (um)':>13} {'to (um)':>13}  "
          f"{'startpoint':<{width}}  endpoint  macro")
    for row in rows:
        print(f"{row['group']:<12} {row['slack']:7.1f} {row['data']:6.0f} {row['levels']:3d} {row['wire']:5.0%}  "
              f"{row['from'][0]:6.1f},{row['from'][1]:6.1f} {row['to'][0]:6.1f},{row['to'][1]:6.1f}  "
              f"{row['start']:<{width}}  {row['end']}  {row['macro']}")


main()
