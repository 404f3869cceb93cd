#!/usr/bin/env python3
"""MTBF of the synchronizers of afyon_rbc, from the flop's characterization and the timing plan.

    MTBF = exp(t_settle / tau) / (T0 * f_clock * f_data)

for each synchronizer, with t_settle the sum of the settling slacks of its stage-to-stage paths
(first stage to second, and second to third where the netlist has a third stage), each the setup
slack at the slow corner after uncertainty and derate from the plan log's per-stage lines, or the
worst settling slack of its clock domain where the log has none (logs of two-stage designs),
tau and T0 from scripts/mtbf/characterize.py at the same corner (the worse of the two data edges
for data synchronizers, the reset release for reset synchronizers), f_clock the receiving clock
from the design file and f_data the rate of transitions at the first stage's input (below).
Failure rates add: a domain's MTBF and the block's are the inverse of the sums.

The goal, the specification's MTBF target: 15 years of continuous operation with a margin of 1e6,
that is 1.5e7 years for every figure.

Exit status: 0 when every figure meets the goal, 1 when one does not, 2 when an input is missing
or cannot be read (a check that cannot run fails).

usage: scripts/mtbf/mtbf.py --plan PLAN_LOG --char CHAR_JSON [--char CHAR_JSON] [--corner slow] [--plan-corner CORNER]
           [--design design_130.json] [--netlist build/rel15/flow/7_eco.v] [--data-arcs d_rise,d_fall]
           [--life-years 15] [--margin 1e6] [--reset-rate 1e6]
"""
import argparse
import json
import math
import pathlib
import re
import sys

YEAR = 365.25 * 24 * 3600.0
DOMAINS = ("clk_core", "clk_in", "clk_reg", "clk_nand")

# Every second stage of the block (rtl/release-1.4 and the netlist's names), its receiving domain,
# the sending side and the bound on the rate of transitions at its first stage's input:
#   gray     bit i of an n-bit Gray pointer: exactly one bit changes per increment, at most one
#            increment per sending cycle, and bit i changes on one increment in 2^(i+1) (the top bit
#            on one in 2^(n-1)): f_send / 2^(i+1), f_send / 2^(n-1) for the top bit, so that the n
#            bits together see at most f_send transitions
#   hs1      a toggle of a handshake (retransmission: core toggles, link sees it through the stages of
#            its clk_in synchronizer and answers, core sees the answer through the stages of its
#            clk_core synchronizer and toggles again one cycle later): at most one per
#            S_in T_in + S_core T_core, with S the stage counts of those two synchronizers
#   hs2      a level set once and cleared once per such handshake (in_retx_valid): two per round trip
#   reg1     a toggle of the register handshake: one per access, and an access takes at least
#            4 clk_reg periods (toggle, answer through two clk_reg flops, done, idle): one per 4 T_reg
#   reg2     the interrupt level: it falls only after a register write (IRQ_STATUS or IRQ_ENABLE) or
#            a core reset, so it changes at most twice per access: two per 4 T_reg
#   reset    a reset synchronizer (its first stage goes metastable when RESET_B is released against
#            the clock, D tied high): at most --reset-rate releases per second (an assumption: the
#            specification bounds no reset rate)
#   reset_level  a level that changes only with a reset (core_running, link_reset_n), through D:
#            two transitions per reset event
STAGES = [
    # (instance of the second stage, receiving domain, sending, rate rule, arc)
    *[(f"u_ingress.u_fifo.u_wr_gray_sync.stage2[{i}]", "clk_core", "clk_in", f"gray{i}", "d") for i in range(5)],
    ("u_ingress.u_retx_ack_sync.stage2", "clk_core", "clk_in", "hs1", "d"),
    ("u_ingress.u_retx_valid_sync.stage2", "clk_core", "clk_in", "hs2", "d"),
    ("u_ingress.u_link_reset_sync.stage2", "clk_core", "rst_in_n", "reset_level", "d"),
    ("u_regs.u_request_sync.stage2", "clk_core", "clk_reg", "reg1", "d"),
    ("u_rst_core_core_sync.stage2", "clk_core", "rst_core_n", "reset", "rst"),
    ("u_rst_in_core_sync.stage2", "clk_core", "rst_in_n", "reset", "rst"),
    ("u_rst_reg_core_sync.stage2", "clk_core", "rst_reg_n", "reset", "rst"),
    *[(f"u_ingress.u_fifo.u_rd_gray_sync.stage2[{i}]", "clk_in", "clk_core", f"gray{i}", "d") for i in range(5)],
    ("u_ingress.u_retx_toggle_sync.stage2", "clk_in", "clk_core", "hs1", "d"),
    ("u_ingress.u_core_running_sync.stage2", "clk_in", "clk_core", "reset_level", "d"),
    ("u_rst_core_in_sync.stage2", "clk_in", "rst_core_n", "reset", "rst"),
    ("u_rst_in_in_sync.stage2", "clk_in", "rst_in_n", "reset", "rst"),
    ("u_regs.u_ack_sync.stage2", "clk_reg", "clk_core", "reg1", "d"),
    ("u_regs.u_irq_sync.stage2", "clk_reg", "clk_core", "reg2", "d"),
    ("u_regs.u_core_running_sync.stage2", "clk_reg", "clk_core", "reset_level", "d"),
    ("u_rst_core_reg_sync.stage2", "clk_reg", "rst_core_n", "reset", "rst"),
    ("u_rst_reg_reg_sync.stage2", "clk_reg", "rst_reg_n", "reset", "rst"),
    ("u_rst_core_nand_sync.stage2", "clk_nand", "rst_core_n", "reset", "rst"),
]

