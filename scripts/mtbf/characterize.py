#!/usr/bin/env python3
"""Metastability resolution of the kit's scan flop sg13g2_sdfrbpq_1, characterized with ngspice.

For each corner and arc the script sweeps the data edge against the clock edge across the
capture window, finds the balance point dt0 by bisection to a few attoseconds, and places runs
at log-spaced offsets from it on both sides (1 fs to 100 ps on the capturing side). It fits the
log law

    tcq = t0 - tau * ln(|dt - dt0| / 1 s)

from 1 fs to 1 ps from dt0, where it holds at both corners (a fit with a point off the line by
more than 10% of tau fails), and gives the window T0 = 2 * exp((t0 - tcq_nom) / tau), so that
the offset window whose clock-to-Q exceeds tcq_nom + t is T0 * exp(-t / tau) (both sides of the
balance point; the law is symmetric, which the master latch shows, see below).

Two resolution times are measured in each run:
  * clock-to-Q (50% of the supply at CLK to the last 50% crossing of Q), on the capturing side;
  * the master latch's own resolution, the last time its differential voltage
    v(net4) - v(net6) crosses +-VDD/2, on both sides of the balance point.
While the latch hovers, its common-mode level drifts towards Q's switching threshold, so that
Q's local slope is a few percent under the latch's regeneration constant in the simulated range
and rises towards it as the hover lengthens. The script therefore takes tau as the larger of the
two slopes (the latch's, pooled over both sides, and Q's), and t0 from Q's delays at the three
deepest points (1 to 5 fs from dt0) with that slope; the figure used for the MTBF is then no
better than either law extrapolated from the deepest points.

Arcs: d_rise and d_fall (the data pin, scan enable low, reset inactive), and rst_release (the
reset pin released against the clock with D high, the arc by which a reset synchronizer's first
stage goes metastable) at the slow corner and at slow_cold. The extra corner slow_cold (slow MOS, 1.08 V,
-40 C), which no Liberty of the kit covers, is run only when asked for with --corners.

The netlists are included from the kit, not copied. Decks and logs are written under OUT/decks,
every run's measurements to OUT/char_runs.csv and the fits to OUT/char.json.

usage: scripts/mtbf/characterize.py --out build/mtbf [--jobs 4] [--corners slow,typ]
           [--arcs d_rise,d_fall,rst_release] [--numerics-check] [--fresh] [--settings default|tight]

--numerics-check repeats the d_rise case of the first corner around its balance point with a
five times shorter step and ten times tighter relative and voltage tolerances, and compares the
slopes over 1 fs to 1 ps.
"""
import argparse
import concurrent.futures
import csv
import json
import math
import os
import pathlib
import shutil
import subprocess
import sys
import threading
import time

CELL = "sg13g2_sdfrbpq_1"
PDK = "ihp-sg13g2"
CORNERS = {
    # the kit's slow Liberty corner (slow_1p08V_125C) and its typical one (typ_1p20V_25C)
    "slow": {"lib": "mos_ss", "vdd": 1.08, "temp": 125.0},
    "typ": {"lib": "mos_tt", "vdd": 1.20, "temp": 25.0},
    # not a corner of the kit's Liberty: the slow MOS corner cold, a check for temperature inversion
    "slow_cold": {"lib": "mos_ss", "vdd": 1.08, "temp": -40.0, "after": 9.0},
    # the trend between them
    "slow_room": {"lib": "mos_ss", "vdd": 1.08, "temp": 25.0},
    "typ_cold": {"lib": "mos_tt", "vdd": 1.20, "temp": -40.0},
}
ARCS = {
    # arc: (pin driven against the clock, its edge, value of D, Q's value before the test edge)
    "d_rise": ("D", "rise", None, 0),
    "d_fall": ("D", "fall", None, 1),
    "rst_release": ("RESET_B", "rise", 1, 0),
}
# the reset arc is run at the slow corner only: a reset synchronizer's rate is bounded by reset events
ARC_CORNERS = {"d_rise": ("slow", "typ", "slow_cold", "slow_room", "typ_cold"), "d_fall": ("slow", "typ", "slow_cold"),
               "rst_release": ("slow", "slow_cold")}

