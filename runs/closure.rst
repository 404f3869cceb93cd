Closure runs
============

These runs took the signed-off layout of sign-off run 5 to a layout that
``make signoff`` rebuilds from a clean checkout. The RTL did not change.
Every figure below is from the flow at commit ``dde6e29``, built from a
clean clone with the thread count pinned at 4 (``THREADS``). The same
commit built in the working copy gave the same ECO DEF, byte for byte
(SHA-256 ``32ef9f6c…615d``), and the same LEF abstract and Liberty models.

Port registers at their pins
----------------------------

The first register of every ingress, DRAM and NAND input bit and the last
of every such output bit are now placed in the lowest seven rows above the
pin before global placement and held there. The placement log gives::

    port registers: 597, ports without one: in_retx_ready nand0_wr_ready nand1_wr_ready nand2_wr_ready nand3_wr_ready
    port registers placed, worst 39.9 um from the pin

The floorplan check measures the same distances on the placed and the final
DEF and fails over 50 µm. The worst distance fell from 1,339 µm to 39 µm,
and *Afyon-RBC plan*, section Port registers, gives the table by port group
with the slacks and Liberty setup times before and after. Setup slack at
placement fell from +0.61 ns to -0.21 ns on ``clk_core``, on the ingress
packer paths (``u_ingress.word_data``), which placement now pulls towards
the fixed registers. Repair after the clock tree recovered it (+1.02 ns),
and the sign-off setup slack is +1.229 ns against +1.250 ns before.

One ECO round
-------------

The ECO stage read the final database and its own extraction at each
corner, found 9 endpoints under 0 ns of hold at the fast corner, and padded
every endpoint under 40 ps: 655 hold buffers (636 in the flow constraints
and 19 in shift mode) and 129 resized cells. It routed
1,353 nets again, extracted once more and found nothing left. Slack in ns,
from ``7_eco_before.rpt`` and ``7_eco_after.rpt``:

=========== ================ ================ ================ ================
Scene       Setup before     Setup after      Hold before      Hold after
=========== ================ ================ ================ ================
slow        1.036            1.036            0.181            0.235
typical     2.729            2.728            0.059            0.145
fast        3.052            3.051            -0.010           0.082
shift slow  15.528           15.425           0.181            0.235
shift fast  17.483           17.402           -0.010           0.082
=========== ================ ================ ================ ================

No slew or capacitance limit was missed before or after. The stage took 56 s.

``make eco-repeat`` ran the stage again on the final database and once on
the ECO's own output. The second round printed ``eco: nothing to fix, the
database stays as it is``, and the three DEFs had one hash::

    32ef9f6cee8c9e6f24f92493d3abd7549fefa9ccd8d9d6a4c20a34bceae5615d  build/flow/7_eco.def
    32ef9f6cee8c9e6f24f92493d3abd7549fefa9ccd8d9d6a4c20a34bceae5615d  build/flow/eco_repeat/again/7_eco.def
    32ef9f6cee8c9e6f24f92493d3abd7549fefa9ccd8d9d6a4c20a34bceae5615d  build/flow/eco_repeat/own/7_eco.def

Extraction against sign-off's
-----------------------------

``make correlation`` timed the ECO database on the flow's extraction and
on the parasitics of sign-off run 6, endpoint by endpoint. Over the
endpoints within 0.3 ns of failing hold, the flow's extraction was at most
15.5 ps more optimistic (typical corner, ``u_journal.u_bank1.u_macro/A_DIN[63]``),
and 12.9 ps at the fast corner. For setup over all endpoints it was at most
70 ps more optimistic (slow corner, ``u_regs.rdata_hold[1]``, with 3.6 ns
of slack) and 11 ps more pessimistic on average. The worst setup slack was
1.036 ns on the flow's extraction and 1.107 ns on sign-off's in this
comparison. *Afyon-RBC plan*, section ECO and its hold floor, derives the
30 ps floor from these figures.

Stage times
-----------

From a clean clone, on this machine, with ``THREADS=4``:

============ ======= ============ =======
Stage        Time    Stage        Time
============ ======= ============ =======
synthesis    8 s     route        43 s
floorplan    1 s     final        1 s
placement    16 s    ECO          56 s
clock tree   61 s    views        about 80 s
============ ======= ============ =======

After the journal change
------------------------

The RTL change for review finding C5 (commit ``4752f9d``) gave a new layout,
and the project's clock check then failed on it::

    channel 1: clk_core 1.963 ns at 186 flops, clk_nand 1.850 ns at 268 flops
    FAIL clock_report slow: clk_core_nand_channel_difference_slow 0.113 over 0.100

The clock tree stage had balanced the two trees at the channel registers to
40 ps on estimated wires, and the routes moved them apart. The ECO stage now
reads the same difference on its own extraction and puts a buffer ahead of
the earlier tree's mux when it exceeds 50 ps (*Afyon-RBC plan*, section ECO
and its hold floor). On the layout of commit ``09b1fc9`` its round went as
follows (``7_eco_before.rpt`` and ``7_eco_after.rpt``, slack in ns):

=========== ================ ================ ================ ================
Scene       Setup before     Setup after      Hold before      Hold after
=========== ================ ================ ================ ================
slow        1.099            1.097            -0.037           0.229
typical     2.558            2.617            -0.043           0.139
fast        2.946            2.987            -0.053           0.072
shift slow  15.615           15.437           -0.037           0.229
shift fast  17.517           17.414           -0.053           0.072
=========== ================ ================ ================ ================

The mean difference at the channel registers went from 93 ps to -13 ps,
with one ``sg13g2_buf_2`` ahead of the ``clk_nand`` mux. The round added 735
hold buffers (715 and 20 in shift mode), resized 166 cells and routed 1,492
nets again. The clock check then read 33 ps at the slow corner, 22 ps at
the typical and 15 ps at the fast. ``make eco-repeat`` gave one hash for
the three DEFs, ``2fa4c037e1a37dbec957073a9ca8717b6324ca81f54cb084ba58b5d8929b928d``,
the same as the fresh clone of sign-off run 9.
