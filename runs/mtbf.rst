Synchronizer MTBF runs
======================

Row R56 of *Afyon-RBC design review* asks for the resolution time constant
τ and the window T0 of ``sg13g2_sdfrbpq_1``, which the kit's Liberty does
not carry, and for the MTBF of the 27 second stages of release 1.5
(130 MHz). This record characterizes the flop with ngspice at the slow
(1.08 V, 125 °C, slow MOS) and typical (1.20 V, 25 °C) corners and weighs
the result against the settling slack of the timing plan.

At the slow corner τ is 109.5 ps and T0 51 ps (falling D, the worse edge).
With the plan's slack (6.438 ns on ``clk_core``) and data rates bounded by
each crossing's protocol, all 27 stages together keep an MTBF of 4.8e11
years, 3.2e4 times the goal assumed here (15 years × 1e6). The goal holds
down to 5.30 ns of ``clk_core`` settling slack. One further corner
does not hold: the slow MOS corner at -40 °C, which no Liberty of the kit
covers, gives τ = 274 ps and an MTBF of about 3 hours for the ``clk_core``
stages (section Cold check).

Method
------

``scripts/mtbf/characterize.py`` writes one ngspice deck per run into
``build/mtbf/decks`` and runs at most 4 at a time, each on one thread (the
kit's ``.spiceinit`` is copied beside the decks with ``set num_threads=1``
added; the script sets ``PDK=ihp-sg13g2``). Each deck includes
``sg13g2_stdcell.spice`` from ``$PDK_ROOT/ihp-sg13g2/libs.ref`` and
``.lib cornerMOSlv.lib mos_ss`` (``mos_tt`` at typical).

* Flop under test: ``SCE`` = ``SCD`` = 0, ``RESET_B`` high. ``D`` is driven
  by an ``sg13g2_buf_1`` from an 80 ps ideal ramp, with 3 fF of wire, and
  ``CLK`` by an ``sg13g2_buf_2`` with 10 fF beside the pin. At the slow
  corner the clock edge takes 82 ps (10-90%) and the data edge 73 ps
  (rising) and 61 ps (falling); at typical 54, 48 and 38 ps.
* Load on ``Q``: the ``D`` pin of a second ``sg13g2_sdfrbpq_1`` (the next
  stage, its clock held low) and 2 fF.
* Sequence: the clock loads the old value at 0.5 ns and falls at 1.5 ns,
  the data edge starts at 2.5 ns, the test clock edge at 2.5 ns plus the
  offset, and the clock stays high to the end at 7.5 ns.
* Measured in each run: clock-to-Q (50% of the supply at ``CLK`` to the
  last 50% crossing of ``Q``), the final value of ``Q``, and the master
  latch's own resolution time, the last crossing of ±VDD/2 by
  v(``net4``) - v(``net6``), on both sides of the balance point.
* Search: 10 offsets from -100 to 1000 ps bracket the capture boundary and
  give the nominal clock-to-Q (at 1 ns of setup); bisection takes the
  bracket to 3 as (24 or 25 runs); then 16 runs at 1 fs to 100 ps past the
  balance point dt0 (three a decade) and 7 at 1 fs to 10 ps before it.
* Fit, from 1 fs to 1 ps off dt0: tcq = t0 - τ·ln(\|dt - dt0\| / 1 s).
  While the latch hovers, its common-mode level drifts towards the slave's
  switching threshold, so ``Q``'s local slope is under the latch's
  (104.7 against 109.3 ps, slow, rising D) and climbs towards it as the
  hover lengthens (from 101.9 ps per e at 1 ps to 106.0 ps at 1 fs). The
  script takes τ as the larger slope (the latch's, one slope over both
  sides), and t0 from ``Q``'s delay at the three deepest points (1 to
  4.6 fs) with that τ. T0 = 2·exp((t0 - tcq_nom)/τ): the offsets whose
  clock-to-Q exceeds tcq_nom + t span T0·exp(-t/τ), both sides of dt0
  counted. The latch's two sides have the same slope within 0.7 ps and
  intercepts within 3.5 ps, so the window is symmetric.
* The reset arc (``rst_release``, slow only): ``D`` high, ``RESET_B``
  released through an ``sg13g2_buf_1`` against the clock, which is how a
  reset synchronizer's first stage goes metastable.