# timing of the bench (ns): the clock loads the old value at T_LOAD, falls at T_FALL, and rises for the
# test at T_EDGE + offset; the data (or reset) edge starts at T_EDGE; the run ends T_AFTER after the test
T_LOAD = 0.5
T_FALL = 1.5
T_EDGE = 2.5
T_AFTER = 5.0
RAMP = 0.08          # ns, 0-100% ramp of the ideal sources ahead of the driving cells
C_CLOCK = 10e-15     # extra load on the clock driver's output (a leaf with a few flops and wire)
C_DATA = 3e-15       # wire on the data (or reset) pin
C_Q = 2e-15          # wire on Q, beside the next stage's D pin
SETTINGS = {
    # transient step (which also caps the step size; LTE control refines it) and tolerances
    "default": ("5p", ".options reltol=1e-6 abstol=1e-15 vntol=1e-9"),
    # a five times shorter step, ten times tighter relative and voltage tolerances (abstol 1e-16 stops
    # the cold run at its first point), for the numerical check of one case
    "tight": ("1p", ".options reltol=1e-7 abstol=1e-15 vntol=1e-10"),
}

RUN_SETTINGS = "default"   # the settings of every run but the numerics check's, chosen by --settings

COARSE = [-100.0, 0.0, 100.0, 200.0, 250.0, 300.0, 350.0, 400.0, 500.0, 1000.0]   # offsets in ps
NOMINAL_OFFSET = 1000.0      # ps: setup (or recovery) far beyond the window, gives tcq_nom
BISECT_TO = 0.005e-3         # ps: bracket width at which bisection stops (5 as)
CAPTURE_DELTAS = [10 ** (e / 3.0) for e in range(-9, 7)]   # ps beyond the balance point: 1 fs .. 100 ps
FAIL_DELTAS = [1e-3, 3e-3, 1e-2, 1e-1, 3e-1, 1.0, 10.0]     # ps before it
FIT_DELTAS = (1e-3, 1.0)     # ps: the fit range, 200 brackets to 1 ps from dt0
FIT_MIN_DELTA = FIT_DELTAS[0]
ANCHOR_POINTS = 3            # the deepest capture points, which set t0 with the chosen tau
MAX_RESIDUAL = 0.1           # of tau: a fit with a worse point fails


