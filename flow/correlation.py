"""usage: correlation.py endpoints SIGNOFF_RUN WORK
       correlation.py table SIGNOFF_RUN WORK OUT NAME LABEL EXTRACTION.."""

import pathlib
import statistics
import sys

MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = {"max": "setup", "min": "hold"}
COUNT = 50
BOUND_PS = 2.0
WORDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "included", "loaded", "macro_pin", "nearest",
         "no_view", "origin", "pad", "pin_latency", "port", "reference", "register", "sdc", "sink", "slack",
         "unannotated", "warning", "width", "worst"}
BRANCHES = ["bank0", "bank1", "bank2", "bank3", "qm", "deq", "cnt", "ungated", "mac"]


class Failure(Exception):
    pass


def short(path):
    text = str(path)
    return text[text.find("build/"):] if "build/" in text else text


# SIGN-OFF REPORTS
def read_report(run, mode, corner):
    path = pathlib.Path(run) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not path.exists():
        raise Failure(f"{path} is missing")
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in WORDS:
            raise Failure(f"{path}:{number}: unparsed line: {line[:100]!r}")
        try:
            if fields[0] == "slack":
                side, role, port, slack, pin, _start = fields[1:]
                if side not in SIDES or port not in ("0", "1"):
                    raise ValueError
                value = float(slack) * 1000.0
                key = ("port" if port == "1" else "pin", pin)
                old = slacks[side].get(key)
                if old is None or value < old[0]:
                    slacks[side][key] = (value, role)
            elif fields[0] == "worst":
                side, slack = fields[1:]
                worst[side] = float(slack) * 1000.0
            elif fields[0] == "end":
                ended = True
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:100]!r}")
    if not ended:
        raise Failure(f"{path} ends early")
    for side in SIDES:
        if not slacks[side] or side not in worst:
            raise Failure(f"{path} holds no {SIDES[side]} slack")
        lowest = min(value for value, _role in slacks[side].values())
        if abs(lowest - worst[side]) > 0.001:
            raise Failure(f"{path}: worst {SIDES[side]} slack {worst[side]:.3f} ps, "
                          f"but the endpoints give {lowest:.3f}")
    return {side: sorted(slacks[side].items(), key=lambda item: (item[1][0], item[0]))[:COUNT] for side in SIDES}


def write_endpoints(run, work):
    for mode in MODES:
        for corner in CORNERS:
            report = read_report(run, mode, corner)
            names = sorted({key for side in SIDES for key, _value in report[side]})
            text = "".join(f"{kind}\t{name}\n" for kind, name in names)
            (pathlib.Path(work) / f"endpoints_{mode}_{corner}.txt").write_text(text)


# CORRELATION SESSIONS
def read_session(work, source, mode, corner):
    path = pathlib.Path(work) / f"time_{source}_{mode}_{corner}.tsv"
    if not path.exists():
        raise Failure(f"{path} is missing")
    session = {"endpoint": {}, "net": [], "branch": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("database", "spef", "sdc", "corner"):
                session[fields[0]] = fields[1]
            elif fields[0] == "endpoint":
                kind, name, setup, hold = fields[1:]
                session["endpoint"][(kind, name)] = {"max": float(setup), "min": float(hold)}
            elif fields[0] == "net":
                role, name = fields[1:]
                session["net"].append((role, name))
            elif fields[0] == "branch":
                branch, _input, source_arrival, _root, root_late, root_early, count, late, early = fields[1:]
                session["branch"][branch] = {"input": float(source_arrival), "root": float(root_late),
                                             "root_early": float(root_early), "count": int(count),
                                             "mean": float(late), "early": float(early)}
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line[:100]!r}")
    if "corner" not in session or not session["branch"]:
        raise Failure(f"{path} ends early")
    return session


# PARASITICS
def read_nets(path, wanted):
    path = pathlib.Path(path)
    if not path.exists():
        raise Failure(f"{path} is missing")
    names = {}
    nets = {}
    current = None
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = parts[1].strip().replace("\\", "")
                        continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    nets[current] = {"cap": float(parts[2]) * 1000.0, "res": 0.0}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                nets[current]["res"] += float(line.split()[3])
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise Failure(f"{path} has no parasitics for {', '.join(missing)}")
    return nets


# TABLE
def number(value, digits=1):
    return f"{value:.{digits}f}"


