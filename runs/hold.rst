Hold runs
=========

The first layout dont-use list also barred the kit's delay cells, and hold
repair used 7,072 buffers (6.3% of cell area). With the delay cells allowed
the same repair took 2.5% of cell area (run 3).

On run 3 the worst typical-corner hold in shift mode was 3 ps, and an
earlier database missed it by 52 to 103 ps at ``in_retx_seq`` and the NAND
done and fault input registers. Two causes were found in the reports. The
clock stage put its ``clk_nand`` balance buffers behind the clock mux, which
made that tree 0.22 ns late in shift mode. And the flow's constraints timed
the functional ports only on their functional clocks, so their shift paths
were never repaired. The balance buffers now sit ahead of the mux's
functional input, and the flow loads the shift constraints as a second mode
for hold repair at the slow and fast corners with a 0.1 ns margin.

=============================================== ========= ==========
Figure                                          Run 3     Run 4
=============================================== ========= ==========
worst shift hold, typical (own hold check)      0.003 ns  0.148 ns
mean scan_clk arrival, core and nand trees      1.31/1.53 1.33/1.32
=============================================== ========= ==========

The ECO stage then ran on the final database. Its first round, on its own
extraction, found hold misses of up to 36 ps at the fast corner and added
453 hold buffers, because the repair also pads endpoints that meet hold
narrowly. The second round, on the sign-off command's parasitics, mended a
last 4 ps miss and rerouted 120 nets. A third round changed nothing. The
hold-fix cells then took 3.9% of cell area against the 8% limit.

======================================== ================ ================
Sign-off slack and electrical            before the ECO   after 2 rounds
======================================== ================ ================
worst setup                              1.335 ns         1.274 ns
worst hold (fast, SRAM address pins)     0.008 ns         0.085 ns
======================================== ================ ================

Not checked in these runs: the kit's DRC and LVS decks (the runs were
stopped before they finished), and the equivalence of the final netlist.
