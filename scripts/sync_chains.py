#!/usr/bin/env python3
"""Placement of the synchronizer chains of a routed DEF: where each stage sits, how far apart the
stages of one chain are, the routed length of each stage-to-stage net and, with --plan, its settling
slack from the timing plan's per-stage lines.

Exit status: 0 when every stage-to-stage distance is within --max-um, 1 when one is not, 2 when the
DEF or the plan log is missing or cannot be read, no chain is found, or a chain lacks a stage or a net.

usage: scripts/sync_chains.py DEF [--plan PLAN_LOG] [--max-um 30]
"""
import argparse
import pathlib
import re
import sys

STAGE = re.compile(r"^(?P<sync>\S*sync)\.stage(?P<stage>[123])(?P<bit>\[\d+\])?(\$_DFF\w*)?$")
STAGE_FIGURE = re.compile(r"^FIGURE synchronizer stage slack \S+ \S+ (\S+) (\S+): (-?\d+(?:\.\d+)?) ns\s*$")


class InputError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    p = pathlib.Path(path)
    if not p.is_file():
        raise InputError(f"DEF {path} missing")
    text = p.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    # stage flops and their cells' origins
    chains = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for m in component.finditer(text):
        name = clean(m.group(1))
        s = STAGE.match(name)
        if not s:
            continue
        key = s.group("sync") + (s.group("bit") or "")
        chains.setdefault(key, {})[int(s.group("stage"))] = {
            "inst": m.group(1), "cell": m.group(2),
            "x": int(m.group(3)) / scale, "y": int(m.group(4)) / scale}
    if not chains:
        raise InputError(f"{path}: no synchronizer stage in COMPONENTS")

    # nets from a stage's Q to the next stage's D, and their routed length
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise InputError(f"{path}: no NETS section")
    wanted = {}
    for key, stages in chains.items():
        for stage, flop in stages.items():
            wanted[(clean(flop["inst"]), "Q")] = (key, stage, "from")
            wanted[(clean(flop["inst"]), "D")] = (key, stage, "to")
    hops = {}
    for block in text[start:end].split(";\n"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0])
        ends = [wanted[(clean(i), pin)] for i, pin in pins if (clean(i), pin) in wanted]
        sources = [(k, s) for k, s, role in ends if role == "from"]
        sinks = [(k, s) for k, s, role in ends if role == "to"]
        for key, stage in sources:
            if (key, stage + 1) in sinks:
                hops[(key, stage + 1)] = route_length(block) / scale
    return chains, hops


def route_length(block):
    length = 0
    for path in re.split(r"\+\s*ROUTED|\bNEW\b", block)[1:]:
        x = y = None
        for m in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            nx = x if m.group(1) == "*" else int(m.group(1))
            ny = y if m.group(2) == "*" else int(m.group(2))
            if x is not None:
                length += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return length


def read_plan(path):
    p = pathlib.Path(path)
    if not p.is_file():
        raise InputError(f"plan log {path} missing")
    slack = {}
    for n, line in enumerate(p.read_text(errors="replace").splitlines(), 1):
        if line.startswith("FIGURE synchronizer stage slack"):
            m = STAGE_FIGURE.match(line)
            if not m:
                raise InputError(f"{path}:{n}: cannot parse '{line.strip()}'")
            s = STAGE.match(clean(m.group(2)))
            if not s:
                raise InputError(f"{path}:{n}: {m.group(2)} is no synchronizer stage")
            slack[(s.group("sync") + (s.group("bit") or ""), int(s.group("stage")))] = float(m.group(3))
    if not slack:
        raise InputError(f"{path}: no per-stage settling slack lines")
    return slack


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("def_file")
    ap.add_argument("--plan", help="timing plan log with the per-stage settling slack lines")
    ap.add_argument("--max-um", type=float, default=30.0,
                    help="largest distance between the origins of neighbouring stages")
    args = ap.parse_args()
    try:
        chains, hops = read_def(args.def_file)
        slack = read_plan(args.plan) if args.plan else {}
    except InputError as e:
        print(f"sync_chains: FAIL input: {e}", file=sys.stderr)
        return 2

    problems = []
    rows = []
    for key in sorted(chains):
        stages = chains[key]
        count = max(stages)
        if sorted(stages) != list(range(1, count + 1)) or count < 2:
            problems.append(f"{key} has stages {sorted(stages)}")
            continue
        for stage in range(2, count + 1):
            a, b = stages[stage - 1], stages[stage]
            distance = abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])
            if (key, stage) not in hops:
                problems.append(f"{key}: no routed net from stage {stage - 1} to stage {stage}")
                continue
            if slack and (key, stage) not in slack:
                problems.append(f"{key}: no settling slack for stage {stage}")
                continue
            rows.append((key, count, stage, distance, hops[(key, stage)], slack.get((key, stage))))
    if problems:
        for p in problems:
            print(f"sync_chains: FAIL input: {p}", file=sys.stderr)
        return 2

    print(f"{'synchronizer':40} {'stages':>6} {'hop':>5} {'distance um':>11} {'wire um':>8} {'slack ns':>8}")
    for key, count, stage, distance, wire, s in rows:
        slack_text = f"{s:8.3f}" if s is not None else f"{'':8}"
        print(f"{key:40} {count:6d} {stage - 1}->{stage:<2} {distance:11.1f} {wire:8.1f} {slack_text}")
    worst = max(rows, key=lambda r: r[3])
    longest = max(rows, key=lambda r: r[4])
    print(f"{len(chains)} chains, {len(rows)} stage-to-stage paths; largest distance {worst[3]:.1f} um "
          f"({worst[0]} {worst[2] - 1}->{worst[2]}), longest wire {longest[4]:.1f} um ({longest[0]})")
    over = [r for r in rows if r[3] > args.max_um]
    if over:
        for key, count, stage, distance, wire, s in over:
            print(f"FAIL sync_chains: {key} stage {stage - 1} to {stage} is {distance:.1f} um apart, "
                  f"over {args.max_um:g} um")
        return 1
    print(f"PASS sync_chains: every stage within {args.max_um:g} um of the one before it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