def net_rows(sessions, spefs, sources):
    rows = []
    seen = set()
    for role, name in sessions[sources[0]]["func", "slow"]["net"]:
        if name in seen:
            continue
        seen.add(name)
        rows.append((role, name))
    wanted = {name for _role, name in rows}
    values = {source: read_nets(spefs[source], wanted) for source in sources}
    lines = ["CLOCK NETS", "Total resistance (sum of the SPEF's RES, ohm) and total capacitance (D_NET, fF).", ""]
    header = f"{'net':<34}{'role':<24}" + "".join(f"{'R ' + s:>12}" for s in sources) + \
        "".join(f"{'C ' + s:>12}" for s in sources)
    lines += [header, "-" * len(header)]
    for role, name in rows:
        lines.append(f"{name:<34}{role:<24}" + "".join(f"{values[s][name]['res']:>12.1f}" for s in sources) +
                     "".join(f"{values[s][name]['cap']:>12.2f}" for s in sources))
    return lines


def arrival_rows(sessions, flows):
    sources = flows + ["signoff"]
    lines = ["CLOCK ARRIVALS",
             "Arrival of the rising edge (max, ps) in functional mode at each branch's input and root pins and the "
             "mean over its",
             "register and macro clock pins. The signoff column is timed in the correlation session with the "
             "sign-off's own SPEF.",
             "Differences are the sign-off's less the flow's.", ""]
    for corner in CORNERS:
        first = sessions["signoff"]["func", corner]["branch"]
        header = f"{CORNERS[corner] + ' branch':<26}{'point':<7}{'pins':>6}" + \
            "".join(f"{s:>10}" for s in sources) + "".join(f"{'d ' + s:>10}" for s in flows)
        lines += [header, "-" * len(header)]
        for branch in first:
            for point in ("input", "root", "mean"):
                values = [sessions[s]["func", corner]["branch"][branch][point] for s in sources]
                count = str(first[branch]["count"]) if point == "mean" else ""
                lines.append(f"{branch if point == 'input' else '':<26}{point:<7}{count:>6}" +
                             "".join(f"{v:>10.1f}" for v in values) +
                             "".join(f"{values[-1] - v:>10.1f}" for v in values[:-1]))
        lines.append("")
    return lines


def endpoint_rows(run, sessions, flows):
    lines = ["WORST ENDPOINTS",
             f"The sign-off's {COUNT} worst setup and hold endpoints of each mode and corner, from its own reports "
             "(timing/MODE/CORNER/sta.tsv),",
             "with the flow's slack at the same endpoints (ps). d is the flow's slack less the sign-off's. 'check' is "
             "the correlation session's",
             "slack with the sign-off's own SPEF less the sign-off's report.", ""]
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            report = read_report(run, mode, corner)
            for side in SIDES:
                ends = report[side]
                width = max(len(name) for (_kind, name), _value in ends) + 2
                title = f"{mode} {CORNERS[corner]} {SIDES[side]}"
                header = f"{title:<{width}}{'check':<14}{'sign-off':>9}" + "".join(f"{f:>9}" for f in flows) + \
                    "".join(f"{'d ' + f:>10}" for f in flows) + f"{'check':>8}"
                lines += [header, "-" * len(header)]
                differences = {flow: [] for flow in flows}
                checks = []
                for key, (slack, role) in ends:
                    values = []
                    for flow in flows:
                        found = sessions[flow][mode, corner]["endpoint"].get(key)
                        if found is None or abs(found[side]) == float("inf"):
                            raise Failure(f"the {flow} session of {mode} {corner} did not time {key[1]}")
                        values.append(found[side])
                    own = sessions["signoff"][mode, corner]["endpoint"].get(key)
                    if own is None or abs(own[side]) == float("inf"):
                        raise Failure(f"the signoff session of {mode} {corner} did not time {key[1]}")
                    for flow, value in zip(flows, values):
                        differences[flow].append(value - slack)
                    checks.append(own[side] - slack)
                    lines.append(f"{key[1]:<{width}}{role:<14}{slack:>9.1f}" + "".join(f"{v:>9.1f}" for v in values) +
                                 "".join(f"{v - slack:>10.1f}" for v in values) + f"{own[side] - slack:>8.1f}")
                row = [mode, CORNERS[corner], SIDES[side]]
                for flow in flows:
                    magnitudes = [abs(d) for d in differences[flow]]
                    outside = sum(1 for d in magnitudes if d > BOUND_PS)
                    row.append((max(magnitudes), statistics.mean(magnitudes), outside))
                row.append(max(abs(c) for c in checks))
                summary.append(row)
                for flow in flows:
                    peak, mean, outside = row[3 + flows.index(flow)]
                    verdict = "all within" if not outside else f"{outside} of {len(ends)} outside"
                    lines.append(f"{flow}: max |d| {peak:.1f} ps, mean |d| {mean:.1f} ps, {verdict} {BOUND_PS:.0f} ps")
                lines.append("")
    return lines, summary