def deck_text(corner, arc, offset_ps, settings="default"):
    c = CORNERS[corner]
    tstep, options = SETTINGS[settings]
    vdd = c["vdd"]
    pin, edge, d_value, old = ARCS[arc]
    t_test = T_EDGE + offset_ps * 1e-3
    # the cold corner hovers for longer than T_AFTER at the bisection's deepest points
    t_stop = T_EDGE + c.get("after", T_AFTER)
    ck = (f"0 0 {T_LOAD}n 0 {T_LOAD + RAMP}n {vdd} {T_FALL}n {vdd} {T_FALL + RAMP}n 0 "
          f"{t_test!r}n 0 {t_test + RAMP!r}n {vdd}")
    lo, hi = (0.0, vdd) if edge == "rise" else (vdd, 0.0)
    drive = f"0 {lo} {T_EDGE}n {lo} {T_EDGE + RAMP}n {hi}"
    if pin == "D":
        source = f"Vd din 0 PWL({drive})\nXbd d din vdd vss sg13g2_buf_1\nCd d 0 {C_DATA}\n"
        rb, d_node, ref_node = "vdd", "d", "d"
        sense = "rise=1" if edge == "rise" else "fall=1"
    else:
        source = f"Vr rin 0 PWL({drive})\nXbr rb rin vdd vss sg13g2_buf_1\nCr rb 0 {C_DATA}\n"
        rb, d_node, ref_node = "rb", ("vdd" if d_value else "vss"), "rb"
        sense = "rise=1"
    half = vdd / 2
    r10, r90 = (0.1, 0.9) if edge == "rise" else (0.9, 0.1)
    return f"""* {CELL} metastability: corner {corner} ({c['lib']}, {vdd} V, {c['temp']} C), arc {arc}, offset {offset_ps!r} ps
* written by scripts/mtbf/characterize.py ({settings} settings); the cell netlists are included from the kit
.lib cornerMOSlv.lib {c['lib']}
.include sg13g2_stdcell.spice
.temp {c['temp']}
{options}
VDD vdd 0 {vdd}
VSS vss 0 0
* clock: loads the old value at {T_LOAD} ns, falls at {T_FALL} ns, test edge at {T_EDGE} ns + offset, then stays high
Vck ckin 0 PWL({ck})
Xbc ck ckin vdd vss sg13g2_buf_2
Cck ck 0 {C_CLOCK}
* the pin under test, through a kit buffer
{source}* the flop under test, scan enable low (SCE = 0, SCD = 0)
Xdut q ck {d_node} {rb} vss vss vdd vss {CELL}
* its load: the next synchronizer stage (the same cell, clock held low) and wire
Xnext q2 vss q vdd vss vss vdd vss {CELL}
Cq q 0 {C_Q}
* the master latch's differential voltage, observed only
Blatch latch 0 V=v(xdut.net4)-v(xdut.net6)
.tran {tstep} {t_stop}n
.meas tran tck when v(ck)={half} rise=2
.meas tran tref when v({ref_node})={half} {sense}
.meas tran tq when v(q)={half} cross=last
.meas tran qend find v(q) at={t_stop - 0.01}n
.meas tran m_hi when v(latch)={half} cross=last
.meas tran m_lo when v(latch)={-half} cross=last
.meas tran ck_slew trig v(ck) val={0.1 * vdd} rise=2 targ v(ck) val={0.9 * vdd} rise=2
.meas tran ref_slew trig v({ref_node}) val={r10 * vdd} {sense} targ v({ref_node}) val={r90 * vdd} {sense}
.end
"""