* Deck settings: ``.tran 5p`` (the step cap; LTE control refines it),
  ``reltol=1e-6 abstol=1e-15 vntol=1e-9``, trapezoidal integration.
  Numerics check (``--numerics-check``): the slow rising-D case again
  around its own balance point with ``.tran 1p`` and ``reltol=1e-7
  abstol=1e-15 vntol=1e-10``. The balance point moves 59 fs, the slopes
  over 1 fs to 1 ps do not (latch 109.31 and 109.33 ps, ``Q`` 104.59 and
  104.57 ps), and clock-to-Q at 1 fs, 10 fs, 100 fs and 1 ps agrees within
  0.2 ps.

Flop
----

Times in ps. τ latch and τ Q are the two slopes; T0 (Q alone) is the window
from ``Q``'s own fit, for comparison. dt0 is the data-to-clock offset at the
pins (50% to 50%) at the balance point.

=========== =========== ====== ======= ====== ======= ======= ===== =========
Corner      Arc         τ      τ latch τ Q    tcq_nom dt0     T0    T0 (Q
                                                                    alone)
=========== =========== ====== ======= ====== ======= ======= ===== =========
slow        d_rise      109.30 109.30  104.68 307.8   283.2   33.1  48.7
slow        d_fall      109.46 109.46  105.79 311.5   297.0   51.2  70.5
slow        rst_release 109.32 109.32  104.71 308.0   175.7   33.0  48.5
typical     d_rise      58.69  58.69   55.58  191.1   170.4   18.8  29.5
typical     d_fall      58.96  58.96   56.24  195.6   185.7   28.9  44.1
slow, -40 C d_rise      273.83 273.83  270.15 312.5   282.3   32.0  35.7
=========== =========== ====== ======= ====== ======= ======= ===== =========

The falling data edge is the worse at both corners (larger τ and T0);
``scripts/mtbf/mtbf.py`` takes the worse edge for each stage. t0 is
-2358.1 ps (slow, falling D) and -1276.2 ps (typical, falling D). Part of
the slow fit (falling D; latch times on both sides of dt0):

============ =============== =============== ===============
\|dt - dt0\| Clock-to-Q      Latch, captures Latch, misses
============ =============== =============== ===============
1 fs         1419.9          1316.3          1312.4
10 fs        1175.4          1064.5          1060.6
100 fs       931.5           812.0           816.6
1 ps         690.7           559.2           555.7
10 ps        463.7           309.1           310.5
100 ps       313.0           25.4
1 ns setup   311.5 (tcq_nom)
============ =============== =============== ===============

Between neighbouring rows from 1 fs to 1 ps the latch's slope is 109.4,
109.7 and 109.8 ps on the capturing side (per unit of ln, about 252 ps a
decade), and ``Q``'s 106.2, 105.9 and 104.6 ps. Above 1 ps the law bends
towards the nominal delay. The largest residual of the latch's fit
is 6.4 ps (slow) and 4.5 ps (typical, where the points scatter by a few ps
about the line).

MTBF
----

MTBF = exp(t_settle/τ) / (T0 · f_clock · f_data) for each second stage, the
worse data edge kept, with t_settle the worst settling slack of its domain
from the plan log (first stage's clock to the second stage's ``D``, slow,
after uncertainty and derate) given to every stage of that domain. Clock
periods are read from ``design_130.json``: ``clk_core`` 7.692 ns,
``clk_nand`` 15.384 ns, ``clk_in`` 10.0 ns and ``clk_reg`` 40.0 ns (the same
as ``constraints/afyon_rbc_clocks.sdc``). f_data counts transitions at the
first stage's input per second, since T0 is the window of one data edge;
a signal that toggles every sending cycle has f_send transitions per second
(a square wave of f_send/2). No stage reaches that rate: each is bounded
by its protocol in the RTL (``rtl/release-1.4``).

================= ======================================================= ==============
Rule              Bound                                                   f_data (1/s)
================= ======================================================= ==============
Gray pointer bit  one increment a sending cycle, a bit every second one:  5.0e7 (to core),
                  f_send/2                                                6.5e7 (to link)
retransmission    one toggle per round trip, at least 2 T_in + 2 T_core   2.83e7
toggle, ack
``in_retx_valid`` set and cleared once per round trip                     5.65e7
register request  one per access, at least 4 T_reg (toggle, answer        6.25e6
and ack           through two ``clk_reg`` flops, done, idle)
interrupt level   falls only after a register write or a core reset:      1.25e7
                  two per access
reset             reset synchronizers (``RESET_B`` arc) and the levels    1e6 events
                  that change only with a reset (``core_running`` twice,
                  ``link_reset_n``): assumed at most 1e6 reset events a
                  second, two transitions for a level
================= ======================================================= ==============

