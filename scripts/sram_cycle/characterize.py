#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PDK = "ihp-sg13g2"
SRAM = PDK_ROOT / PDK / "libs.ref" / "sg13g2_sram"
MODELS = PDK_ROOT / PDK / "libs.tech" / "ngspice" / "models"
BUILD = pathlib.Path(__file__).resolve().parents[2] / "build" / "sram_cycle"

MACROS = {
    "1p256x48": ("RM_IHPSG13_1P_256x48_c2_bm_bist", 8, 48, 1),
    "1p512x64": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 9, 64, 1),
    "2p512x32": ("RM_IHPSG13_2P_512x32_c2_bm_bist", 9, 32, 2),
}
CORNERS = {
    "slow": ("mos_ss", 1.08, 125.0),
    "typ": ("mos_tt", 1.20, 25.0),
}
CORE_PERIOD = 7.692
SLEW = 0.25
LOAD = 5e-15
LEAD = 1.0
SETTLED = 0.1


def fail(message):
    print(f"characterize: {message}", file=sys.stderr)
    sys.exit(1)


# kit netlist to ngspice

GEOMETRY = {"z1": 0.34e-6, "z2": 0.38e-6, "wmin": 0.15e-6}
KIT_MODELS = {"sg13_lv_nmos": "sg13g2_lv_nmos_psp", "sg13_lv_pmos": "sg13g2_lv_pmos_psp"}