def summary_rows(summary, flows):
    lines = ["SUMMARY", f"Max and mean |d| (ps) over the {COUNT} worst endpoints, and the count outside "
             f"{BOUND_PS:.0f} ps.", ""]
    header = f"{'mode':<7}{'corner':<8}{'check':<7}" + \
        "".join(f"{'max ' + f:>12}{'mean':>7}{'out':>5}" for f in flows) + f"{'max check':>11}"
    lines += [header, "-" * len(header)]
    for row in summary:
        text = f"{row[0]:<7}{row[1]:<8}{row[2]:<7}"
        for peak, mean, outside in row[3:3 + len(flows)]:
            text += f"{peak:>12.1f}{mean:>7.1f}{outside:>5}"
        lines.append(text + f"{row[-1]:>11.1f}")
    for flow in flows:
        within = all(row[3 + flows.index(flow)][2] == 0 for row in summary)
        lines.append(f"{flow}: {'every listed endpoint is' if within else 'not every listed endpoint is'} "
                     f"within {BOUND_PS:.0f} ps of the sign-off")
    return lines


def derate_rows(sessions, flow):
    lines = ["BRANCH DIFFERENCES",
             f"Mean arrival of the rising edge at each branch's register and macro clock pins, late and early, the "
             f"sign-off's less the flow's",
             f"({flow}), in functional mode (ps, with the SDC's 5% derates on). The trunk row is the output of the "
             "trunk buffer, which every",
             "core_clk branch shares. A path between two branches sees the difference of their rows, in which the "
             "trunk's share cancels.", ""]
    header = f"{'branch':<22}" + "".join(f"{CORNERS[corner] + ' ' + side:>10}" for corner in CORNERS
                                          for side in ("late", "early"))
    lines += [header, "-" * len(header)]
    for branch in sessions["signoff"]["func", "slow"]["branch"]:
        values = []
        for corner in CORNERS:
            own = sessions["signoff"]["func", corner]["branch"][branch]
            other = sessions[flow]["func", corner]["branch"][branch]
            if branch == "trunk":
                values += [own["root"] - other["root"], own["root_early"] - other["root_early"]]
            else:
                values += [own["mean"] - other["mean"], own["early"] - other["early"]]
        lines.append(f"{branch:<22}" + "".join(f"{v:>10.1f}" for v in values))
    return lines


def write_table(run, work, out, name, label, flows):
    run = pathlib.Path(run)
    work = pathlib.Path(work)
    sources = flows + ["signoff"]
    sessions = {source: {(mode, corner): read_session(work, source, mode, corner)
                         for mode in MODES for corner in CORNERS} for source in sources}
    databases = {session["database"] for source in sources for session in sessions[source].values()}
    if len(databases) != 1:
        raise Failure(f"the sessions read different layouts: {', '.join(sorted(databases))}")
    spefs = {flow: work / f"{flow}.spef" for flow in flows}
    spefs["signoff"] = run / "parasitics" / "SS.spef"
    lines = ["Generated file, written by `make correlation`; do not edit.", "",
             f"Timing correlation of {label}: the flow's routed timing against the sign-off's.",
             f"Layout {short(databases.pop())}, sign-off run {short(run)}.",
             "Each mode and corner is timed in a session of its own with one corner loaded, as the sign-off times, "
             "once with each",
             "extraction: " + ", ".join(flows) + " (the flow's) and signoff (the sign-off's own SPEF, "
             "parasitics/SS.spef and FF.spef).",
             "before: the layout tool's extractor after setRC.tcl, as release 1.7 extracted. after: extract_routed of "
             "flow/extraction.tcl, OpenROAD's extractor on the layout's DEF.", ""]
    lines += net_rows(sessions, spefs, sources) + [""]
    lines += arrival_rows(sessions, flows)
    endpoint_lines, summary = endpoint_rows(run, sessions, flows)
    lines += summary_rows(summary, flows) + [""]
    lines += endpoint_lines
    lines += derate_rows(sessions, flows[-1])
    path = pathlib.Path(out) / f"{name}.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "endpoints":
            write_endpoints(sys.argv[2], sys.argv[3])
        elif len(sys.argv) >= 8 and sys.argv[1] == "table":
            for flow in sys.argv[7:]:
                if flow not in ("before", "after"):
                    raise Failure(f"extraction {flow} is neither before nor after")
            print(write_table(*sys.argv[2:7], sys.argv[7:]))
        else:
            sys.exit(__doc__)
    except Failure as error:
        sys.exit(f"FAIL correlation: {error}")


if __name__ == "__main__":
    main()
