Sign-off runs
=============

Run 1
-----

The first whole run of the sign-off command was made by ``make signoff`` on
the RTL, constraints and flow of commit ``a67f0ee`` (the sign-off
configuration then lacked the crossing entry for ``u_ingress.in_retx_valid``).
It ended in SIGNOFF FAIL with 26 checks passed and four failed.

::

    FAIL  crossings    7 of 8 items passed, 128 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ingress.in_retx_valid (clk_in) to u_ingress.u_retx_valid_sync.stage1 (clk_core).
    FAIL  mutants      0 of 2 items passed, 493 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)
    FAIL  drc          3 of 4 items passed, 2147 s
            fail rule/M1.e: 3 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um and the parallel run is more than 1.0 um is 0.22 um' at (889.42, 638.58) in afyon_rbc, (1559.40, 638.58) in afyon_rbc, (1655.26, 638.58) in afyon_rbc
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for afyon_rbc: run once with --record, and commit it

Every timing, layout and LVS check passed:

================================== ===================================
Figure                             Run 1
================================== ===================================
worst setup slack (func, slow)     +1.285 ns
worst hold slack (fast, both modes) +0.016 ns
clock skew (all clocks, worst)     0.219 ns
clock latency (worst)              1.881 ns (scan_clk, slow)
port skew                          0.069 ns
static IR drop                     0.087% (1.05 mV)
power (workload)                   61.1 mW
synthesized cells                  32,654
standard-cell area                 894,722 um2
utilization                        55.8%
router violations                  0
LVS                                12 of 12 items passed
lines, branches covered            99.8%, 99.3%
================================== ===================================

The crossing is the link-side request flag that the core reads through a
two-flop synchronizer to know whether a retransmission request is still
pending. It was listed in the configuration. The three Metal1 spacing
markers lie at the south edge of the upper row of channel buffers, and the
mutant survivors were taken to the testbench. The project's own checks,
run after it on the same database, all passed: hold-fix cells 3.1% of
cell area and worst typical hold +0.040 ns in both modes, insertion delay
at most 1.872 ns and skew at most 0.194 ns (clk_core, slow), and the
clk_core to clk_nand difference at the channel registers at most 40 ps.