GRAY_BITS = 5
FIGURE = re.compile(r"^FIGURE synchronizer settling slack (\S+) (\S+) (\S+): (-?\d+(?:\.\d+)?) ns\s*$")
STAGE_FIGURE = re.compile(r"^FIGURE synchronizer stage slack (\S+) (\S+) (\S+) (\S+): (-?\d+(?:\.\d+)?) ns\s*$")
DESIGN = re.compile(r"^design (\S+), corner (\S+), mode (\S+),")


class InputError(Exception):
    pass


def read_plan(path, corner):
    p = pathlib.Path(path)
    if not p.is_file():
        raise InputError(f"plan log {path} missing")
    slack = {}
    stage_slack = {}
    design = None
    for n, line in enumerate(p.read_text(errors="replace").splitlines(), 1):
        m = DESIGN.match(line)
        if m:
            design = m.groups()
        if line.startswith("FIGURE synchronizer stage slack"):
            m = STAGE_FIGURE.match(line)
            if not m:
                raise InputError(f"{path}:{n}: cannot parse '{line.strip()}'")
            mode, c, clock, stage, value = m.groups()
            if mode != "func" or c != corner:
                raise InputError(f"{path}:{n}: stage slack of mode {mode} at corner {c}, not func at {corner}")
            stage = instance_name(stage)
            if stage in stage_slack:
                raise InputError(f"{path}:{n}: second slack for {stage}")
            stage_slack[stage] = (clock, float(value))
        if line.startswith("FIGURE synchronizer settling slack"):
            m = FIGURE.match(line)
            if not m:
                raise InputError(f"{path}:{n}: cannot parse '{line.strip()}'")
            mode, c, clock, value = m.groups()
            if mode != "func" or c != corner:
                raise InputError(f"{path}:{n}: settling slack of mode {mode} at corner {c}, "
                                 f"not func at {corner}")
            if clock in slack:
                raise InputError(f"{path}:{n}: second settling slack for {clock}")
            slack[clock] = float(value)
    if design is None:
        raise InputError(f"{path}: no 'design ..., corner ..., mode ...' line")
    if design[1] != corner or design[2] != "func":
        raise InputError(f"{path}: timed at corner {design[1]} in mode {design[2]}, not {corner} in func")
    missing = [d for d in DOMAINS if d not in slack]
    if missing:
        raise InputError(f"{path}: no settling slack for {', '.join(missing)}")
    return slack, stage_slack, design[0]