class Runner:
    """Runs ngspice decks in the build folder, at most JOBS at a time, keeping each result."""

    def __init__(self, out, jobs, fresh):
        self.out = out
        self.decks = out / "decks"
        self.decks.mkdir(parents=True, exist_ok=True)
        self.pool = concurrent.futures.ThreadPoolExecutor(max_workers=jobs)
        self.lock = threading.Lock()
        self.fresh = fresh
        self.rows = []
        self.env = dict(os.environ)
        self.env.setdefault("PDK_ROOT", "/opt/pdk")
        self.env["PDK"] = PDK
        self.env["OMP_NUM_THREADS"] = "1"
        self.seconds = 0.0

    def _run(self, corner, arc, offset_ps, settings):
        name = f"{corner}_{arc}_{offset_ps:+.9f}ps" + ("" if settings == "default" else f"_{settings}")
        deck = self.decks / (name + ".sp")
        log = self.decks / (name + ".log")
        text = deck_text(corner, arc, offset_ps, settings)
        cached = (not self.fresh and deck.exists() and log.exists() and deck.read_text() == text)
        start = time.time()
        if not cached:
            deck.write_text(text)
            # ngspice reads .spiceinit from the folder it runs in: the kit's copy sits in OUT
            proc = subprocess.run(["ngspice", "-b", str(deck.resolve())], cwd=self.out, env=self.env,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
            log.write_text(proc.stdout)
            if proc.returncode != 0 or "aborted" in proc.stdout:
                raise RuntimeError(f"ngspice failed on {deck} (exit {proc.returncode}), see {log}")
        elapsed = time.time() - start
        meas = parse_log(log.read_text(), log)
        vdd = CORNERS[corner]["vdd"]
        old = ARCS[arc][3]
        new = 1 - old
        qend = meas["qend"]
        if abs(qend - vdd / 2) < 0.3 * vdd:
            raise RuntimeError(f"{deck}: Q unresolved at the end of the run ({qend:.3f} V)")
        q_high = qend > vdd / 2
        captured = q_high == (new == 1)
        tck = meas["tck"]
        row = {
            "corner": corner, "arc": arc, "settings": settings, "offset_ps": offset_ps,
            "dt_ps": (tck - meas["tref"]) * 1e12,
            "captured": int(captured),
            "tcq_ps": (meas["tq"] - tck) * 1e12 if captured and meas.get("tq") is not None else None,
            "tlatch_ps": None,
            "ck_slew_ps": meas["ck_slew"] * 1e12, "ref_slew_ps": meas["ref_slew"] * 1e12,
            "cached": int(cached), "seconds": round(elapsed, 2), "deck": str(deck),
        }
        # net4 follows Q: the latch ends with v(net4) - v(net6) at +VDD when Q ends high
        tm = meas.get("m_hi") if q_high else meas.get("m_lo")
        if tm is not None and tm > tck:
            row["tlatch_ps"] = (tm - tck) * 1e12
        with self.lock:
            self.seconds += 0.0 if cached else elapsed
            self.rows.append(row)
        return row

    def batch(self, corner, arc, offsets, settings=None):
        settings = settings or RUN_SETTINGS
        futures = [self.pool.submit(self._run, corner, arc, o, settings) for o in offsets]
        return [f.result() for f in futures]


def parse_log(text, log):
    meas = {}
    for line in text.splitlines():
        parts = line.split()
        if len(parts) >= 3 and parts[1] == "=" and parts[0] in (
                "tck", "tref", "tq", "qend", "m_hi", "m_lo", "ck_slew", "ref_slew"):
            try:
                meas[parts[0]] = float(parts[2])
            except ValueError:
                meas[parts[0]] = None
    for key in ("tck", "tref", "qend", "ck_slew", "ref_slew"):
        if meas.get(key) is None:
            raise RuntimeError(f"{log}: measurement {key} missing")
    return meas


def fit_line(xs, ys):
    n = len(xs)
    mx = sum(xs) / n
    my = sum(ys) / n
    sxx = sum((x - mx) ** 2 for x in xs)
    sxy = sum((x - mx) * (y - my) for x, y in zip(xs, ys))
    slope = sxy / sxx
    icpt = my - slope * mx
    res = [y - (icpt + slope * x) for x, y in zip(xs, ys)]
    return slope, icpt, res


def pooled_slope(groups):
    """One slope, an intercept for each group (the two sides of the balance point)."""
    sxx = sxy = 0.0
    for xs, ys in groups:
        mx = sum(xs) / len(xs)
        my = sum(ys) / len(ys)
        sxx += sum((x - mx) ** 2 for x in xs)
        sxy += sum((x - mx) * (y - my) for x, y in zip(xs, ys))
    slope = sxy / sxx
    icpts = [sum(ys) / len(ys) - slope * sum(xs) / len(xs) for xs, ys in groups]
    res = [y - (i + slope * x) for (xs, ys), i in zip(groups, icpts) for x, y in zip(xs, ys)]
    return slope, icpts, res


def bisect(runner, corner, arc, lo, hi, settings=None):
    steps = 0
    while hi - lo > BISECT_TO:
        mid = (lo + hi) / 2
        r = runner.batch(corner, arc, [mid], settings)[0]
        steps += 1
        if r["captured"]:
            hi = mid
        else:
            lo = mid
    return lo, hi, steps


def fit(corner, arc, cap, fail, deltas_cap, deltas_fail, tcq_nom):
    """The log law from the runs on both sides of the balance point (see the module's text)."""
    ln = lambda d: math.log(d * 1e-12)
    cpts = sorted([(d, r) for d, r in zip(deltas_cap, cap) if d >= FIT_MIN_DELTA], key=lambda p: p[0])
    fpts = sorted([(d, r) for d, r in zip(deltas_fail, fail) if d >= FIT_MIN_DELTA], key=lambda p: p[0])
    # far from the balance point the latch has resolved before the clock's 50% point: no latch time there
    for pts in (cpts, fpts):
        k = 0
        while k < len(pts) and pts[k][1]["tlatch_ps"] is not None:
            k += 1
        del pts[k:]
    if len(cpts) < 4:
        raise RuntimeError(f"{corner} {arc}: fewer than 4 capture points with a latch resolution time")
    # the range: FIT_DELTAS, where the latch's local slope is flat on both sides at both corners
    dmax = FIT_DELTAS[1]
    cfit = [p for p in cpts if p[0] <= dmax * (1 + 1e-9)]
    ffit = [p for p in fpts if p[0] <= dmax * (1 + 1e-9)]
    if len(cfit) < 6 or len(ffit) < 3:
        raise RuntimeError(f"{corner} {arc}: too few points in the fit range")
    # the latch: one slope over both sides
    groups = [([ln(d) for d, _ in cfit], [r["tlatch_ps"] for _, r in cfit])]
    if len(ffit) >= 2:
        groups.append(([ln(d) for d, _ in ffit], [r["tlatch_ps"] for _, r in ffit]))
    s_l, icpts_l, res_l = pooled_slope(groups)
    tau_latch = -s_l
    # each side alone, for the symmetry of the window
    sides = {}
    for name, pts in (("capture", cfit), ("fail", ffit)):
        if len(pts) >= 2:
            s, i, rr = fit_line([ln(d) for d, _ in pts], [r["tlatch_ps"] for _, r in pts])
            sides[name] = {"tau_ps": -s, "t0_ps": i, "points": len(pts), "max_residual_ps": max(map(abs, rr))}
    # Q on the capturing side
    s_q, t0_q, res_q = fit_line([ln(d) for d, _ in cfit], [r["tcq_ps"] for _, r in cfit])
    tau_q = -s_q
    local_q = [-(cfit[k + 1][1]["tcq_ps"] - cfit[k][1]["tcq_ps"]) / (ln(cfit[k + 1][0]) - ln(cfit[k][0]))
               for k in range(len(cfit) - 1)]
    tau = max(tau_latch, tau_q)
    if max(map(abs, res_l)) > MAX_RESIDUAL * tau_latch or max(map(abs, res_q)) > MAX_RESIDUAL * tau_q:
        raise RuntimeError(f"{corner} {arc}: the log law does not hold in the fit range (residuals over "
                           f"{MAX_RESIDUAL:.0%} of tau)")
    anchor = cfit[:ANCHOR_POINTS]
    t0 = sum(r["tcq_ps"] + tau * ln(d) for d, r in anchor) / len(anchor)
    T0 = 2 * math.exp((t0 - tcq_nom) / tau) * 1e12        # ps
    T0_q = 2 * math.exp((t0_q - tcq_nom) / tau_q) * 1e12  # ps, Q's own fit, for comparison
    # the window's asymmetry: the latch's intercepts on the two sides with the pooled slope
    asym = (icpts_l[1] - icpts_l[0]) if len(icpts_l) == 2 else None
    return {
        "tau_ps": tau, "t0_ps": t0, "T0_ps": T0, "tcq_nom_ps": tcq_nom,
        "tau_latch_ps": tau_latch, "tau_q_ps": tau_q, "t0_q_ps": t0_q, "T0_q_ps": T0_q,
        "q_local_slopes_ps": local_q,
        "latch_max_residual_ps": max(map(abs, res_l)), "q_max_residual_ps": max(map(abs, res_q)),
        "fit_delta_ps": [cfit[0][0], dmax], "fit_points": {"capture": len(cfit), "fail": len(ffit)},
        "latch_sides": sides, "latch_fail_minus_capture_ps": asym,
    }


def characterize(runner, corner, arc, progress):
    """Sweep, bisection, log-spaced runs and the fit for one corner and arc."""
    coarse = runner.batch(corner, arc, COARSE)
    for r in coarse:
        tcq = "-" if r["tcq_ps"] is None else f"{r['tcq_ps']:.1f} ps"
        progress(f"{corner} {arc} coarse offset {r['offset_ps']:+7.1f} ps: dt {r['dt_ps']:+8.2f} ps, "
                 f"captured {r['captured']}, tcq {tcq}")
    nominal = [r for r in coarse if r["offset_ps"] == NOMINAL_OFFSET][0]
    if not nominal["captured"]:
        raise RuntimeError(f"{corner} {arc}: no capture at {NOMINAL_OFFSET} ps")
    tcq_nom = nominal["tcq_ps"]
    failing = [r["offset_ps"] for r in coarse if not r["captured"]]
    passing = [r["offset_ps"] for r in coarse if r["captured"]]
    if not failing:
        raise RuntimeError(f"{corner} {arc}: every coarse offset captured")
    lo = max(failing)
    hi = min(o for o in passing if o > lo)
    if any(o < lo for o in passing):
        raise RuntimeError(f"{corner} {arc}: capture is not monotone in the offset")
    lo, hi, steps = bisect(runner, corner, arc, lo, hi)
    off0 = (lo + hi) / 2
    progress(f"{corner} {arc} balance point: offset {off0:.6f} ps, bracket {(hi - lo) * 1e6:.1f} as "
             f"after {steps} runs")
    cap = runner.batch(corner, arc, [off0 + d for d in CAPTURE_DELTAS])
    fail = runner.batch(corner, arc, [off0 - d for d in FAIL_DELTAS])
    for r, d in zip(cap, CAPTURE_DELTAS):
        if not r["captured"]:
            raise RuntimeError(f"{corner} {arc}: offset {d} ps past the balance point did not capture")
    for r, d in zip(fail, FAIL_DELTAS):
        if r["captured"]:
            raise RuntimeError(f"{corner} {arc}: offset {d} ps before the balance point captured")
    f = fit(corner, arc, cap, fail, CAPTURE_DELTAS, FAIL_DELTAS, tcq_nom)
    dt_shift = sum(r["dt_ps"] - r["offset_ps"] for r in coarse) / len(coarse)
    result = {
        "corner": corner, "arc": arc, "vdd": CORNERS[corner]["vdd"], "temp_c": CORNERS[corner]["temp"],
        "model": CORNERS[corner]["lib"],
        **f,
        "dt0_ps": off0 + dt_shift, "balance_offset_ps": off0,
        "bracket_as": (hi - lo) * 1e6, "bisection_runs": steps,
        "ck_slew_ps": nominal["ck_slew_ps"], "ref_slew_ps": nominal["ref_slew_ps"],
        "capture_points": [{"delta_ps": d, "tcq_ps": r["tcq_ps"], "tlatch_ps": r["tlatch_ps"]}
                           for d, r in zip(CAPTURE_DELTAS, cap)],
        "fail_points": [{"delta_ps": d, "tlatch_ps": r["tlatch_ps"]} for d, r in zip(FAIL_DELTAS, fail)],
        "coarse_points": [{"offset_ps": r["offset_ps"], "dt_ps": r["dt_ps"], "captured": r["captured"],
                           "tcq_ps": r["tcq_ps"]} for r in coarse],
    }
    progress(f"{corner} {arc}: tau {f['tau_ps']:.2f} ps (latch {f['tau_latch_ps']:.2f}, Q {f['tau_q_ps']:.2f}), "
             f"t0 {f['t0_ps']:.1f} ps, tcq_nom {tcq_nom:.1f} ps, T0 {f['T0_ps']:.3g} ps, fit "
             f"{f['fit_delta_ps'][0] * 1e3:.0f} fs to {f['fit_delta_ps'][1]:.3g} ps")
    return result


NUMERICS_DELTAS = [1e-3, 1e-2, 1e-1, 1.0]   # ps, both sides, for the check with tight settings


def numerics_check(runner, base, progress):
    """A d_rise case again with ten times tighter step and tolerances, around its balance point."""
    corner, arc = base["corner"], base["arc"]
    off0 = base["balance_offset_ps"]
    # the balance point moves with the settings: bracket it within 1 ps first
    lo_r, hi_r = runner.batch(corner, arc, [off0 - 1.0, off0 + 1.0], "tight")
    if lo_r["captured"] or not hi_r["captured"]:
        raise RuntimeError("numerics check: the balance point moved by more than 1 ps")
    lo, hi, steps = bisect(runner, corner, arc, off0 - 1.0, off0 + 1.0, "tight")
    t_off0 = (lo + hi) / 2
    cap = runner.batch(corner, arc, [t_off0 + d for d in NUMERICS_DELTAS], "tight")
    fail = runner.batch(corner, arc, [t_off0 - d for d in NUMERICS_DELTAS], "tight")
    ln = lambda d: math.log(d * 1e-12)
    groups = [([ln(d) for d in NUMERICS_DELTAS], [r["tlatch_ps"] for r in cap]),
              ([ln(d) for d in NUMERICS_DELTAS], [r["tlatch_ps"] for r in fail])]
    tau_latch = -pooled_slope(groups)[0]
    tau_q = -fit_line([ln(d) for d in NUMERICS_DELTAS], [r["tcq_ps"] for r in cap])[0]
    # the default settings over the same deltas
    bc = {p["delta_ps"]: p for p in base["capture_points"]}
    bf = {p["delta_ps"]: p for p in base["fail_points"]}
    same = [d for d in NUMERICS_DELTAS if any(abs(k - d) < 1e-9 * d for k in bc)]
    key = lambda table, d: [table[k] for k in table if abs(k - d) < 1e-9 * d][0]
    dgroups = [([ln(d) for d in same], [key(bc, d)["tlatch_ps"] for d in same]),
               ([ln(d) for d in same], [key(bf, d)["tlatch_ps"] for d in same])]
    d_tau_latch = -pooled_slope(dgroups)[0]
    d_tau_q = -fit_line([ln(d) for d in same], [key(bc, d)["tcq_ps"] for d in same])[0]
    out = {
        "case": f"{corner} {arc}", "settings": SETTINGS["tight"], "deltas_ps": NUMERICS_DELTAS,
        "balance_shift_fs": (t_off0 - off0) * 1e3, "bisection_runs": steps + 2,
        "tight": {"tau_latch_ps": tau_latch, "tau_q_ps": tau_q,
                  "tcq_ps": [r["tcq_ps"] for r in cap]},
        "default": {"tau_latch_ps": d_tau_latch, "tau_q_ps": d_tau_q,
                    "tcq_ps": [key(bc, d)["tcq_ps"] for d in same]},
    }
    progress(f"numerics check {corner} {arc}: balance point moved {out['balance_shift_fs']:+.3f} fs; tau over "
             f"1 fs to 1 ps: latch {d_tau_latch:.2f} -> {tau_latch:.2f} ps, Q {d_tau_q:.2f} -> {tau_q:.2f} ps "
             f"(default -> tight)")
    return out


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--out", required=True, help="build folder for the decks and results")
    ap.add_argument("--jobs", type=int, default=4, help="ngspice runs at a time (at most 4)")
    ap.add_argument("--corners", default="slow,typ", help="of " + ",".join(CORNERS))
    ap.add_argument("--arcs", default=",".join(ARCS), help="of " + ",".join(ARCS))
    ap.add_argument("--numerics-check", action="store_true",
                    help="repeat the d_rise case of the first corner around its balance point with tighter settings")
    ap.add_argument("--fresh", action="store_true", help="run every deck again, even where its log is kept")
    ap.add_argument("--settings", default="default", choices=sorted(SETTINGS),
                    help="simulator settings of every run (tight: for a case whose default fit scatters)")
    args = ap.parse_args()
    global RUN_SETTINGS
    RUN_SETTINGS = args.settings
    jobs = max(1, min(args.jobs, 4))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    corners = [c for c in args.corners.split(",") if c]
    arcs = [a for a in args.arcs.split(",") if a]
    for c in corners:
        if c not in CORNERS:
            sys.exit(f"characterize: unknown corner {c}")
    for a in arcs:
        if a not in ARCS:
            sys.exit(f"characterize: unknown arc {a}")
    pdk_root = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    spiceinit = pdk_root / PDK / "libs.tech/ngspice/.spiceinit"
    cell_spice = pdk_root / PDK / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
    for f in (spiceinit, cell_spice):
        if not f.exists():
            sys.exit(f"characterize: {f} missing")
    if shutil.which("ngspice") is None:
        sys.exit("characterize: ngspice not found")
    # the kit's .spiceinit beside the decks, with one simulator thread per run (the runs go in parallel)
    (out / ".spiceinit").write_text(spiceinit.read_text() + "\n* added by characterize.py\nset num_threads=1\n")

    cases = [(c, a) for a in arcs for c in corners if c in ARC_CORNERS[a]]
    runner = Runner(out, jobs, args.fresh)
    plock = threading.Lock()

    def progress(msg):
        with plock:
            print(msg, flush=True)

    start = time.time()
    results = []
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cases)) as drivers:
        futures = {drivers.submit(characterize, runner, c, a, progress): (c, a) for c, a in cases}
        for fut in concurrent.futures.as_completed(futures):
            try:
                results.append(fut.result())
            except Exception as e:   # keep the other cases going, fail at the end
                errors.append(f"{futures[fut]}: {e}")
    numerics = None
    if args.numerics_check and not errors:
        base = [r for r in results if r["corner"] == corners[0] and r["arc"] == "d_rise"]
        if not base:
            errors.append(f"numerics check: needs the {corners[0]} d_rise case")
        else:
            try:
                numerics = numerics_check(runner, base[0], progress)
            except Exception as e:
                errors.append(f"numerics check: {e}")
    wall = time.time() - start
    runner.pool.shutdown()
    order = {k: i for i, k in enumerate(cases)}
    results.sort(key=lambda r: order[(r["corner"], r["arc"])])

    if runner.rows:
        with open(out / "char_runs.csv", "w", newline="") as fh:
            w = csv.DictWriter(fh, fieldnames=list(runner.rows[0].keys()))
            w.writeheader()
            for r in sorted(runner.rows, key=lambda r: (r["corner"], r["arc"], r["settings"], r["offset_ps"])):
                w.writerow(r)
    if errors:
        for e in errors:
            print(f"characterize: {e}", file=sys.stderr)
        sys.exit(1)

    doc = {
        "cell": CELL, "pdk": PDK, "netlist": str(cell_spice),
        "definition": "tcq = t0_ps - tau_ps * ln(|dt - dt0| / 1 s); T0 = 2 exp((t0 - tcq_nom) / tau); the "
                      "offset window whose clock-to-Q exceeds tcq_nom + t is T0 exp(-t / tau), per data edge",
        "bench": {"clock_driver": "sg13g2_buf_2", "clock_extra_load_f": C_CLOCK, "data_driver": "sg13g2_buf_1",
                  "data_wire_f": C_DATA, "q_load": f"{CELL} D pin + {C_Q} F", "source_ramp_ns": RAMP,
                  "settings": SETTINGS[RUN_SETTINGS], "sce": 0, "scd": 0},
        "runs": len(runner.rows), "runs_simulated": sum(1 for r in runner.rows if not r["cached"]),
        "simulation_seconds": round(runner.seconds, 1), "wall_seconds": round(wall, 1), "jobs": jobs,
        "results": results, "numerics_check": numerics,
    }
    (out / "char.json").write_text(json.dumps(doc, indent=1) + "\n")
    print(f"characterize: {doc['runs']} runs ({doc['runs_simulated']} simulated), {wall:.0f} s wall, "
          f"{runner.seconds:.0f} s of simulation, {jobs} at a time")
    print(f"{'corner':9} {'arc':11} {'tau':>7} {'latch':>7} {'Q':>7} {'t0':>8} {'tcq_nom':>7} {'T0':>8} "
          f"{'T0 Q':>8} {'fit to':>7}  (ps)")
    for r in results:
        print(f"{r['corner']:9} {r['arc']:11} {r['tau_ps']:7.2f} {r['tau_latch_ps']:7.2f} {r['tau_q_ps']:7.2f} "
              f"{r['t0_ps']:8.1f} {r['tcq_nom_ps']:7.1f} {r['T0_ps']:8.3g} {r['T0_q_ps']:8.3g} "
              f"{r['fit_delta_ps'][1]:7.3g}")
    print(f"wrote {out / 'char.json'} and {out / 'char_runs.csv'}")


if __name__ == "__main__":
    main()
