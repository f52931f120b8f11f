import collections
import re
import sys

build = sys.argv[1]
stages = ["2_floorplan", "3_1_global_place", "3_place", "4_cts", "5_2_route", "5_3_eco", "6_final"]


def synth_instances(path):
    found = {}
    pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s+\($")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) != "module":
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                found[name] = match.group(1)
    return found


def def_instances(path):
    found = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.startswith("    - "):
                fields = line.split()
                name = fields[1].replace("\\", "")
                found[name] = fields[2]
    return found


def kind(name, master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("DECAP"):
        return "decap"
    return "cell"


def buffer_like(master):
    return master.startswith(("BUF", "HB", "INV", "CKINV"))


def tie(master):
    return master.startswith("TIE")


def register_gate(name, master):
    return master.startswith("ICG") and re.search(r"(^|\.)u_reg_gate_\w+\.u_icg$", name) is not None


synth = synth_instances(f"{build}/synth/synth.v")
layouts = {stage: def_instances(f"{build}/{stage}.def") for stage in stages}

print(f"synthesis netlist: {len(synth)} instances")
counter = collections.Counter(kind(n, m) for n, m in synth.items())
print("  by kind:", dict(counter))
print("  buffers and inverters:", sum(1 for m in synth.values() if buffer_like(m) and not m.startswith("INV")),
      "inverters:", sum(1 for m in synth.values() if m.startswith("INV")),
      "ties:", sum(1 for m in synth.values() if tie(m)),
      "register gates:", sum(1 for n, m in synth.items() if register_gate(n, m)))

previous = synth
for stage in stages:
    current = layouts[stage]
    added = {n: m for n, m in current.items() if n not in previous}
    removed = {n: m for n, m in previous.items() if n not in current}
    swapped = sum(1 for n, m in current.items() if n in previous and previous[n] != m)
    print(f"\n{stage}: {len(current)} instances, {len(added)} added, {len(removed)} removed, {swapped} with another master")
    added_kinds = collections.Counter()
    for name, master in added.items():
        prefix = re.sub(r"[0-9_]+$", "", re.split(r"[0-9]", name, 1)[0]) or name
        added_kinds[(kind(name, master), prefix.rstrip("_"), re.sub(r"_ASAP7_75t_\w+$", "", master))] += 1
    grouped = collections.Counter()
    for (category, prefix, master), count in added_kinds.items():
        grouped[(category, prefix)] += count
    for (category, prefix), count in sorted(grouped.items(), key=lambda item: -item[1]):
        masters = collections.Counter()
        for (c, p, m), n in added_kinds.items():
            if (c, p) == (category, prefix):
                masters[m] += n
        print(f"  + {count:6d} {category:6s} {prefix:32s} {dict(masters.most_common(6))}")
    removed_kinds = collections.Counter((kind(n, m), re.sub(r"_ASAP7_75t_\w+$", "", m)) for n, m in removed.items())
    for (category, master), count in sorted(removed_kinds.items(), key=lambda item: -item[1])[:12]:
        print(f"  - {count:6d} {category:6s} {master}")
    previous = current

final = layouts["6_final"]
print("\nfinal by kind:", dict(collections.Counter(kind(n, m) for n, m in final.items())))

# FINAL CELLS BY ORIGIN
# Each placed cell of the final layout, spares, fill, decap, taps and macros aside, by the stage that first holds its
# name and by the name the step gave it.
origin = {}
for name in final:
    if name in synth:
        origin[name] = "synthesis"
        continue
    for stage in stages:
        if name in layouts[stage]:
            origin[name] = stage
            break


def group(name, master):
    if register_gate(name, master):
        return f"{origin[name]}: register gate"
    if origin[name] == "synthesis":
        if master.startswith("SDFH") or master.startswith("SDFL"):
            return "synthesis: scan flop (swapped)"
        if name.startswith("u_cg_") and master.startswith("ICG"):
            return "synthesis: regional gate"
        return "synthesis: other"
    prefix = re.split(r"[0-9]", name, 1)[0].rstrip("_")
    if master.startswith("TIE"):
        return f"{origin[name]}: tie"
    return f"{origin[name]}: {prefix}"


table = collections.Counter()
for name, master in final.items():
    if kind(name, master) != "cell":
        continue
    table[group(name, master)] += 1
total = 0
print("\nfinal placed cells by origin")
for key in sorted(table, key=lambda k: (k.split(":")[0] != "synthesis", stages.index(k.split(":")[0]) if k.split(":")[0] in stages else -1, -table[k])):
    print(f"  {table[key]:6d}  {key}")
    total += table[key]
print(f"  {total:6d}  total")
spares = [name for name, master in final.items() if kind(name, master) == "spare"]
clusters = {re.sub(r"_[a-z0-9]+_\d+$", "", name) for name in spares}
print(f"  {len(spares):6d}  spare cells in {len(clusters)} clusters, not in the total")
synth_cells = {n for n, m in synth.items() if kind(n, m) == "cell"}
print(f"synthesis cells {len(synth_cells)}, of which kept to the end {sum(1 for n in synth_cells if n in final)}, "
      f"removed {sum(1 for n in synth_cells if n not in final)}")
print("synthesis buffers and ties:", sum(1 for n in synth_cells if (buffer_like(synth[n]) and not synth[n].startswith('INV')) or tie(synth[n])),
      "kept:", sum(1 for n in synth_cells if n in final and ((buffer_like(synth[n]) and not synth[n].startswith('INV')) or tie(synth[n]))))

# REMOVALS BY ORIGIN
print("\nremovals by stage and origin")
seen = dict(synth)
first = {name: "synthesis" for name in synth}
for stage in stages:
    for name in layouts[stage]:
        first.setdefault(name, stage)
previous = synth
for stage in stages:
    current = layouts[stage]
    removed = [n for n in previous if n not in current]
    counter = collections.Counter(first[n] for n in removed)
    if removed:
        print(f"  {stage}: " + ", ".join(f"{count} from {where}" for where, count in counter.items()))
    previous = current
added_total = collections.Counter(first[n] for n in final if kind(n, final[n]) == "cell")
print("final cells by first stage:", dict(added_total))
