#!/usr/bin/env python3
"""Path classes from the timing plan's reports: the paths of each start and end unit, their
count, the worst slack and what makes up the worst path's delay, as a reStructuredText table.

usage: scripts/timing_plan.py REPORT [REPORT ...]
"""
import pathlib
import re
import sys

ROW = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
LABEL = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+(clock network delay \(propagated\)|clock uncertainty|"
                   r"inter-clock uncertainty|clock reconvergence pessimism|library setup time|library hold time|"
                   r"input external delay|output external delay)")
MACRO = re.compile(r"^RM_IHPSG13_")


def fail(message):
    print(f"timing_plan: {message}", file=sys.stderr)
    sys.exit(1)


def unit(name, kind):
    if kind == "port":
        return "port " + re.sub(r"\[\d+\]$", "", name)
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "top"


def parse(report):
    text = report.read_text()
    blocks = [b for b in re.split(r"(?m)^(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    paths = []
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+) \((.*?)\)?$", block, re.M)
        start_line = re.search(r"^Startpoint: (\S+)\s*(.*)$", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start_line and end and group and slack):
            fail(f"a path in {report} lacks its startpoint, endpoint, group or slack")
        launch, capture = block.split("data arrival time", 1)
        figures = {"launch": 0.0, "capture": 0.0, "macro": 0.0, "cells": 0.0, "wires": 0.0, "stages": 0,
                   "uncertainty": 0.0, "crpr": 0.0, "check": 0.0, "external": 0.0}
        start_kind = "port" if "input port" in block.split("\n", 2)[0] + block.split("\n", 2)[1] else "cell"
        previous = None
        for line in launch.splitlines():
            label = LABEL.match(line)
            if label:
                if label.group(3).startswith("clock network"):
                    figures["launch"] += float(label.group(1))
                elif label.group(3) == "input external delay":
                    figures["external"] += float(label.group(1))
                continue
            row = ROW.match(line)
            if not row:
                continue
            delay, _, _, pin, cell = row.groups()
            delay = float(delay)
            if previous is not None and previous[0] == pin.rsplit("/", 1)[0] and "/" in pin:
                if MACRO.match(cell):
                    figures["macro"] += delay
                    start_kind = "macro"
                else:
                    figures["cells"] += delay
                    figures["stages"] += 1
            else:
                figures["wires"] += delay
            previous = (pin.rsplit("/", 1)[0], cell)
        for line in capture.splitlines():
            label = LABEL.match(line)
            if not label:
                continue
            value = float(label.group(1))
            name = label.group(3)
            if name.startswith("clock network"):
                figures["capture"] += value
            elif "uncertainty" in name:
                figures["uncertainty"] += value
            elif name.startswith("clock reconvergence"):
                figures["crpr"] += value
            elif name.startswith("library"):
                figures["check"] += value
            elif name == "output external delay":
                figures["external"] += value
        start_name = start_line.group(1)
        end_name = end.group(1)
        end_kind = "port" if "output port" in block else "cell"
        paths.append({"group": group.group(1), "slack": float(slack.group(1)),
                      "start": start_name, "end": end_name, "start_kind": start_kind,
                      "from": unit(start_name, "port" if start_kind == "port" else "cell"),
                      "to": unit(end_name, end_kind), "figures": figures})
    return paths


def short(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    if len(sys.argv) < 2:
        fail("usage: timing_plan.py REPORT [REPORT ...]")
    for argument in sys.argv[1:]:
        report = pathlib.Path(argument)
        if not report.is_file():
            fail(f"no report {report}")
        match = re.search(r"paths_(\w+?)_(\w+?)_(max|min)\.rpt$", report.name)
        if not match:
            fail(f"cannot read the mode, corner and check from {report.name}")
        mode, corner, check = match.groups()
        paths = parse(report)
        print(f"{'Setup' if check == 'max' else 'Hold'}, {mode} mode, {corner} corner: {len(paths)} endpoints")
        print()
        if not paths:
            print("No endpoint under the margin.")
            print()
            continue
        classes = {}
        for path in paths:
            key = (path["group"], path["from"], path["start_kind"], path["to"])
            classes.setdefault(key, []).append(path)
        rows = []
        for key, members in classes.items():
            worst = min(members, key=lambda p: p["slack"])
            rows.append((worst["slack"], key, len(members), worst))
        rows.sort(key=lambda row: row[0])
        header = ("Clock", "From", "To", "Paths", "Worst (ns)", "Launch", "Macro", "Logic (stages)",
                  "Wire", "Capture", "Check", "Example")
        table = [header]
        for slack, (group, source, kind, target), count, worst in rows:
            figures = worst["figures"]
            source_text = source + (" SRAM" if kind == "macro" else "")
            table.append((group, source_text, target, str(count), f"{slack:+.3f}", f"{figures['launch']:.2f}",
                          f"{figures['macro']:.2f}" if figures["macro"] else "",
                          f"{figures['cells']:.2f} ({figures['stages']})", f"{figures['wires']:.2f}",
                          f"{figures['capture']:.2f}", f"{figures['check']:.2f}",
                          f"{short(worst['start'])} -> {short(worst['end'])}"))
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        print(rule)
        for row in table[1:]:
            print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