def instance_name(name):
    """A flop's name as the table writes it: no escapes, no register suffix of synthesis."""
    return re.sub(r"\$_DFF\w*$", "", name.replace("\\", ""))


def read_char(paths, corner, data_arcs):
    """The results at one corner from one or more characterizations; an arc given twice is refused."""
    results = {}
    for path in paths:
        p = pathlib.Path(path)
        if not p.is_file():
            raise InputError(f"characterization {path} missing")
        try:
            doc = json.loads(p.read_text())
            for r in doc["results"]:
                if r["corner"] != corner:
                    continue
                for key in ("tau_ps", "T0_ps"):
                    if not (isinstance(r[key], (int, float)) and r[key] > 0 and math.isfinite(r[key])):
                        raise InputError(f"{path}: {corner} {r['arc']} {key} is {r[key]!r}")
                if r["arc"] in results:
                    raise InputError(f"{path}: a second {corner} {r['arc']} result")
                results[r["arc"]] = r
        except (ValueError, KeyError, TypeError) as e:
            raise InputError(f"{path}: cannot read the characterization ({e})")
    for arc in data_arcs:
        if arc not in results:
            raise InputError(f"{', '.join(paths)}: no {arc} result at corner {corner}")
    return results


def read_clocks(path):
    p = pathlib.Path(path)
    if not p.is_file():
        raise InputError(f"design file {path} missing")
    try:
        clocks = {c["port"]: float(c["period_ns"]) for c in json.loads(p.read_text())["clocks"]
                  if c.get("period_ns") is not None}
    except (ValueError, KeyError, TypeError) as e:
        raise InputError(f"{path}: cannot read the clocks ({e})")
    missing = [d for d in DOMAINS if d not in clocks]
    if missing:
        raise InputError(f"{path}: no period for {', '.join(missing)}")
    return clocks


def check_netlist(path):
    """The second stages in the netlist must be those of the table, and the table's domains must
    group them as their clock nets do (each leaf net is named after the root of its tree). Returns
    each second stage's cell and its synchronizer's stage count (3 where a third stage follows)."""
    p = pathlib.Path(path)
    if not p.is_file():
        raise InputError(f"netlist {path} missing")
    found = {}
    text = p.read_text(errors="replace")
    thirds = {re.sub(r"\$_DFF\w*$", "", m.group(1)) for m in
              re.finditer(r"^\s*sg13g2_\w+\s+\\(\S*sync\S*stage3\S*)\s*\(", text, re.M)}
    inst_re = re.compile(r"^\s*(sg13g2_\w+)\s+\\(\S*sync\S*stage2\S*)\s*\((.*?)\);", re.S | re.M)
    for m in inst_re.finditer(text):
        cell, name, body = m.groups()
        name = re.sub(r"\$_DFF\w*$", "", name)
        clk = re.search(r"\.CLK\s*\(\s*([^)\s]*)\s*\)", body)
        if not clk:
            raise InputError(f"{path}: no clock pin on {name}")
        net = clk.group(1)
        root = net.split("__")[-1] if net.startswith("clknet_") else net
        found[name] = (cell, root)
    table = {s[0]: s[1] for s in STAGES}
    orphans = sorted(thirds - {name.replace(".stage2", ".stage3") for name in found})
    if orphans:
        raise InputError(f"{path}: third stages without a second stage in the table: {orphans}")
    extra = sorted(set(found) - set(table))
    lacking = sorted(set(table) - set(found))
    if extra or lacking:
        raise InputError(f"{path}: second stages differ from the table (not in the table: {extra}; "
                         f"not in the netlist: {lacking})")
    roots = {}
    for name, (cell, root) in found.items():
        roots.setdefault(table[name], set()).add(root)
    owners = {}
    for domain, rs in roots.items():
        for r in rs:
            owners.setdefault(r, set()).add(domain)
    if any(len(rs) != 1 for rs in roots.values()) or any(len(d) != 1 for d in owners.values()):
        raise InputError(f"{path}: the table's domains do not match the clock trees of the second stages "
                         f"({ {d: sorted(r) for d, r in roots.items()} })")
    return {name: (cell, 3 if name.replace(".stage2", ".stage3") in thirds else 2)
            for name, (cell, root) in found.items()}


