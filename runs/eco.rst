Release 1.1 runs
================

Release 1.1 is a functional ECO on the release 1.0 database (*Afyon-RBC
plan*, sections Release 1.1 and Release 1.1 implementation). The runs below
were made in the working copy unless a fresh clone is named.

Patch
-----

``make eco-patch`` compared the release synthesis with the synthesis of the
patched RTL (33,383 cells against 33,386), found 141 compare points changed,
and proved the patched netlist equal to the patched synthesis in the fifth
round::

    eco: 141 compare points changed
    eco: round 1, 68 points refused, 109 cut points copied instead
    eco: round 2, 45 points refused, 201 cut points copied instead
    eco: round 3, 2 points refused, 206 cut points copied instead
    eco: round 4, 1 points refused, 219 cut points copied instead
    eco: the patched netlist is proved equal to the patched synthesis in round 5

The first patch, before the review (row R1 to R7 of *Afyon-RBC design
review*), changed 86 compare points and copied 401 cells. The review's fixes
added ``COMMITS``, the append index, the replay count and the register read
request to the changed registers.

Patch stage
-----------

``make eco-layout`` ran the patch stage on the release 1.0 database in 58 to
73 s. No check on the stage's own extraction was missed, so the repair
round after routing did not run::

    patch: 398 nets removed
    patch: 581 cells added
    patch: 380 spare and tie cells in 20 groups, joined to no other net
    patch: _30650_ returned to its release place
    patch: 1266 nets routed again
    patch: slow setup 0.870 ns, hold 0.229 ns
    patch: typ setup 2.618 ns, hold 0.139 ns
    patch: fast setup 2.988 ns, hold 0.075 ns
    patch: shift_slow setup 15.437 ns, hold 0.229 ns
    patch: shift_fast setup 17.414 ns, hold 0.075 ns
    patch: left: nothing

Before the placement was changed to spread chains of new cells, each new
cell stood at the mean of its placed neighbours only. The chain from
``u_recovery.dram_fault_input`` through the recovery unit to
``u_read_sched.committed[4]`` then ran across the core in twelve minimum
cells, with wire loads of up to 0.18 pF, and missed setup by 12.4 ns on
placement estimates and 7.7 ns after routing. Spreading the chain and
sizing the new cells on placement estimates before routing left 0.87 ns of
setup slack at the slow corner.

The sizing before routing shifted one held release cell, ``_30650_``, by one
site, and the first sign-off run of the frozen check failed on it. The stage
now puts such a cell back before legalization and stops if a release cell is
still away from its place.

The stage repeats exactly. The stage run in a folder of its own and the
stage run by make, on the same inputs, wrote the same DEF::

    7c1d77d48d5a5f4b0368c88c922cb669e002b7091d7545ba2f7529cb1170aff0  build/eco/8_patch.def
    7c1d77d48d5a5f4b0368c88c922cb669e002b7091d7545ba2f7529cb1170aff0  build/eco/try5/8_patch.def

Spare cells
-----------

The stage checks that no pin of a spare meets a net outside its group, so no
timing path of the design passes through a spare, and the sign-off timing
checks count the same endpoints as far as the spares go: a spare flop's
inputs are tied, so its data input is no timed endpoint. The spares join the
layout's DRC, LVS and routing checks like every other cell, and those passed
on the release 1.1 layout (section Release runs). The frozen check counts
the 20 spare flops as added clock-tree sinks although their clock inputs are
tied low, and they are listed as exceptions.

Own checks on the release 1.1 database
--------------------------------------

``make eco-checks`` in the working copy, on the database of the patch stage:

=================================================== =============== ===============
Figure                                              Release 1.0     Release 1.1
                                                    (run 9)
=================================================== =============== ===============
hold-fix share                                      4.0%            4.0%
worst hold at the typical corner, both modes        0.139 ns        0.139 ns
``clk_core`` insertion and skew, slow               2.067 / 0.186   2.065 / 0.186
``clk_nand`` insertion and skew, slow               1.989 / 0.114   1.989 / 0.114
``clk_core`` to ``clk_nand`` at the channels, slow  33 ps           35 ps
scan chains shifted, with skewed trees              8 of 8          8 of 8
four-state check, RTL and netlist                   pass            pass
floorplan check                                     pass            pass, 20 spare
                                                                    flops on no chain
=================================================== =============== ===============

The floorplan check counted the 20 spare flops as scan flops on no chain and
failed, before it was changed to count them apart.

Kit's extra DRC rules
---------------------

The sign-off command with the release bars leaves the kit's extra DRC rules
out of a block of this size. Each release layout was checked once with them,
in a DRC-only run without the release bars
(``signoff run signoff/CONFIG.toml --only drc -j 4 --out build/drc_extra_*``):

============ ============================== ========== ======== ==========
Release      Layout                         Rules run  Markers  Time
============ ============================== ========== ======== ==========
1.0          ECO DEF ``2fa4c037…928d``      862        0        2,316 s
1.1          patch DEF ``7c1d77d4…aff0``    862        0        2,032 s
============ ============================== ========== ======== ==========

Both runs noted that the density rules were not checked.

Equivalence of the final netlists
---------------------------------

The sign-off RTL check rests 906 (1.0) and 919 (1.1) of 28,375 compare
points on random cycles. ``make equivalence-final`` and ``make
equivalence-final-eco`` proved the final netlist of each release equal to
its RTL, from a reset, with ``scan_en`` at 0 and with no search for glitches
on clocks and resets. Both ended in a full proof with no compare point left
open; the lines of the equivalence tool are in ``tools/README.rst``.
