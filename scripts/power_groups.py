#!/usr/bin/env python3
"""Power of a signed-off layout by group, unit, clock domain and register, from the sign-off
command's own output folder: power/instances.tsv (power of each instance on the workload),
power/clocks.log (the group of each instance and the sinks of each clock) and
activity/activity.tcl (toggle rate and duty of each pin on the same workload).

Each register's clock is read from its clock pin's toggle rate, which equals the rate of one of
the four functional clocks unless a clock gate stands in front of it; such a register takes its
unit's clock. A register's new-value rate per cycle lies between the highest toggle rate of its
bits and their sum (capped at 1), both per cycle of its own clock.

Usage: power_groups.py SIGNOFF_OUT [--registers FILE.tsv] [--gates] > tables.rst
Fails on a missing file, an unparsed line, or group sums that differ from the report's figures.
"""
import argparse
import collections
import json
import re
import sys

CLOCK_RATES = {"clk_core": 2 * 115.0e6, "clk_in": 2 * 100.0e6, "clk_nand": 2 * 57.5e6, "clk_reg": 2 * 25.0e6}
UNIT_CLOCK = {"u_nand0": "clk_nand", "u_nand1": "clk_nand", "u_nand2": "clk_nand", "u_nand3": "clk_nand"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print("FAIL power_groups: " + message, file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    head = name.split(".", 1)[0]
    if head.startswith("u_") and "." in name:
        return head
    if head.startswith("u_rst_"):
        return "reset synchronizers"
    return "top level"


def register_of(name):
    """The register that a flop instance holds: its name without bit index and cell suffix."""
    base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    base = re.sub(r"\[\d+\]$", "", base)
    return base


def clock_of_rate(rate):
    for clock, expected in CLOCK_RATES.items():
        if abs(rate - expected) <= 0.01 * expected:
            return clock
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--registers", help="write one row per register to this TSV file")
    args = parser.parse_args()

    try:
        report = json.load(open(f"{args.out}/report.json"))
        table = open(f"{args.out}/power/instances.tsv").read().splitlines()
        groups_log = open(f"{args.out}/power/clocks.log").read().splitlines()
        activity_lines = open(f"{args.out}/activity/activity.tcl").read().splitlines()
    except OSError as error:
        fail(str(error))
    figures = report["figures"]

    group = {}
    sinks = {}
    for line in groups_log:
        fields = line.split()
        if not fields or fields[0] == "SCRIPT":
            continue
        if fields[0] == "GROUP" and len(fields) == 3:
            group[fields[2]] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            sinks[fields[1]] = int(fields[3])
        else:
            fail(f"unparsed line in clocks.log: {line}")

    pin_rate = {}
    for line in activity_lines:
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            pin_rate[name] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set \"::so::activity"):
            fail(f"unparsed activity line: {line}")

    power = {}
    cell = {}
    if not table or not table[0].startswith("instance\tcell"):
        fail("instances.tsv has no header")
    for line in table[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in instances.tsv: {line}")
        power[fields[0]] = [float(x) for x in fields[2:]]
        cell[fields[0]] = fields[1]

    # each instance's group as sign-off counts it: an SRAM is a macro though listed with the
    # registers, and filler, tap and tie cells are combinational
    def kind_of(name):
        if cell[name].startswith("RM_"):
            return "macro"
        return group.get(name, "combinational")

    totals = collections.Counter()
    for name, values in power.items():
        kind = kind_of(name)
        totals[kind] += values[3]
    for kind, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                         ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        if abs(totals[kind] * 1e3 - figures[figure]) > 0.01 * max(figures[figure], 0.1):
            fail(f"{kind} sums to {totals[kind] * 1e3:.3f} mW, the report gives {figures[figure]:.3f} mW")

    def domain(name):
        """The clock of a flop or clock cell, from the rate at its clock input."""
        for pin in ("CLK", "A", "GATE_N"):
            rate = pin_rate.get(f"{name}.{pin}")
            if rate:
                clock = clock_of_rate(rate[0])
                if clock:
                    return clock
        return UNIT_CLOCK.get(unit_of(name), "clk_core")

    by_unit = collections.defaultdict(collections.Counter)
    by_domain = collections.defaultdict(collections.Counter)
    flops = collections.defaultdict(collections.Counter)
    registers = collections.OrderedDict()
    for name in sorted(power):
        kind = kind_of(name)
        unit = unit_of(name)
        total = power[name][3]
        by_unit[unit][kind] += total
        if kind in ("clock", "sequential"):
            clock = domain(name)
        else:
            clock = UNIT_CLOCK.get(unit, "by unit")
        by_domain[clock][kind] += total
        if kind == "sequential":
            flops[unit][clock] += 1
            register = register_of(name)
            entry = registers.setdefault(register, {"flops": 0, "power": 0.0, "clock": clock, "max": 0.0,
                                                    "sum": 0.0, "enable": False, "cells": collections.Counter(),
                                                    "clock_rate": 0.0})
            entry["flops"] += 1
            entry["power"] += total
            entry["cells"][cell[name]] += 1
            entry["enable"] |= "DFFE" in name
            q = pin_rate.get(f"{name}.Q", (0.0, 0.0))[0]
            cycle = CLOCK_RATES[clock] / 2
            entry["max"] = max(entry["max"], q / cycle)
            entry["sum"] += q / cycle
            entry["clock_rate"] = max(entry["clock_rate"], pin_rate.get(f"{name}.CLK", (0.0, 0.0))[0] / 2)

    def mw(x):
        return f"{x * 1e3:.3f}"

    print("Power by group (mW)")
    print()
    for kind in ("clock", "sequential", "combinational", "macro"):
        print(f"- {kind}: {mw(totals[kind])}")
    print(f"- total: {mw(sum(totals.values()))} (report: {figures['power_mw']:.3f})")
    print()
    print("Power by unit and group (mW)")
    print()
    print("| unit | clock | sequential | combinational | macro | total | flops |")
    print("|---|---|---|---|---|---|---|")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        row = by_unit[unit]
        print(f"| {unit} | {mw(row['clock'])} | {mw(row['sequential'])} | {mw(row['combinational'])} | "
              f"{mw(row['macro'])} | {mw(sum(row.values()))} | {sum(flops[unit].values())} |")
    print()
    print("Power by clock domain (mW; combinational and macro power by unit where a unit has one clock)")
    print()
    print("| clock | clock | sequential | combinational | macro | total | sinks (sign-off) |")
    print("|---|---|---|---|---|---|---|")
    for clock in sorted(by_domain):
        row = by_domain[clock]
        print(f"| {clock} | {mw(row['clock'])} | {mw(row['sequential'])} | {mw(row['combinational'])} | "
              f"{mw(row['macro'])} | {mw(sum(row.values()))} | {sinks.get(clock, '')} |")
    print()
    print("Flops by unit and clock")
    print()
    for unit in sorted(flops):
        print(f"- {unit}: " + ", ".join(f"{clock} {count}" for clock, count in sorted(flops[unit].items())))

    if args.registers:
        with open(args.registers, "w") as out:
            out.write("register\tflops\tclock\tpower_uw\tnew_value_min\tnew_value_max\tenable_in_synthesis\tclock_pin_rate_mhz\n")
            for register, entry in registers.items():
                out.write(f"{register}\t{entry['flops']}\t{entry['clock']}\t{entry['power'] * 1e6:.2f}\t"
                          f"{entry['max']:.4f}\t{min(entry['sum'], 1.0):.4f}\t{int(entry['enable'])}\t"
                          f"{entry['clock_rate'] / 1e6:.2f}\n")


if __name__ == "__main__":
    main()
