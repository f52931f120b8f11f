"""usage: hold_census.py FOLDER [FOLDER]
       hold_census.py --scan-limit COUNT FOLDER
       hold_census.py --total-limit COUNT FOLDER"""

import collections
import pathlib
import sys

STAGES = ["3_place", "4_cts", "5_2_route", "5_3_eco", "5_4_recover", "6_final"]
STAGE_NAMES = {"3_place": "placement", "4_cts": "clock tree", "5_2_route": "global route",
               "5_3_eco": "routed ECO", "5_4_recover": "sizing recovery", "6_final": "final"}


def read_census(folder):
    folder = pathlib.Path(folder)
    stages = {}
    for stage in STAGES:
        path = folder / f"{stage}.tsv"
        if not path.exists():
            continue
        rows = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 4 or not fields[0].startswith("hold"):
                sys.exit(f"{path}:{number}: unparsed line: {line!r}")
            name, master, starts, ends = fields
            rows[name] = (master, starts.split(",") if starts else [], ends.split(",") if ends else [])
        stages[stage] = rows
    if "6_final" not in stages and "5_3_eco" not in stages:
        sys.exit(f"{folder}: no census of the routed or final database")
    return stages


def group(domain, detail):
    if detail or not domain.startswith("core."):
        return domain
    return "core.ungated" if domain == "core.ungated" else "core.gated"


def start_class(starts, detail):
    found = set()
    for start in starts:
        start = start.rstrip("*")
        if start.startswith("flop:"):
            found.add(group(start[5:], detail))
        elif start.startswith("macro:"):
            name, domain = start[6:].split(":")
            found.add(f"{name} out ({group(domain, detail)})")
        else:
            found.add(start)
    return "+".join(sorted(found)) or "none"


def end_class(ends, detail):
    found = set()
    for end in ends:
        end = end.rstrip("*")
        if ":" not in end:
            found.add(end)
            continue
        kind, rest = end.split(":", 1)
        if kind == "macro":
            name, domain = rest.split(":")
            found.add(f"{name} in ({group(domain, detail)})")
        elif kind == "out":
            found.add(f"out {rest}")
        elif kind == "se":
            found.add("SE")
        else:
            found.add(f"{kind.upper()} {group(rest, detail)}")
    return "+".join(sorted(found)) or "none"


def mode_of(ends):
    kinds = {end.split(":")[0].rstrip("*") for end in ends}
    shift = "si" in kinds
    functional = bool(kinds - {"si"})
    return "both" if shift and functional else "shift" if shift else "functional"


# A buffer belongs to the first stage whose database holds it, and is classed as it stands in the last one.
def classify(stages):
    last = stages.get("6_final") or stages["5_3_eco"]
    first_stage = {}
    for stage in STAGES:
        for name in stages.get(stage, {}):
            first_stage.setdefault(name, STAGE_NAMES[stage])
    result = []
    for name, (master, starts, ends) in last.items():
        result.append({
            "stage": first_stage[name],
            "mode": mode_of(ends),
            "class": f"{start_class(starts, False)} -> {end_class(ends, False)}",
            "region": f"{start_class(starts, True)} -> {end_class(ends, True)}",
            "cell": master,
        })
    return result


def table(title, key, builds, labels, limit=None):
    counts = [collections.Counter(row[key] for row in rows) for rows in builds]
    keys = set().union(*counts)
    order = sorted(keys, key=lambda k: (-max(abs(c[k] - counts[0][k]) for c in counts), -counts[-1][k], k))
    width = max([len(title)] + [len(k) for k in keys])
    head = f"{title:<{width}}" + "".join(f" {label:>9}" for label in labels)
    if len(builds) == 2:
        head += f" {'change':>9}"
    print(head)
    print("-" * len(head))
    for number, k in enumerate(order):
        if limit and number >= limit:
            print(f"{'(' + str(len(order) - limit) + ' more classes)':<{width}}")
            break
        line = f"{k:<{width}}" + "".join(f" {c[k]:>9}" for c in counts)
        if len(builds) == 2:
            line += f" {counts[1][k] - counts[0][k]:>+9}"
        print(line)
    line = f"{'total':<{width}}" + "".join(f" {sum(c.values()):>9}" for c in counts)
    if len(builds) == 2:
        line += f" {sum(counts[1].values()) - sum(counts[0].values()):>+9}"
    print(line)
    print()


# The goal on the hold buffers that pad only SI pins, counted in the last database as the tables are.
def scan_goal(folder, limit):
    count = sum(row["mode"] == "shift" for row in classify(read_census(folder)))
    verdict = "PASS" if count <= limit else "FAIL"
    print(f"{verdict} scan_hold {count} limit {limit} (hold buffers on shift paths in {folder})")
    return count <= limit


def total_goal(folder, limit):
    count = len(classify(read_census(folder)))
    verdict = "PASS" if count <= limit else "FAIL"
    print(f"{verdict} hold_buffers {count} limit {limit} (hold buffers in all in {folder})")
    return count <= limit


def main():
    if sys.argv[1:2] in (["--scan-limit"], ["--total-limit"]):
        if len(sys.argv) != 4 or not sys.argv[2].isdigit():
            sys.exit(__doc__)
        goal = scan_goal if sys.argv[1] == "--scan-limit" else total_goal
        sys.exit(0 if goal(sys.argv[3], int(sys.argv[2])) else 1)
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folders = sys.argv[1:]
    labels = [f"build {number}" for number in range(1, len(folders) + 1)]
    builds = [classify(read_census(folder)) for folder in folders]
    for folder, label in zip(folders, labels):
        print(f"{label}: {folder}")
    print()
    table("stage that added the buffer", "stage", builds, labels)
    table("mode", "mode", builds, labels)
    table("cell", "cell", builds, labels)
    table("start -> endpoints", "class", builds, labels)
    table("start -> endpoints, by core region", "region", builds, labels, limit=60)
    for stage in ("clock tree", "global route", "routed ECO", "sizing recovery"):
        table(f"added at {stage}: start -> endpoints", "class", [
            [row for row in rows if row["stage"] == stage] for rows in builds], labels, limit=25)


if __name__ == "__main__":
    main()