Taking f_send/2 instead for every data stage with a sending clock changes
the ``clk_core`` sum by 6%. The goal is an assumption of this analysis, not
of the specification, which states none: 15 years of continuous operation
with a margin of 1e6, 1.5e7 years, for each domain's worst stage, each
domain's stages together and all 27 together.

The plan log of ``make rel15-plan``, ``build/rel15/plan/plan/func_slow_max.log``,
is the plan on release 1.4's database at the grade's clocks (its design
line reads ``build/rel14/flow/7_eco.odb``), not the grade's layout. The
same plan script on the grade's database (``build/rel15/flow/7_eco.odb``,
flow extraction, slow) gives 6.461 ns on ``clk_core`` (R56's figure for the
first layout), 8.973 ns on ``clk_in``, 38.041 ns on
``clk_reg`` and 14.185 ns on ``clk_nand``. MTBF in years at the slow corner:

========== ====== ============ ========================================== =========== =========== ===========
Domain     Stages Slack (ns)   Worst stage                                Worst stage All stages  All stages,
           (plan) (plan)                                                  (plan)      (plan)      layout
========== ====== ============ ========================================== =========== =========== ===========
clk_core   12     6.438        ``u_ingress.u_retx_valid_sync``            2.95e12     4.84e11     5.97e11
clk_in     9      8.914        ``u_ingress.u_fifo.u_rd_gray_sync[0]``     2.23e22     4.06e21     6.96e21
clk_reg    5      38.063       ``u_regs.u_irq_sync``                      2.1e139     1.22e139    9.95e138
clk_nand   1      14.184       ``u_rst_core_nand_sync``                   3.3e45      3.3e45      3.33e45
all        27                                                                         4.84e11     5.97e11
========== ====== ============ ========================================== =========== =========== ===========

Every figure meets the goal; all stages together keep 3.2e4 times it on the
plan and 4.0e4 times it on the layout. At the typical corner, with the
plan's typical slack (6.845 ns on ``clk_core``), all stages keep 6.4e36
years. The netlist ``build/rel15/flow/7_eco.v`` has the 27 second stages of
R56, 12 on ``clk_core``, 9 on ``clk_in``, 5 on ``clk_reg`` and 1 on
``clk_nand``, reset synchronizers included: ``mtbf.py`` checks the names
against its table and that the table's domains group them as their clock
trees do. All of them and all their first stages are
``sg13g2_sdfrbpq_1`` except the second stage of
``u_ingress.u_link_reset_sync``, an ``sg13g2_sdfrbpq_2``, whose first stage
is the characterized cell.

The check fails as it should on ``tests/cases/mtbf_short_settling.log``,
the plan log with the ``clk_core`` settling slack cut to 0.200 ns: the
worst ``clk_core`` stage then keeps 5.2e-13 years, and the script prints
three FAIL lines and exits 1. It exits 2, without a figure, when the plan
log, the characterization, the design file or the netlist is missing, when
a settling slack line cannot be parsed or a domain has none, when the log is
of another corner or mode, or when the netlist's second stages differ from
its table.

Cold check
----------

