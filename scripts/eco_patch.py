#!/usr/bin/env python3
# Register, macro input and output port functions of the new netlist are compared with the
# old one by random simulation, with register and macro outputs and input ports as free
# variables paired by name. The fan-in cone of each changed point is copied into the old
# netlist and stops at every net whose simulated values equal those of an old net. The
# sign-off equivalence check, not this script, proves the result.

import argparse
import fnmatch
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = int(os.environ.get("PATCH_PATTERNS", "8192"))
MASK = (1 << WIDTH) - 1
# a net with fewer ones or zeros than this is not trusted as a cut point
BALANCE = 64


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.ports = []
        self.vectors = {}
        self.bus_bits = set()
        self.directions = {}
        self.cells = {}
        self.load_count = defaultdict(int)
        self.parse(tokens(open(path).read()))

    def parse(self, tok):
        i = 0
        while i < len(tok):
            word = tok[i]
            if word == "module":
                end = tok.index(";", i)
                self.module = name_of(tok[i + 1])
                self.ports = [name_of(t) for t in tok[i + 3:end - 1] if t != ","]
                i = end + 1
            elif word in ("input", "output", "wire", "inout"):
                kind = word
                i += 1
                width = None
                if tok[i] == "[":
                    width = (int(tok[i + 1]), int(tok[i + 3]))
                    i += 5
                while tok[i] != ";":
                    if tok[i] != ",":
                        name = name_of(tok[i])
                        bits = [name] if width is None else \
                            [f"{name}[{b}]" for b in range(min(width), max(width) + 1)]
                        if width is not None:
                            self.vectors[name] = width
                            self.bus_bits.update(bits)
                        if kind == "input":
                            self.inputs += bits
                        elif kind == "output":
                            self.outputs += bits
                        if kind in ("input", "output"):
                            self.directions[name] = kind
                    i += 1
                i += 1
            elif word == "assign":
                raise SystemExit("assign statements are not handled")
            elif word == "endmodule":
                i += 1
            else:
                master = word
                inst = name_of(tok[i + 1])
                i += 3
                pins = {}
                while tok[i] != ")":
                    if tok[i] == ",":
                        i += 1
                        continue
                    assert tok[i] == ".", (inst, tok[i])
                    pin = tok[i + 1]
                    i += 3
                    nets = []
                    if tok[i] == "{":
                        i += 1
                        while tok[i] != "}":
                            if tok[i] != ",":
                                net, i = self.net_at(tok, i)
                                nets.append(net)
                                continue
                            i += 1
                        i += 1
                    elif tok[i] != ")":
                        net, i = self.net_at(tok, i)
                        nets.append(net)
                    assert tok[i] == ")", (inst, pin, tok[i])
                    i += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for position, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - position}]"] = net
                i += 2
                self.cells[inst] = (master, pins)

    @staticmethod
    def net_at(tok, i):
        word = tok[i]
        if "'" in word:
            return ("const", int(word.split("'")[1][1:], 2)), i + 1
        name = name_of(word)
        if tok[i + 1] == "[" and not word.startswith("\\"):
            return f"{name}[{tok[i + 2]}]", i + 4
        return name, i + 1

    # scan lock-up latches feed only the scan inputs of the next register, which the proof
    # holds unused, so the copy for the proof takes the latch's input there instead
    def bypass_latches(self, patterns):
        for inst, (master, pins) in list(self.cells.items()):
            if not any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
                continue
            source, output = pins["D"], pins["Q"]
            del self.cells[inst]
            reached, work = {output}, [output]
            while work:
                net = work.pop()
                for other, (other_master, other_pins) in self.cells.items():
                    for pin, value in other_pins.items():
                        if value != net or pin in ("X", "Y"):
                            continue
                        if other_master.startswith(("sg13g2_buf_", "sg13g2_inv_")) and pin == "A":
                            follower = other_pins.get("X", other_pins.get("Y"))
                            reached.add(follower)
                            work.append(follower)
                        elif pin != "SCD":
                            raise SystemExit(f"lock-up latch {inst} reaches {other}/{pin}, not a scan input")
            for other_master, other_pins in self.cells.values():
                for pin, value in other_pins.items():
                    if value == output:
                        other_pins[pin] = source

    def drop_ports(self, patterns):
        dropped = [p for p in self.ports if any(fnmatch.fnmatch(p, pattern) for pattern in patterns)]
        self.ports = [p for p in self.ports if p not in dropped]
        for port in dropped:
            width = self.vectors.pop(port, None)
            if width:
                bits = {f"{port}[{b}]" for b in range(min(width), max(width) + 1)}
                self.bus_bits -= bits
                self.outputs = [o for o in self.outputs if o not in bits]
            else:
                self.outputs = [o for o in self.outputs if o != port]

    def write(self, path, note):
        def ident(name):
            if name in self.bus_bits or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                return name
            return "\\" + name + " "

        def connection(net):
            if isinstance(net, tuple):
                return f"1'b{net[1]}"
            return ident(net)

        nets = set()
        for master, pins in self.cells.values():
            nets.update(n for n in pins.values() if isinstance(n, str))
        with open(path, "w") as out:
            out.write(f"// {note}\n")
            out.write(f"module {self.module} ({', '.join(self.ports)});\n")
            for port in self.ports:
                width = self.vectors.get(port)
                span = f" [{width[0]}:{width[1]}]" if width else ""
                out.write(f"  {self.directions[port]}{span} {port};\n")
            for net in sorted(nets - self.bus_bits - set(self.ports)):
                out.write(f"  wire {ident(net)};\n")
            for inst, (master, pins) in self.cells.items():
                grouped = {}
                for pin, net in pins.items():
                    if "[" in pin:
                        base, index = pin[:-1].split("[")
                        grouped.setdefault(base, {})[int(index)] = net
                    else:
                        grouped[pin] = net
                parts = []
                for pin, net in grouped.items():
                    if isinstance(net, dict):
                        bits = ", ".join(connection(net[k]) for k in sorted(net, reverse=True))
                        parts.append(f".{pin}({{{bits}}})")
                    else:
                        parts.append(f".{pin}({connection(net)})")
                out.write(f"  {master} {ident(inst)} ({', '.join(parts)});\n")
            out.write("endmodule\n")


