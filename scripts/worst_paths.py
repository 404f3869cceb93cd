#!/usr/bin/env python3
"""Worst setup path of each path group at the slow corner and worst hold path at the fast
corner, in each mode, from the timing reports of a sign-off run, as reStructuredText tables.

usage: scripts/worst_paths.py SIGNOFF_OUT [MODE ...]
       scripts/worst_paths.py --every-corner SIGNOFF_OUT [MODE ...]   (setup and hold at all three corners)
"""
import pathlib
import re
import sys

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
EVERY_CORNER = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
ROW = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def paths(report):
    text = report.read_text()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            fail(f"a path in {report} lacks its startpoint, endpoint, group or slack")
        arrival = block.split("data arrival time")[0]
        stages = []
        in_data = False
        for line in arrival.splitlines():
            row = ROW.match(line)
            if not row:
                continue
            delay, _, pin, cell = row.groups()
            if pin.startswith(start.group(1)):
                in_data = True
            if in_data:
                stages.append((float(delay), pin, cell or "port"))
        if not stages:
            fail(f"no data path found for {start.group(1)} in {report}")
        found.append({
            "group": group.group(1).strip(),
            "start": start.group(1),
            "end": end.group(1),
            "slack": float(slack.group(1)),
            "stages": sorted(stages, reverse=True)[:3],
        })
    if not found:
        fail(f"no paths in {report}")
    return found


def short_name(name):
    return re.sub(r"\$_\w+$", "", name)


def short_cell(cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    return cell.replace("sg13g2_", "")


def table(rows):
    headers = ["Group", "Startpoint", "Endpoint", "Slack (ns)", "Largest stages (ns)"]
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    arguments = sys.argv[1:]
    every_corner = "--every-corner" in arguments
    arguments = [argument for argument in arguments if argument != "--every-corner"]
    if not arguments:
        fail("usage: scripts/worst_paths.py [--every-corner] SIGNOFF_OUT [MODE ...]")
    out = pathlib.Path(arguments[0])
    modes = arguments[1:] or ["func", "shift"]
    if every_corner:
        runs = [(check, corner) for check in ("setup", "hold") for corner in EVERY_CORNER]
    else:
        runs = list(CORNERS.items())
    for mode in modes:
        for check, corner in runs:
            report = out / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                fail(f"no report {report}")
            worst = {}
            for path in paths(report):
                if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
                    worst[path["group"]] = path
            rows = []
            for group in sorted(worst):
                path = worst[group]
                stages = ", ".join(f"{short_cell(cell)} {delay:.3f}" for delay, _, cell in path["stages"] if delay >= 0.0005)
                rows.append([group, f"``{short_name(path['start'])}``", f"``{short_name(path['end'])}``", f"{path['slack']:.3f}", stages])
            print(f"{mode}, {check} at {corner}\n")
            print(table(rows))
            print()


if __name__ == "__main__":
    main()
