Floorplan runs
==============

The first global routes were made on a stand-in netlist of about 17,700
cells with the real ports and the seven SRAMs, placed by the same floorplan
scripts as the block, while the RTL was written. With the descriptor table
in the west at the height of the lower channel buffers, as the plan drew
it, global routing overflowed by 1,158 (789 on Metal2, 368 on Metal4). All
of the overflow lay in the 42 um channel between the table and the lower
west buffer and in the core margin west of the table. With the table and
both lower buffers in one row, every vertical wire between the south band
and the north half had to pass there.

The table was moved above the upper buffer row, 40 um in from the west
halo, and the stand-in routed with no overflow. On the real RTL (08:09
snapshot) the 40 um gap between the two buffer columns then overflowed by
16 on Metal2 and Metal4, because the router takes the upper row's lane and
read data through it. The columns were set 80 um apart, as wide as the
channel between the rows. One route cell at the table's south-east corner
still overflowed by 1 or 2 tracks from run to run. Its pin edge was put on
the 7.2 um route cell grid, and the global router's capacity adjustment on
Metal4 was removed, because the TopMetal1 via stacks already take two
thirds of its tracks there. After that the overflow was 0 and the detailed
router reported no violation.

================================= ========= ======== ==========
Change                            Overflow  Run      Netlist
================================= ========= ======== ==========
table beside the lower buffers    1,158     1        stand-in
table above the upper row         0         1        stand-in
columns 40 um apart               16        2        08:09 RTL
columns 80 um apart, pin grid     0         3        08:23 RTL
================================= ========= ======== ==========

Placed setup slack at the slow corner on run 3 was 0.98 ns for ``clk_core``
and 1.54 ns for ``clk_nand``, with no negative path on any clock.