# cell functions

class Library:
    def __init__(self, path):
        self.cells = {}
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = self.group(text, match.end() - 1)
            self.cells[name] = self.cell(body)

    @staticmethod
    def group(text, start):
        depth = 0
        for j in range(start, len(text)):
            if text[j] == "{":
                depth += 1
            elif text[j] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:j]
        raise ValueError("unbalanced Liberty group")

    def cell(self, body):
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
        inputs, outputs, clocks, functions = [], [], [], {}
        for match in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
            pin = match.group(1)
            pin_body = self.group(body, match.end() - 1)
            pin_body = re.sub(r"\b(timing|internal_power)\s*\([^)]*\)\s*\{", "{", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
            if direction == "input":
                inputs.append(pin)
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    clocks.append(pin)
            elif direction == "output":
                outputs.append(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin] = function.group(1)
        for match in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)", body):
            sequential = True
        return {"sequential": sequential or not functions, "inputs": inputs, "outputs": outputs,
                "clocks": clocks, "functions": {pin: to_python(f) for pin, f in functions.items()}}


def to_python(function):
    text = function.replace("'", "")
    pos = 0
    parts = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&*|+^()]", text)

    def primary():
        nonlocal pos
        word = parts[pos]
        if word == "!":
            pos += 1
            return f"(M ^ {primary()})"
        if word == "(":
            pos += 1
            value = expression()
            assert parts[pos] == ")"
            pos += 1
            return value
        pos += 1
        if word == "0":
            return "0"
        if word == "1":
            return "M"
        return f"v['{word}']"

    def product():
        nonlocal pos
        value = primary()
        while pos < len(parts) and parts[pos] not in ("|", "+", "^", ")"):
            if parts[pos] in ("&", "*"):
                pos += 1
            value = f"({value} & {primary()})"
        return value

    def xor():
        nonlocal pos
        value = product()
        while pos < len(parts) and parts[pos] == "^":
            pos += 1
            value = f"({value} ^ {product()})"
        return value

    def expression():
        nonlocal pos
        value = xor()
        while pos < len(parts) and parts[pos] in ("|", "+"):
            pos += 1
            value = f"({value} | {xor()})"
        return value

    source = expression()
    return eval(f"lambda v, M: {source}")


# simulation

