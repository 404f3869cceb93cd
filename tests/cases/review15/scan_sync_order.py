#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    print("usage: scan_sync_order.py NETLIST", file=sys.stderr)
    sys.exit(2)

try:
    text = open(sys.argv[1]).read()
except OSError as error:
    print(f"scan_sync_order: FAIL input: {error}")
    sys.exit(2)

# instances and their pin connections
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)

# release 1.5 takes three stages into clk_core and clk_in and two into clk_reg and clk_nand
stages_required = {"u_clk_core_mux": 3, "u_clk_in_mux": 3, "u_clk_reg_mux": 2, "u_clk_nand_mux": 2}

drivers = {}
scan_input = {}
clock_input = {}
instances = {}
for cell, name, body in instance_pattern.findall(text):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = pins
    if "CLK" in pins:
        clock_input[name] = pins["CLK"]
    for pin in ("Q", "X", "Y"):
        if pin in pins and pins[pin]:
            drivers[pins[pin]] = (name, cell)
    if "SCD" in pins:
        scan_input[name] = pins["SCD"]

if not scan_input:
    print("scan_sync_order: FAIL input: no scan flop found")
    sys.exit(2)

# the scan predecessor of each flop, through buffers and lock-up latches
def predecessor(flop):
    net = scan_input[flop]
    for _ in range(64):
        if net not in drivers:
            return None, net
        name, cell = drivers[net]
        if name in scan_input:
            return name, net
        body = re.search(re.escape(name) + r"\s*\((.*?)\);", text, re.S).group(1)
        pins = dict(pin_pattern.findall(body))
        source = pins.get("A") or pins.get("D")
        if source is None:
            return name, net
        net = source.strip()
    return None, net

successors = defaultdict(list)
previous = {}
for flop in scan_input:
    before, _ = predecessor(flop)
    previous[flop] = before
    if before:
        successors[before].append(flop)

# the clock mux at the root of a flop's clock, through the tree's buffers
def clock_root(flop):
    net = clock_input[flop]
    for _ in range(64):
        if net not in drivers:
            return None
        name, cell = drivers[net]
        if "mux" in cell:
            return name.lstrip("\\").split(".")[0]
        net = instances[name].get("A")
        if net is None:
            return None
    return None

stage_pattern = re.compile(r"^\\?(u_\S*sync)\.stage(\d)(\[\d+\])?\$")
chains = defaultdict(dict)
for flop in scan_input:
    match = stage_pattern.match(flop)
    if match:
        chains[(match.group(1), match.group(3) or "")][int(match.group(2))] = flop

if not chains:
    print("scan_sync_order: FAIL input: no synchronizer stage found")
    sys.exit(2)

failures = 0
for (synchronizer, bit), stages in sorted(chains.items()):
    count = max(stages)
    for stage in range(2, count + 1):
        if previous.get(stages[stage]) != stages[stage - 1]:
            print(f"FAIL {synchronizer}{bit}: stage {stage} follows {previous.get(stages[stage])} on its chain")
            failures += 1
    for stage in range(1, count):
        if not successors.get(stages[stage]):
            print(f"FAIL {synchronizer}{bit}: a chain ends on stage {stage} of {count}")
            failures += 1
    root = clock_root(stages[1])
    if root not in stages_required:
        print(f"FAIL {synchronizer}{bit}: no clock mux found at the root of its clock ({root})")
        failures += 1
    elif count != stages_required[root] or sorted(stages) != list(range(1, count + 1)):
        print(f"FAIL {synchronizer}{bit}: stages {sorted(stages)} on {root}, which needs {stages_required[root]}")
        failures += 1
    print(f"{synchronizer}{bit}: {count} stages on {root}")

# chain lengths, from the flops that no other flop feeds
lengths = []
for flop in scan_input:
    if previous[flop] is None:
        length = 1
        while successors.get(flop):
            flop = successors[flop][0]
            length += 1
        lengths.append(length)
print(f"{len(chains)} synchronizer bits, {len(scan_input)} scan flops, chains of {sorted(lengths)} flops")
if not lengths or max(lengths) - min(lengths) > 1 or sum(lengths) != len(scan_input):
    print("FAIL scan_sync_order: the chains differ by more than one flop or miss a flop")
    failures += 1
if failures:
    print(f"FAIL scan_sync_order: {failures} violations")
    sys.exit(1)
print("PASS scan_sync_order: every synchronizer has its domain's stage count, in order on one chain")