def rate(rule, periods, reset_rate, round_trip_ns):
    t_reg = periods["clk_reg"]
    if rule == "hs1":
        return 1 / (round_trip_ns * 1e-9)
    if rule == "hs2":
        return 2 / (round_trip_ns * 1e-9)
    if rule == "reg1":
        return 1 / (4 * t_reg * 1e-9)
    if rule == "reg2":
        return 2 / (4 * t_reg * 1e-9)
    if rule == "reset":
        return reset_rate
    if rule == "reset_level":
        return 2 * reset_rate
    raise ValueError(rule)


def years(seconds):
    return seconds / YEAR


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--plan", required=True, help="timing plan log with the settling slack lines")
    ap.add_argument("--char", required=True, action="append",
                    help="char.json written by scripts/mtbf/characterize.py (more than one: their results together)")
    ap.add_argument("--corner", default="slow", help="corner of the characterization and of the plan log")
    ap.add_argument("--plan-corner", default=None, help="corner of the plan log, when it differs (default: --corner)")
    ap.add_argument("--design", default="design_130.json", help="design file with the clock periods")
    ap.add_argument("--netlist", default="build/rel15/flow/7_eco.v",
                    help="netlist whose second stages must match the table ('none' to skip)")
    ap.add_argument("--data-arcs", default="d_rise,d_fall",
                    help="arcs of the characterization for data synchronizers; the worse is kept")
    ap.add_argument("--life-years", type=float, default=15.0)
    ap.add_argument("--margin", type=float, default=1e6)
    ap.add_argument("--reset-rate", type=float, default=1e6,
                    help="bound on reset events per second at any reset pin (assumption)")
    args = ap.parse_args()

    goal_years = args.life_years * args.margin
    data_arcs = [a for a in args.data_arcs.split(",") if a]
    try:
        slack, stage_slack, design = read_plan(args.plan, args.plan_corner or args.corner)
        char = read_char(args.char, args.corner, data_arcs)
        periods = read_clocks(args.design)
        cells = check_netlist(args.netlist) if args.netlist != "none" else None
    except InputError as e:
        print(f"mtbf: FAIL input: {e}", file=sys.stderr)
        return 2

    if cells is not None:
        kinds = sorted(set(cell for cell, count in cells.values()))
        three = sum(1 for cell, count in cells.values() if count == 3)
        print(f"netlist {args.netlist}: {len(cells)} second stages ({', '.join(kinds)}), as in the table; "
              f"{three} of them ahead of a third stage")
    stage_count = {name: (cells[name][1] if cells is not None else 2) for name, *rest in STAGES}
    if stage_slack:
        hops = [name for name, *rest in STAGES]
        hops += [name.replace(".stage2", ".stage3") for name in hops if stage_count[name] == 3]
        lacking = [h for h in hops if h not in stage_slack]
        if lacking:
            print(f"mtbf: FAIL input: {args.plan}: no stage slack for {', '.join(lacking)}", file=sys.stderr)
            return 2
        print(f"plan log: per-stage settling slacks of {len(hops)} stage-to-stage paths")
    else:
        print("plan log: no per-stage slacks; every stage takes its domain's worst settling slack")
    round_trip = (stage_count["u_ingress.u_retx_toggle_sync.stage2"] * periods["clk_in"] +
                  stage_count["u_ingress.u_retx_ack_sync.stage2"] * periods["clk_core"])
    for d in DOMAINS:
        print(f"{d}: {1e3 / periods[d]:.3f} MHz ({periods[d]} ns), worst settling slack {slack[d]:.3f} ns")
    print(f"plan log {args.plan}: design {design}")
    arcs_d = [char[a] for a in data_arcs]
    rst = char.get("rst_release")
    if rst is None:
        print(f"note: no rst_release result at {args.corner}: reset synchronizers take the data arcs' values")
    for r in arcs_d + ([rst] if rst else []):
        print(f"flop at {args.corner}, {r['arc']}: tau {r['tau_ps']:.2f} ps, T0 {r['T0_ps']:.3g} ps")
    print(f"target (the specification's): {args.life_years:g} years x {args.margin:.0e} = "
          f"{goal_years:.3g} years for each figure; reset events bounded at {args.reset_rate:.3g} per s")
    print()

    rows = []
    for name, domain, sender, rule, arc in STAGES:
        f_clock = 1 / (periods[domain] * 1e-9)
        if rule.startswith("gray"):
            bit = int(rule[4:])
            f_data = 1 / (2 ** min(bit + 1, GRAY_BITS - 1) * periods[sender] * 1e-9)
        else:
            f_data = rate(rule, periods, args.reset_rate, round_trip)
        hops = [name] + ([name.replace(".stage2", ".stage3")] if stage_count[name] == 3 else [])
        if stage_slack:
            for h in hops:
                if stage_slack[h][0] != domain:
                    print(f"mtbf: FAIL input: {h} is timed on {stage_slack[h][0]}, not {domain}", file=sys.stderr)
                    return 2
            settle_ns = sum(stage_slack[h][1] for h in hops)
        else:
            settle_ns = slack[domain] * len(hops)
        t = settle_ns * 1e3  # ps
        cands = [rst] if (arc == "rst" and rst) else arcs_d
        # failure rate per arc; the worse arc is kept
        lam = max(r["T0_ps"] * 1e-12 * f_clock * f_data * math.exp(-t / r["tau_ps"]) for r in cands)
        rows.append({"stage": name, "domain": domain, "sender": sender, "rule": rule,
                     "f_data": f_data, "rate": lam, "stages": len(hops) + 1, "settle": settle_ns})

    failed = []
    print(f"{'second stage':42} {'domain':8} {'from':10} {'rule':11} {'stages':>6} {'settle ns':>9} "
          f"{'f_data /s':>10} {'MTBF years':>11}")
    for r in rows:
        mtbf_y = years(1 / r["rate"]) if r["rate"] > 0 else math.inf
        print(f"{r['stage']:42} {r['domain']:8} {r['sender']:10} {r['rule']:11} {r['stages']:6d} {r['settle']:9.3f} "
              f"{r['f_data']:10.3g} {mtbf_y:11.3g}")
    print()
    print(f"{'domain':8} {'stages':>6} {'slack ns':>8} {'worst stage':42} {'MTBF years':>11} {'all stages':>11}")
    total = 0.0
    for d in DOMAINS:
        dr = [r for r in rows if r["domain"] == d]
        worst = max(dr, key=lambda r: r["rate"])
        lam = sum(r["rate"] for r in dr)
        total += lam
        w_y, a_y = years(1 / worst["rate"]), years(1 / lam)
        print(f"{d:8} {len(dr):6d} {slack[d]:8.3f} {worst['stage']:42} {w_y:11.3g} {a_y:11.3g}")
        for label, value in ((f"{d} worst stage", w_y), (f"{d} all stages", a_y)):
            if value < goal_years:
                failed.append((label, value))
    all_y = years(1 / total)
    print(f"{'all':8} {len(rows):6d} {'':8} {'':42} {'':11} {all_y:11.3g}")
    if all_y < goal_years:
        failed.append(("all stages", all_y))
    print()
    if failed:
        for label, value in failed:
            print(f"FAIL mtbf: {label} {value:.3g} years under the goal of {goal_years:.3g} years")
        return 1
    print(f"PASS mtbf: every figure over {goal_years:.3g} years; all {len(rows)} stages together "
          f"{all_y:.3g} years ({all_y / goal_years:.3g} times the goal)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