def free(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(WIDTH)


FIXED_INPUTS = {"scan_en": 0, "scan_mode": 0}


def simulate(netlist, library):
    value = {}
    level = {}
    driver = {}
    for port in netlist.inputs:
        value[port] = FIXED_INPUTS.get(port, None)
        if value[port] is None:
            value[port] = free("port " + port)
        elif value[port]:
            value[port] = MASK
        level[port] = 0
        driver[port] = ("port", port)
    pending = []
    for inst, (master, pins) in netlist.cells.items():
        cell = library.cells.get(master)
        if cell is None or cell["sequential"]:
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell is None:
                    is_output = base.startswith(("A_DOUT", "B_DOUT"))
                else:
                    is_output = base in cell["outputs"]
                if is_output and isinstance(net, str):
                    if base == "Q_N":
                        value[net] = MASK ^ free(f"state {inst} Q")
                    else:
                        value[net] = free(f"state {inst} {pin}")
                    level[net] = 0
                    driver[net] = (inst, pin)
        else:
            pending.append(inst)
    # combinational cells in order of their inputs
    readers = defaultdict(list)
    missing = {}
    for inst in pending:
        master, pins = netlist.cells[inst]
        cell = library.cells[master]
        unknown = {pins[p] for p in cell["inputs"] if p in pins and isinstance(pins[p], str) and pins[p] not in value}
        missing[inst] = len(unknown)
        for net in unknown:
            readers[net].append(inst)
    ready = [inst for inst in pending if missing[inst] == 0]
    done = 0
    while ready:
        inst = ready.pop()
        done += 1
        master, pins = netlist.cells[inst]
        cell = library.cells[master]
        inputs = {}
        depth = 0
        for pin in cell["inputs"]:
            net = pins.get(pin)
            if net is None:
                raise SystemExit(f"{inst}: input {pin} unconnected")
            if isinstance(net, tuple):
                inputs[pin] = MASK if net[1] else 0
            else:
                inputs[pin] = value[net]
                depth = max(depth, level[net])
        for pin, function in cell["functions"].items():
            net = pins.get(pin)
            if not isinstance(net, str):
                continue
            value[net] = function(inputs, MASK)
            level[net] = depth + 1
            driver[net] = (inst, pin)
            for reader in readers.pop(net, []):
                missing[reader] -= 1
                if missing[reader] == 0:
                    ready.append(reader)
    if done != len(pending):
        stuck = [inst for inst in pending if missing[inst] > 0][:5]
        raise SystemExit(f"combinational loop or undriven input near {stuck}")
    return value, level, driver


def compare_points(netlist, library):
    points = {}
    for inst, (master, pins) in netlist.cells.items():
        cell = library.cells.get(master)
        if cell is not None and not cell["sequential"]:
            continue
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell is None:
                is_input = not base.startswith(("A_DOUT", "B_DOUT"))
            else:
                is_input = base in cell["inputs"] and base not in cell["clocks"]
            if is_input:
                points[(inst, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--proof-candidate")
    parser.add_argument("--proof-golden")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--forbid")
    parser.add_argument("--cuts")
    parser.add_argument("--ignore-port", action="append", default=[])
    parser.add_argument("--scan-latch", action="append", default=[])
    parser.add_argument("--prefix", default="eco_patch")
    parser.add_argument("--scan-twin", action="append", default=[],
                        help="PLAIN=SCAN: the scan flop that a new register of master PLAIN becomes")
    args = parser.parse_args()
    scan_twin = dict(pair.split("=") for pair in args.scan_twin)

    def read_points(path):
        points = []
        for line in open(path):
            if line.strip():
                inst, pin = line.split()
                points.append((inst, pin))
        return points

    library = Library(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    for netlist in (old, new):
        for master, _ in netlist.cells.values():
            if master.startswith("sg13g2_") and master not in library.cells:
                raise SystemExit(f"cell {master} is not in the library")

    old_value, old_level, old_driver = simulate(old, library)
    new_value, new_level, new_driver = simulate(new, library)

    def signature(values, net):
        if isinstance(net, tuple):
            return MASK if net[1] else 0
        return values.get(net)

    # compare points
    old_points = compare_points(old, library)
    new_points = compare_points(new, library)
    # the changed points come from the proof; simulation must find no other
    # registers of the new netlist with no namesake in the old one are made as scan flops
    new_registers = sorted(inst for inst, (master, _) in new.cells.items()
                           if inst not in old.cells and master in library.cells
                           and library.cells[master]["sequential"])
    for inst in new_registers:
        if new.cells[inst][0] not in scan_twin:
            raise SystemExit(f"new register {inst} is a {new.cells[inst][0]}, which has no scan twin")
    changed = [key for key in read_points(args.changed) if key[0] not in new_registers]
    forbidden = set(line.strip() for line in open(args.forbid)) if args.forbid else set()
    cuts_below = {}
    for key in changed:
        if key not in new_points or key not in old_points:
            raise SystemExit(f"changed point {key} is missing from a netlist")
    for key, new_net in sorted(new_points.items(), key=lambda item: str(item[0])):
        if key[1] in ("SCD", "SCE") or (key[0] == "port" and any(fnmatch.fnmatch(key[1], p) for p in args.ignore_port)):
            continue
        if key[0] in new_registers:
            continue
        if key not in old_points:
            raise SystemExit(f"compare point {key} is not in the old netlist")
        if key not in changed and signature(new_value, new_net) != signature(old_value, old_points[key]):
            raise SystemExit(f"{key[0]}/{key[1]} differs in simulation but is not listed as changed")
    vanished = sorted(inst for inst, (master, _) in old.cells.items()
                      if inst not in new.cells and master.startswith("sg13g2_")
                      and library.cells[master]["sequential"] and not master.startswith("sg13g2_dllrq"))

    # old nets by their values, the shallowest first
    clock_nets = set()
    for inst, (master, pins) in old.cells.items():
        cell = library.cells.get(master)
        if cell:
            for pin in cell["clocks"]:
                if isinstance(pins.get(pin), str):
                    clock_nets.add(pins[pin])
    by_value = {}
    for net, value in old_value.items():
        if net in clock_nets:
            continue
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < BALANCE:
            continue
        current = by_value.get(value)
        if current is None or old_level[net] < old_level[current]:
            by_value[value] = net

    # the cone of each changed point, copied down to matching nets
    added = []
    new_net_names = {}
    counter = [0]
    made_registers = {}
    flop_roots = []

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    def constant(bit):
        net = fresh("net")
        added.append((fresh("cell"), "sg13g2_tiehi" if bit else "sg13g2_tielo",
                      {"L_HI" if bit else "L_LO": net}))
        return net

    def bring(net):
        if isinstance(net, tuple):
            return ("const", net[1])
        if net in new_net_names:
            return new_net_names[net]
        cuts_below[net] = set()
        source = new_driver.get(net)
        if source is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        if source[0] == "port":
            result = net
        elif new.cells[source[0]][0] not in library.cells or library.cells[new.cells[source[0]][0]]["sequential"]:
            inst, pin = source
            if inst in new_registers:
                new_net_names[net] = make_register(inst, pin)
                return new_net_names[net]
            if inst not in old.cells:
                raise SystemExit(f"state element {inst} is not in the old netlist")
            old_pins = old.cells[inst][1]
            if pin in old_pins and isinstance(old_pins[pin], str):
                result = old_pins[pin]
            elif pin == "Q_N" and "Q" in old_pins:
                result = fresh("net")
                added.append((fresh("cell"), "sg13g2_inv_1", {"A": old_pins["Q"], "Y": result}))
            elif pin == "Q" and "Q_N" in old_pins:
                result = fresh("net")
                added.append((fresh("cell"), "sg13g2_inv_1", {"A": old_pins["Q_N"], "Y": result}))
            else:
                raise SystemExit(f"{inst}/{pin} has no net in the old netlist")
        else:
            value = None if net in forbidden else new_value[net]
            if value in by_value:
                result = by_value[value]
                cuts_below[net] = {net}
            elif value is not None and (MASK ^ value) in by_value:
                cuts_below[net] = {net}
                result = fresh("net")
                added.append((fresh("cell"), "sg13g2_inv_1", {"A": by_value[MASK ^ value], "Y": result}))
            else:
                inst, pin = source
                master, pins = new.cells[inst]
                cell = library.cells[master]
                result = fresh("net")
                connections = {}
                for input_pin in cell["inputs"]:
                    mapped = bring(pins[input_pin])
                    if isinstance(pins[input_pin], str):
                        cuts_below[net] |= cuts_below[pins[input_pin]]
                    if isinstance(mapped, tuple):
                        mapped = constant(mapped[1])
                    connections[input_pin] = mapped
                connections[pin] = result
                added.append((fresh("cell"), master, connections))
        new_net_names[net] = result
        return result

    # a new register: its output net is named before its inputs are brought, since its own cone
    # may read it; clock and reset take the old nets of a register that shares them in the new
    # netlist, and the layout stage moves them to the nearest branches of those trees
    siblings = {}
    for inst, (master, pins) in sorted(new.cells.items()):
        cell = library.cells.get(master)
        if inst not in old.cells or cell is None or not cell["sequential"]:
            continue
        for pin in cell["clocks"] + ["RESET_B"]:
            net = pins.get(pin)
            if isinstance(net, str) and (net, pin) not in siblings and isinstance(old.cells[inst][1].get(pin), str):
                siblings[(net, pin)] = old.cells[inst][1][pin]

    def make_register(inst, pin):
        if inst in made_registers:
            return made_registers[inst][pin]
        master, pins = new.cells[inst]
        cell = library.cells[master]
        outputs = {out_pin: fresh("net") for out_pin in cell["outputs"] if isinstance(pins.get(out_pin), str)}
        made_registers[inst] = outputs
        connections = dict(outputs)
        for input_pin in cell["inputs"]:
            net = pins[input_pin]
            if input_pin in cell["clocks"] or input_pin == "RESET_B":
                if isinstance(net, tuple) or net in new.inputs:
                    connections[input_pin] = net
                elif (net, input_pin) in siblings:
                    connections[input_pin] = siblings[(net, input_pin)]
                else:
                    raise SystemExit(f"{input_pin} of {inst} is shared by no register of the old netlist")
                continue
            mapped = bring(net)
            if isinstance(mapped, tuple):
                mapped = constant(mapped[1])
            connections[input_pin] = mapped
        connections["SCD"] = ("const", 0)
        connections["SCE"] = ("const", 0)
        added.append((inst, scan_twin[master], connections))
        flop_roots.append((inst, connections[cell["clocks"][0]], connections.get("RESET_B")))
        return outputs[pin]

    for inst in new_registers:
        make_register(inst, library.cells[new.cells[inst][0]]["outputs"][0])

    reconnect = []
    for key in changed:
        target = bring(new_points[key])
        if isinstance(target, tuple):
            target = constant(target[1])
        reconnect.append((key, old_points[key], target))

    # sweep: old gates whose every output lost its last load
    loads = defaultdict(set)
    for inst, (master, pins) in old.cells.items():
        cell = library.cells.get(master)
        for pin, net in pins.items():
            if not isinstance(net, str):
                continue
            base = pin.split("[")[0]
            if cell is None:
                if not base.startswith(("A_DOUT", "B_DOUT")):
                    loads[net].add((inst, pin))
            elif base in cell["inputs"] and not master.startswith("sg13g2_antenna"):
                loads[net].add((inst, pin))
    for port in old.outputs:
        loads[port].add(("port", port))
    for key, old_net, target in reconnect:
        if isinstance(old_net, str):
            loads[old_net].discard(key)
    used_by_patch = set()
    for _, _, connections in added:
        used_by_patch.update(connections.values())
    used_by_patch.update(target for _, _, target in reconnect)

    removed = []
    removed_set = set()
    work = [old_net for _, old_net, _ in reconnect if isinstance(old_net, str)]
    while work:
        net = work.pop()
        if loads[net] or net in used_by_patch or net not in old_driver:
            continue
        inst, pin = old_driver[net]
        if inst == "port" or inst in removed_set:
            continue
        master, pins = old.cells[inst]
        cell = library.cells.get(master)
        if cell is None or cell["sequential"]:
            continue
        outputs = [pins[p] for p in cell["outputs"] if isinstance(pins.get(p), str)]
        if any(loads[o] or o in used_by_patch for o in outputs):
            continue
        removed.append((inst, master))
        removed_set.add(inst)
        for input_pin in cell["inputs"]:
            net_in = pins.get(input_pin)
            if isinstance(net_in, str):
                loads[net_in].discard((inst, input_pin))
                work.append(net_in)
    # antenna diodes left alone on a net whose driver was swept go with it
    diodes = []
    dead_nets = set()
    for inst, master in removed:
        pins = old.cells[inst][1]
        cell = library.cells[master]
        for p in cell["outputs"]:
            if isinstance(pins.get(p), str):
                dead_nets.add(pins[p])
    for inst, (master, pins) in old.cells.items():
        if master.startswith("sg13g2_antenna") and any(n in dead_nets for n in pins.values() if isinstance(n, str)):
            diodes.append((inst, master))

    write_tcl(args.tcl, added, reconnect, removed + diodes, flop_roots, args.prefix + "_")
    if args.cuts:
        with open(args.cuts, "w") as out:
            for key in changed:
                net = new_points[key]
                for cut in sorted(cuts_below.get(net, ())) if isinstance(net, str) else ():
                    out.write(f"{key[0]} {key[1]} {cut}\n")

    # the patched netlist, for the proof before the layout is touched
    for inst, _ in removed + diodes:
        del old.cells[inst]
    for key, old_net, target in reconnect:
        if key[0] == "port":
            raise SystemExit(f"output port {key[1]} changed: not handled")
        old.cells[key[0]][1][key[1]] = target
    for inst, master, connections in added:
        old.cells[inst] = (master, dict(connections))
    old.write(args.verilog, "generated by scripts/eco_patch.py: the release netlist with the functional patch")

    # copies for the proof, without the ports that scan rewired
    if args.proof_candidate and args.proof_golden:
        for netlist, path in ((old, args.proof_candidate), (new, args.proof_golden)):
            netlist.drop_ports(args.ignore_port)
            netlist.bypass_latches(args.scan_latch)
            netlist.write(path, "generated by scripts/eco_patch.py: a copy for the proof, without the scan outputs")
    with open(args.report, "w") as report:
        report.write(f"compare points: {len(new_points)} new, {len(old_points)} old\n")
        report.write(f"old state elements not in the new netlist: {len(vanished)}\n")
        for inst in vanished:
            report.write(f"  vanished {inst}\n")
        report.write(f"new registers: {len(new_registers)}\n")
        for inst in new_registers:
            report.write(f"  new {inst}\n")
        report.write(f"changed: {len(changed)}\n")
        for key in changed:
            report.write(f"  changed {key[0]}/{key[1]}\n")
        report.write(f"cells added: {len(added)}\n")
        counts = defaultdict(int)
        for _, master, _ in added:
            counts[master] += 1
        for master in sorted(counts):
            report.write(f"  added {master} {counts[master]}\n")
        report.write(f"cells removed: {len(removed) + len(diodes)}\n")
        for inst, master in removed + diodes:
            report.write(f"  removed {inst} {master}\n")
    print(f"patch: {len(changed)} compare points changed, {len(new_registers)} new registers, {len(added)} cells added, "
          f"{len(removed) + len(diodes)} removed")


def tcl_word(name):
    if any(c in name for c in "{}\\ "):
        raise SystemExit(f"name {name} cannot be written as a Tcl word")
    return "{" + name + "}"


def write_tcl(path, added, reconnect, removed, flop_roots, prefix):
    with open(path, "w") as out:
        out.write("# generated by scripts/eco_patch.py from the release netlist and the patched synthesis\n")
        new_nets = sorted({net for _, _, connections in added for net in connections.values()
                           if isinstance(net, str) and net.startswith(prefix)}
                          | {t for _, _, t in reconnect if t.startswith(prefix)})
        for net in new_nets:
            out.write(f"patch_net {tcl_word(net)}\n")
        # a new flop's clock and reset are joined to the trees once it is placed
        flops = {inst for inst, _, _ in flop_roots}
        for inst, master, connections in added:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items())
                            if isinstance(net, str) and not (inst in flops and pin in ("CLK", "RESET_B")))
            out.write(f"patch_cell {tcl_word(inst)} {master} {{{pins}}}\n")
        for inst, clock, reset in flop_roots:
            out.write(f"patch_flop {tcl_word(inst)} {tcl_word(clock)} {tcl_word(reset)}\n")
        for key, old_net, target in reconnect:
            out.write(f"patch_connect {tcl_word(key[0])} {tcl_word(key[1])} {tcl_word(target)}\n")
        for inst, master in removed:
            out.write(f"patch_remove {tcl_word(inst)} {master}\n")


if __name__ == "__main__":
    sys.exit(main())