def number(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    match = re.fullmatch(r"([-+0-9.eE]+)([fpnum]?)", text)
    if not match:
        fail(f"cannot read the value {text}")
    return float(match.group(1)) * scale.get(match.group(2), 1.0)


def diffusion(width, fingers):
    # same junction geometry as the kit's sg13_lv_nmos and sg13_lv_pmos subcircuits for as = 0
    z1, z2 = GEOMETRY["z1"], GEOMETRY["z2"]
    finger = max(width / fingers, GEOMETRY["wmin"])
    if fingers % 2:
        area = finger * (z1 + (fingers - 1) / 2 * z2)
        perimeter = 2 * (finger * ((fingers - 1) / 2 + 1) + z1 + (fingers - 1) / 2 * z2)
        return area, area, perimeter, perimeter
    source_area = finger * (2 * z1 + max(0, (fingers - 2) / 2) * z2)
    drain_area = finger * z2 / 2 * fingers
    source_perimeter = 2 * (finger * (2 + max(fingers - 2, 0) / 2) + 2 * z1 + max(fingers - 2, 0) / 2 * z2)
    drain_perimeter = (finger + z2) * fingers
    return source_area, drain_area, source_perimeter, drain_perimeter


def model_card(kit_name):
    text = (MODELS / "sg13g2_moslv_parm.lib").read_text().splitlines()
    for index, line in enumerate(text):
        if re.match(rf"\.model\s+{kit_name}\s", line):
            card = [line]
            for follow in text[index + 1:]:
                if not follow.startswith("+"):
                    break
                card.append(follow)
            return "\n".join(card)
    fail(f"model {kit_name} not found in the kit")


def geometry_model(kit_name, label, width, length, fingers):
    values = {"w": width, "l": length, "ng": fingers, "pre_layout": 1}

    def substitute(expression):
        name = re.compile(r"(?<![\w.])([A-Za-z_]\w*)")
        return name.sub(lambda found: repr(values.get(found.group(1), found.group(1))).strip("'"), expression.group(0))

    card = re.sub(r"'[^']*'", substitute, model_card(kit_name))
    return card.replace(kit_name, label, 1)


def convert(macro, direct=True):
    name = MACROS[macro][0]
    source = SRAM / "cdl" / f"{name}.cdl"
    target = BUILD / (f"{name}.spice" if direct else f"{name}_wrapped.spice")
    if target.exists() and target.stat().st_mtime > max(source.stat().st_mtime, pathlib.Path(__file__).stat().st_mtime):
        return target
    lines = []
    for raw in source.read_text().splitlines():
        text = raw.strip()
        if not text or text.startswith("*"):
            continue
        if text.startswith("+"):
            if not lines:
                fail(f"{source}: continuation before any card")
            lines[-1] += " " + text[1:].strip()
        else:
            lines.append(text)
    out, geometries = [], {}
    for card in lines:
        words = card.split()
        key = words[0][0].upper()
        if words[0].startswith("."):
            out.append(card)
        elif key == "X":
            out.append(" ".join(word for word in words if word != "/"))
        elif key == "M" and not direct:
            kept = [word for word in words[6:] if word.split("=")[0].lower() not in ("nrd", "nrs")]
            out.append(" ".join(["XM" + words[0][1:]] + words[1:6] + kept))
        elif key == "M":
            # ngspice copies the model cards of a subcircuit into every instance of it, so each
            # geometry gets its own card at top level and the PSP device is placed directly
            settings = dict(word.lower().split("=", 1) for word in words[6:])
            if words[5] not in KIT_MODELS:
                fail(f"{source}: device model {words[5]} not handled")
            width = number(settings.get("w", "0.35u"))
            length = number(settings.get("l", "0.34u" if words[5].endswith("nmos") else "0.28u"))
            fingers = int(float(settings.get("ng", "1")))
            multiplier = settings.get("m", "1")
            shape = (words[5], width, length, fingers)
            if shape not in geometries:
                label = f"{KIT_MODELS[words[5]]}_{len(geometries)}"
                geometries[shape] = label
            source_area, drain_area, source_perimeter, drain_perimeter = diffusion(width, fingers)
            out.append(f"N{words[0][1:]} {' '.join(words[1:5])} {geometries[shape]} w={width:.6g} l={length:.6g} "
                       f"nf={fingers} mult={multiplier} as={source_area:.6g} ad={drain_area:.6g} "
                       f"ps={source_perimeter:.6g} pd={drain_perimeter:.6g} dta=0 ngcon=2 delvto=0 factuo=1")
        elif key == "R" and len(words) >= 4 and words[3] == "lvsres":
            # lvsres only marks a net split for LVS, so it is simulated as a short
            out.append(f"{words[0]} {words[1]} {words[2]} 1m")
        else:
            fail(f"{source}: card not converted: {card[:80]}")
    cards = [geometry_model(KIT_MODELS[kit], label, width, length, fingers)
             for (kit, width, length, fingers), label in geometries.items()]
    target.write_text("\n".join(cards + out) + "\n")
    return target


def ports(macro):
    name = MACROS[macro][0]
    for card in convert(macro).read_text().splitlines():
        words = card.split()
        if words[0].upper() == ".SUBCKT" and words[1] == name:
            return words[2:]
    fail(f"{name}: top subcircuit not found")


# stimulus

def pattern(width):
    return [index % 2 for index in range(width)]


def sequence(test, macro):
    _, address_bits, width, port_count = MACROS[macro]
    first = 0x5A if address_bits == 8 else 0x15A
    second = first ^ ((1 << address_bits) - 1)
    data = pattern(width)
    inverse = [1 - bit for bit in data]
    write = lambda address, value: ("W", address, value)
    read = lambda address, value: ("R", address, value)
    if test == "feasibility":
        return {"a": [write(first, data), write(second, inverse), read(first, data), read(second, inverse)]}
    if test == "cycle" and port_count == 1:
        return {"a": [write(first, inverse), write(second, inverse), read(first, inverse),
                      write(first, data), read(first, data), read(second, inverse)]}
    if test == "cycle":
        return {"a": [write(first, inverse), write(second, inverse), write(first, data), None, None],
                "b": [None, read(first, inverse), None, read(first, data), read(second, inverse)]}
    if test == "same" and port_count == 2:
        return {"a": [write(first, inverse), write(second, inverse), write(first, data), None],
                "b": [None, read(first, inverse), read(first, data), read(second, inverse)]}
    fail(f"test {test} does not apply to {macro}")


def ramp(times, levels, vdd):
    points = [(0.0, levels[0])]
    for moment, level in zip(times, levels[1:]):
        if level != points[-1][1]:
            points.append((moment - SLEW / 2, points[-1][1]))
            points.append((moment + SLEW / 2, level))
    return " ".join(f"{moment:.4f}n {level * vdd:g}" for moment, level in points)


def port_stimulus(port, operations, period, start, vdd, address_bits, width):
    edges = [start + (index + 1) * period for index in range(len(operations))]
    changes = [edge - period / 2 for edge in edges]
    idle = ("-", 0, [0] * width)
    steps = [operation or idle for operation in operations]
    enable = [0] + [1 if operation else 0 for operation in operations]
    write = [0] + [1 if operation and operation[0] == "W" else 0 for operation in operations]
    address = [[0] + [(step[1] >> bit) & 1 for step in steps] for bit in range(address_bits)]
    data = [[0] + [step[2][bit] if step[0] == "W" else 0 for step in steps] for bit in range(width)]
    upper = port.upper()
    cards = [f"v{port}_clk {port}_clk 0 pulse(0 {vdd:g} {start - SLEW / 2:.4f}n {SLEW}n {SLEW}n "
             f"{period / 2 - SLEW:.4f}n {period:.4f}n)"]
    cards.append(f"v{port}_men {port}_men 0 pwl({ramp(changes, enable, vdd)})")
    cards.append(f"v{port}_wen {port}_wen 0 pwl({ramp(changes, write, vdd)})")
    cards.append(f"v{port}_ren {port}_ren 0 pwl({ramp(changes, [1 - bit for bit in write], vdd)})")
    for bit in range(address_bits):
        cards.append(f"v{port}_addr{bit} {port}_addr{bit} 0 pwl({ramp(changes, address[bit], vdd)})")
    for bit in range(width):
        cards.append(f"v{port}_din{bit} {port}_din{bit} 0 pwl({ramp(changes, data[bit], vdd)})")
        cards.append(f"c{port}_dout{bit} {port}_dout{bit} 0 {LOAD:g}")
    connect = {f"{upper}_CLK": f"{port}_clk", f"{upper}_MEN": f"{port}_men",
               f"{upper}_WEN": f"{port}_wen", f"{upper}_REN": f"{port}_ren", f"{upper}_DLY": "vdd"}
    for bit in range(address_bits):
        connect[f"{upper}_ADDR<{bit}>"] = f"{port}_addr{bit}"
    for bit in range(width):
        connect[f"{upper}_DIN<{bit}>"] = f"{port}_din{bit}"
        connect[f"{upper}_BM<{bit}>"] = "vdd"
        connect[f"{upper}_DOUT<{bit}>"] = f"{port}_dout{bit}"
    return cards, connect, edges


# deck

def deck(macro, corner, test, period, offset=0.0):
    name, address_bits, width, _ = MACROS[macro]
    library, vdd, temperature = CORNERS[corner]
    plan = sequence(test, macro)
    tag = f"{macro}_{corner}_{test}_{period:.3f}" + (f"_b{offset:.3f}" if offset else "")
    cards, connect, reads = [], {}, []
    last_edge = 0.0
    for port, operations in plan.items():
        start = LEAD + (offset if port == "b" else 0.0)
        port_cards, port_connect, edges = port_stimulus(port, operations, period, start, vdd, address_bits, width)
        cards += port_cards
        connect.update(port_connect)
        previous = None
        for index, operation in enumerate(operations):
            if operation and operation[0] == "R":
                toggles = previous is not None and all(a != b for a, b in zip(previous, operation[2]))
                reads.append((port, index, edges[index], edges[index] + period, operation[2], toggles))
                previous = operation[2]
        last_edge = max(last_edge, edges[-1] + period)
    connect.update({"VDD!": "vdd", "VDDARRAY!": "vddarray", "VSS!": "0"})
    nodes = []
    for pin in ports(macro):
        if pin in connect:
            nodes.append(connect[pin])
        elif "_BIST_" in pin:
            nodes.append("0")
        else:
            fail(f"{name}: pin {pin} has no connection")

    lines = [f"* {name} {corner} {test} period {period:.3f} ns",
             f".lib {MODELS / 'cornerMOSlv.lib'} {library}",
             f".include {convert(macro)}",
             f".temp {temperature:g}",
             ".option klu",
             f"vvdd vdd 0 {vdd:g}",
             f"vvddarray vddarray 0 {vdd:g}"]
    lines += cards
    lines.append(f"xmacro {' '.join(nodes)} {name}")
    lines.append(".control")
    lines.append(f"echo sram_cycle deck {tag} macro={name} corner={corner} test={test} "
                 f"period={period:.4f} offset={offset:.4f} vdd={vdd:g}")
    for port, index, edge, sample, expect, toggles in reads:
        bits = "".join(str(bit) for bit in reversed(expect))
        lines.append(f"echo sram_cycle read port={port} edge={index} at={edge:.4f} sample={sample:.4f} "
                     f"toggles={int(toggles)} expect={bits}")
    saved = sorted({f"{port}_dout{bit}" for port, *_ in reads for bit in range(width)} | {f"{port}_clk" for port in plan})
    lines.append("save " + " ".join(saved))
    lines.append(f"tran 50p {last_edge + 0.05:.4f}n")
    for port, index, edge, sample, expect, toggles in reads:
        for bit in range(width):
            node = f"v({port}_dout{bit})"
            lines.append(f"meas tran q{port}{index}_{bit} find {node} at={sample:.4f}n")
            if toggles:
                lines.append(f"meas tran d{port}{index}_{bit} trig at={edge:.4f}n "
                             f"targ {node} val={vdd / 2:g} td={edge:.4f}n cross=1")
    lines.append("echo sram_cycle complete")
    lines.append("quit")
    lines.append(".endc")
    lines.append(".end")
    path = BUILD / f"{tag}.cir"
    path.write_text("\n".join(lines) + "\n")
    return path


def run(path, threads):
    log = path.with_suffix(".log")
    environment = dict(os.environ, PDK_ROOT=str(PDK_ROOT), PDK=PDK, OMP_NUM_THREADS=str(threads))
    began = time.time()
    with open(log, "w") as out:
        subprocess.run(["ngspice", "-b", path.name], cwd=BUILD, stdout=out, stderr=subprocess.STDOUT, env=environment)
    wall = time.time() - began
    with open(log, "a") as out:
        out.write(f"sram_cycle wall {wall:.1f} s\n")
    return log


# result reader

def read(log):
    text = pathlib.Path(log).read_text(errors="replace")
    header = re.search(r"^sram_cycle deck (\S+) .*period=(\S+) .*vdd=(\S+)", text, re.M)
    if not header:
        return None, [f"{log}: no deck line"]
    tag, period, vdd = header.group(1), float(header.group(2)), float(header.group(3))
    problems = []
    if not re.search(r"^sram_cycle complete", text, re.M):
        problems.append(f"{tag}: run did not finish")
    for line in re.findall(r"^.*(?:simulation\(s\) aborted|Timestep too small|Error: ).*$", text, re.M):
        problems.append(f"{tag}: {line.strip()[:100]}")
    values = {}
    for match in re.finditer(r"^\s*([qd][ab]\d+_\d+)\s*=\s*([-+0-9.eE]+)", text, re.M):
        values[match.group(1)] = float(match.group(2))
    reads = re.findall(r"^sram_cycle read port=(\w) edge=(\d+) at=(\S+) sample=\S+ toggles=(\d) expect=([01]+)",
                       text, re.M)
    if not reads:
        problems.append(f"{tag}: no reads listed")
    summary = {"tag": tag, "period": period, "rise": None, "fall": None, "reads": len(reads)}
    for port, edge, at, toggles, expect in reads:
        width = len(expect)
        got = []
        for bit in range(width):
            want = int(expect[width - 1 - bit])
            level = values.get(f"q{port}{edge}_{bit}")
            if level is None:
                problems.append(f"{tag}: port {port} edge {edge} bit {bit}: sample missing")
                got.append("?")
                continue
            if level > (1 - SETTLED) * vdd:
                got.append("1")
            elif level < SETTLED * vdd:
                got.append("0")
            else:
                got.append("x")
            if got[-1] != str(want):
                problems.append(f"{tag}: port {port} edge {edge} bit {bit}: read {level:.3f} V, expected {want}")
            if toggles == "1":
                delay = values.get(f"d{port}{edge}_{bit}")
                if delay is None:
                    problems.append(f"{tag}: port {port} edge {edge} bit {bit}: clock to data missing")
                    continue
                key = "rise" if want else "fall"
                delay *= 1e9
                if summary[key] is None or delay > summary[key][0]:
                    summary[key] = (delay, f"{port}{edge}_{bit}")
        summary[f"{port}{edge}"] = "".join(reversed(got))
    return summary, problems


def describe(summary, problems):
    if summary is None:
        return "unreadable"
    worst = []
    for key in ("rise", "fall"):
        if summary[key]:
            worst.append(f"{key} {summary[key][0]:.3f} ns ({summary[key][1]})")
    verdict = "pass" if not problems else f"FAIL ({len(problems)})"
    return f"{summary['tag']}: {verdict}, clock to data " + (", ".join(worst) or "not measured")


def command_read(arguments):
    failed = False
    for log in arguments.logs:
        summary, problems = read(log)
        print(describe(summary, problems))
        for problem in problems[:20]:
            print("  " + problem)
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


# runs

def batch(jobs, threads):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = {pool.submit(run, path, threads): path for path in jobs}
        for future in concurrent.futures.as_completed(futures):
            log = future.result()
            summary, problems = read(log)
            wall = re.search(r"^sram_cycle wall (\S+)", log.read_text(), re.M).group(1)
            print(f"{describe(summary, problems)}, wall {wall} s", flush=True)
            for problem in problems[:5]:
                print("  " + problem, flush=True)
            results[futures[future]] = (summary, problems)
    return results


def command_run(arguments):
    paths = [deck(arguments.macro, arguments.corner, arguments.test, period, arguments.offset)
             for period in arguments.period]
    if arguments.deck_only:
        print("\n".join(str(path) for path in paths))
        return
    results = batch(paths, arguments.threads)
    sys.exit(1 if any(problems for _, problems in results.values()) else 0)


def command_period(arguments):
    # two runs per round split the open interval in three
    low, high = arguments.low, arguments.high
    while high - low > arguments.resolution:
        step = (high - low) / 3
        points = [round(low + step, 3), round(low + 2 * step, 3)]
        paths = [deck(arguments.macro, arguments.corner, arguments.test, point) for point in points]
        results = batch(paths, arguments.threads)
        passes = [not results[path][1] for path in paths]
        if passes[0]:
            high = points[0]
        elif passes[1]:
            low, high = points[0], points[1]
        else:
            low = points[1]
        print(f"interval {low:.3f} to {high:.3f} ns", flush=True)
    print(f"{arguments.macro} {arguments.corner} {arguments.test}: fails at {low:.3f} ns, passes at {high:.3f} ns")


def command_separation(arguments):
    low, high = arguments.low, arguments.high
    while high - low > arguments.resolution:
        step = (high - low) / 3
        points = [round(low + step, 3), round(low + 2 * step, 3)]
        paths = [deck("2p512x32", arguments.corner, "same", CORE_PERIOD, point) for point in points]
        results = batch(paths, arguments.threads)
        passes = [not results[path][1] for path in paths]
        if passes[0]:
            high = points[0]
        elif passes[1]:
            low, high = points[0], points[1]
        else:
            low = points[1]
        print(f"interval {low:.3f} to {high:.3f} ns", flush=True)
    print(f"2p512x32 {arguments.corner}: port b edge {low:.3f} ns after the write fails, {high:.3f} ns passes")


def command_models(arguments):
    library, vdd, temperature = CORNERS[arguments.corner]
    delays = {}
    for direct in (True, False):
        style = "direct" if direct else "wrapped"
        lines = [f"* model placement check {style} {arguments.corner}",
                 f".lib {MODELS / 'cornerMOSlv.lib'} {library}",
                 f".include {convert('1p256x48', direct)}",
                 f".temp {temperature:g}",
                 f"vvdd vdd 0 {vdd:g}",
                 f"vin in 0 pulse(0 {vdd:g} 1n {SLEW}n {SLEW}n 4n 10n)",
                 "xstage0 in n0 vdd 0 RSC_IHPSG13_INVX2",
                 "xstage1 n0 vdd n1 vdd 0 RSC_IHPSG13_NAND2X2",
                 "xstage2 n1 n2 vdd 0 RSC_IHPSG13_INVX2",
                 f"vdata data 0 pulse(0 {vdd:g} 3n {SLEW}n {SLEW}n 10n 20n)",
                 "xflop in data q vdd 0 RSC_IHPSG13_DFNQX2",
                 f"cload q 0 {LOAD:g}",
                 ".control",
                 "tran 5p 22n",
                 f"meas tran chain_rise trig v(in) val={vdd / 2:g} rise=1 targ v(n2) val={vdd / 2:g} fall=1",
                 f"meas tran chain_fall trig v(in) val={vdd / 2:g} fall=1 targ v(n2) val={vdd / 2:g} rise=1",
                 f"meas tran flop trig v(in) val={vdd / 2:g} fall=2 targ v(q) val={vdd / 2:g} fall=1",
                 "quit", ".endc", ".end"]
        path = BUILD / f"models_{style}_{arguments.corner}.cir"
        path.write_text("\n".join(lines) + "\n")
        log = run(path, 1)
        found = dict(re.findall(r"^(chain_rise|chain_fall|flop)\s*=\s*([-+0-9.eE]+)", log.read_text(), re.M))
        if len(found) != 3:
            fail(f"{log}: measurements missing")
        delays[style] = {key: float(value) * 1e9 for key, value in found.items()}
    worst = 0.0
    for key in ("chain_rise", "chain_fall", "flop"):
        direct, wrapped = delays["direct"][key], delays["wrapped"][key]
        worst = max(worst, abs(direct - wrapped) / wrapped)
        print(f"{key}: direct {direct:.4f} ns, kit subcircuit {wrapped:.4f} ns")
    if worst > 0.005:
        fail(f"placements differ by {worst:.2%}")


def main():
    parser = argparse.ArgumentParser(description="SRAM macro cycle time on the kit's transistor netlists")
    commands = parser.add_subparsers(dest="command", required=True)

    single = commands.add_parser("run", help="write decks and run them, up to two at a time")
    single.add_argument("macro", choices=MACROS)
    single.add_argument("--corner", choices=CORNERS, default="slow")
    single.add_argument("--test", choices=["feasibility", "cycle", "same"], default="cycle")
    single.add_argument("--period", type=float, nargs="+", default=[CORE_PERIOD])
    single.add_argument("--offset", type=float, default=0.0, help="port b clock delay, ns")
    single.add_argument("--threads", type=int, default=2)
    single.add_argument("--deck-only", action="store_true")
    single.set_defaults(handler=command_run)

    period = commands.add_parser("period", help="shortest passing period by interval splitting")
    period.add_argument("macro", choices=MACROS)
    period.add_argument("--corner", choices=CORNERS, default="slow")
    period.add_argument("--test", default="cycle")
    period.add_argument("--low", type=float, required=True)
    period.add_argument("--high", type=float, default=CORE_PERIOD)
    period.add_argument("--resolution", type=float, default=0.1)
    period.add_argument("--threads", type=int, default=2)
    period.set_defaults(handler=command_period)

    separation = commands.add_parser("separation", help="shortest write to read delay across the two ports")
    separation.add_argument("--corner", choices=CORNERS, default="slow")
    separation.add_argument("--low", type=float, default=0.0)
    separation.add_argument("--high", type=float, default=CORE_PERIOD)
    separation.add_argument("--resolution", type=float, default=0.1)
    separation.add_argument("--threads", type=int, default=2)
    separation.set_defaults(handler=command_separation)

    models = commands.add_parser("models", help="compare direct device placement with the kit subcircuits")
    models.add_argument("--corner", choices=CORNERS, default="slow")
    models.set_defaults(handler=command_models)

    reader = commands.add_parser("read", help="check saved run logs")
    reader.add_argument("logs", nargs="+")
    reader.set_defaults(handler=command_read)

    arguments = parser.parse_args()
    if arguments.command != "read":
        BUILD.mkdir(parents=True, exist_ok=True)
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