This check takes the slow MOS corner at 1.08 V and -40 °C. The
kit's Liberty has no such corner, but the block's fast corner runs at
-40 °C, so the range of temperature that the corners imply includes it.
τ is 273.8 ps there, 2.5 times the hot figure, most likely because the
slow devices are close to their threshold at mid-rail, where the latch
hovers, when cold (clean fit, residual
16 ps; the numerics check gives 273.9 and 274.3 ps over 1 fs to 1 ps with
the two settings). With the slow corner's slack, which the cold corner
cannot be timed for, the ``clk_core`` stages keep 3.6e-4 years together
(3.1 hours) and ``u_ingress.u_retx_valid_sync`` 19 hours; ``clk_in`` keeps
3.8 years together; ``clk_reg`` and ``clk_nand`` meet the goal.
``clk_core`` would need about 13.1 ns of settling time there; a third
stage adds about one period (7.692 ns less a flop's delay and setup). The falling edge was also run cold, but its
capturing side scattered by up to 180 ps about the law and the fit was
refused (the command exits 1); on its missing side the latch gives 275 ps.

Two further points show the trend, rising data only (``--corners
slow_room,typ_cold``, 3 minutes), with the slow corner's slack on the
grade's layout for every row, so that only the flop changes:

============================ ====== ===== =========================
Corner                       τ (ps) T0    All stages (years)
============================ ====== ===== =========================
slow MOS, 1.08 V, 125 °C     109.3  33.1  9.98e11
slow MOS, 1.08 V, 25 °C      170.9  38.6  477
slow MOS, 1.08 V, -40 °C     273.8  32.0  3.9e-4 (3.4 hours)
typical MOS, 1.20 V, 25 °C   58.7   18.8  2.4e34
typical MOS, 1.20 V, -40 °C  66.8   21.4  3.3e28
============================ ====== ===== =========================

τ grows as the slow devices cool and much less at the typical supply and
corner, which agrees with a latch that hovers near the devices' threshold.
The ``clk_core`` stages set every figure under the goal. Row R65 of
*Afyon-RBC design review* keeps the finding open.

What the figures rest on
------------------------

* One cell, the kit's schematic netlist: no layout parasitics inside the
  cell, the nominal model of each MOS corner (no mismatch, no Monte
  Carlo), no supply noise and no IR drop (the plan allows 36 mV, which
  would lower the 1.08 V at the cells and raise τ).
* One bench: the slews and loads above. In the layout each first stage
  also drives the second stage's ``SCD`` pin; a heavier load moves the
  nominal delay and t0 together and leaves T0 nearly as it is. The plan's
  slack uses the Liberty delay at the real load, T0 the bench's nominal
  delay.
* The log law fitted from 1 fs to 1 ps and extrapolated to the offsets that
  matter (about exp(-59)·T0 at the slow corner), with the latch's slope,
  which is the larger one.
* Each domain's worst slack given to all its stages; the data-rate bounds
  above and the assumed reset rate.
* Not checked: the other MOS corners (slow at 25 °C, typical or fast when
  cold), the supply below 1.08 V, the slow corner cold at the other edge
  and at the reset arc, the ``sg13g2_sdfrbpq_2`` cell, and the chance that
  a late first stage sends the second stage itself into metastability (a
  late first stage is already counted as a failure).

Commands
--------

Run in the working copy with ``PDK_ROOT=/opt/pdk`` and ngspice-45, 4 runs at
a time, while other simulations shared the machine (the times are wall
times):

.. code-block:: sh

   python3 scripts/mtbf/characterize.py --out build/mtbf
   # 288 runs, 275 s wall, 1,094 s of simulation (build/mtbf/characterize.log)
   python3 scripts/mtbf/characterize.py --out build/mtbf --numerics-check
   # the same 288 runs kept, 29 more with the tight settings: 309 s wall
   python3 scripts/mtbf/characterize.py --out build/mtbf/cold --corners slow_cold --arcs d_rise,d_fall
   # exits 1: slow_cold d_fall, the log law does not hold in the fit range (57 new runs, 157 s)
   python3 scripts/mtbf/characterize.py --out build/mtbf/cold --corners slow_cold --arcs d_rise --numerics-check --fresh
   # 86 runs, 579 s wall

   python3 scripts/mtbf/mtbf.py --plan build/rel15/plan/plan/func_slow_max.log --char build/mtbf/char.json
   # PASS, exit 0
   python3 scripts/mtbf/mtbf.py --plan tests/cases/mtbf_short_settling.log --char build/mtbf/char.json
   # FAIL, exit 1

   make rel15-plan PLAN_DB=build/rel15/flow/7_eco.odb PLAN_DIR=build/mtbf/plan_rel15
   # the plan on the grade's layout; its slow run took 7 s
   python3 scripts/mtbf/mtbf.py --plan build/mtbf/plan_rel15/plan/func_slow_max.log --char build/mtbf/char.json
   # PASS, exit 0
   python3 scripts/mtbf/mtbf.py --plan build/rel15/plan/plan/func_typ_max.log --char build/mtbf/char.json --corner typ
   # PASS, exit 0
   python3 scripts/mtbf/mtbf.py --plan build/rel15/plan/plan/func_slow_max.log --char build/mtbf/cold/char.json \
     --corner slow_cold --plan-corner slow --data-arcs d_rise
   # FAIL, exit 1 (cold check)
   python3 scripts/mtbf/characterize.py --out build/mtbf/trend --corners slow_room,typ_cold --arcs d_rise
   # 3 min 19 s wall
   python3 scripts/mtbf/mtbf.py --plan build/mtbf/plan_rel15/plan/func_slow_max.log --char build/mtbf/trend/char.json \
     --corner slow_room --plan-corner slow --data-arcs d_rise
   # FAIL, exit 1 (477 years); the same with --corner typ_cold passes

Rerunning ``characterize.py`` reuses every deck whose log is kept and whose
text is unchanged; ``--fresh`` runs them all again. The simulator is
deterministic: the second command gave the first's figures to the last
digit.
