SRAM cycle runs
===============

The block holds three kinds of SRAM macro from the PDK, all clocked on
``clk_core`` at 7.692 ns in release 1.5: the descriptor table
(``RM_IHPSG13_1P_256x48_c2_bm_bist``), the two journal banks
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) and the four channel buffers
(``RM_IHPSG13_2P_512x32_c2_bm_bist``), which are written on ``clk_core``
through port A and read on ``clk_nand`` through port B. Their Liberty
models carry no minimum period and their datasheets give no cycle time, so
nothing checks that a macro finishes one access before the next clock edge
(*Afyon-RBC design review*, section Release 1.5 timing review, row R54).
These runs asked whether a transistor-level simulation of the kit's macro
netlists can settle that question. It cannot within a review: one
four-cycle transient of the smallest macro took 57 minutes, so the sweep of
periods and the two-port separation were not run.

Method
------

``scripts/sram_cycle/characterize.py`` converts the kit's CDL netlist of a
macro into an ngspice netlist under ``build/sram_cycle``, writes a deck
around it, runs ngspice in batch mode and reads the measurements back. The
kit files are read in place and nothing from the PDK is kept in the
repository.

The kit places each transistor through the subcircuits ``sg13_lv_nmos`` and
``sg13_lv_pmos``, which hold the PSP model cards. Because ngspice copies
those cards into every instance, the first run (S1) needed 7.2 GB and about
10 minutes to reach the transient for 87,288 transistors. The converter
therefore writes one model card per transistor geometry (63 for each of the
three macros), with the kit's width, length and finger expressions
evaluated, and places the PSP devices directly with the junction areas and
perimeters that the kit's subcircuit computes. Run M1 checks this against
the kit's own subcircuits on three standard cells of the macro netlist at
the slow corner, and the delays agree to 0.1 ps:

=================================== ============= =================
Path (run M1)                        Direct        Kit subcircuit
=================================== ============= =================
``RSC_IHPSG13_INVX2``, NAND2, INVX2  0.1653 ns     0.1653 ns
same, falling input                  0.1926 ns     0.1926 ns
``RSC_IHPSG13_DFNQX2`` clock to Q    0.2338 ns     0.2338 ns
=================================== ============= =================

The LVS resistors (``lvsres``) of the netlist only mark net splits and are
simulated as 1 mΩ shorts.

The deck drives the macro's own pins. Inputs change at the falling clock
edge, so that the macro's setup (negative at the slow corner) and its hold
of up to 1.38 ns are met at any period above about 3 ns. A first clock edge
with ``A_MEN`` low lets the macro's control settle after the operating
point. The data pattern is alternating bits, and the two addresses are
complements of each other, so every address bit and every output bit
changes between the two reads. A read is correct when each ``A_DOUT`` bit
is within 10% of its rail at the 50% point of the next rising clock edge.
Clock to data is taken from the 50% point of the clock to the 50% point of
each output bit that toggles.

============================ ==============================================
Deck setting                 Value
============================ ==============================================
Corner                       ``mos_ss`` of ``cornerMOSlv.lib``, 125 °C
Supplies                     ``VDD`` and ``VDDARRAY`` 1.08 V
Clock                        7.692 ns, 50% duty, 0.25 ns ramps
Inputs                       0.25 ns ramps, 0.2 ns slew in Liberty terms
``A_DLY``, ``A_BM``          tied to 1
BIST inputs and clock        tied to 0
Output load                  5 fF on each ``A_DOUT`` bit
Addresses, data              0x5A and 0xA5, 0xAAAAAAAAAAAA and complement
Transient                    50 ps maximum step, KLU, trapezoidal
============================ ==============================================

The feasibility deck writes 0xAAAAAAAAAAAA to 0x5A, writes its complement
to 0xA5, reads 0x5A and then reads 0xA5, which is 39.5 ns of simulated
time.

Runs
----

Every run was made from the repository root, where ``characterize.py``
stands for ``python3 scripts/sram_cycle/characterize.py``. S1 and S2 ran
with earlier settings of the script, as the table states, and were stopped
when their rate was clear.

===== ===================================================== ============ =====================================
Run   Command                                               Wall time    Outcome
===== ===================================================== ============ =====================================
M1    ``characterize.py models``                            4.3 s        placements agree, table above
S1    ``characterize.py run 1p256x48 --test feasibility``   17.3 min     stopped at 1.55 ns simulated,
      ``--threads 4``, kit subcircuits, 10 ps step                       7.2 GB resident
S2    ``characterize.py run 1p256x48 --test feasibility``   6.6 min      stopped at 0.37 ns simulated,
      ``--threads 1``, direct placement, 10 ps step                      1.3 GB resident
S3    ``characterize.py run 1p256x48 --test feasibility``   57.0 min     finished, all reads correct
      ``--threads 4``, direct placement, 50 ps step
R1    ``characterize.py read`` on the log of S3             0.6 s        pass, exit 0
R2    ``characterize.py read`` on the log of S1             0.5 s        run did not finish, exit 1
R3    ``characterize.py read``                              0.3 s        wrong bit 17, exit 1
      ``tests/cases/sram_cycle_wrong_bit.log``
S4    ``characterize.py run 1p256x48 --test cycle``         86.4 min     finished, all reads correct
      ``--threads 2``
S5    ``characterize.py run 1p512x64 --test cycle``         57 min       stopped at 3.15 ns simulated
      ``--threads 2``
S6    ``characterize.py run 2p512x32 --test cycle``         57 min       stopped in the operating point
      ``--threads 2``                                                    (dynamic gmin stepping)
===== ===================================================== ============ =====================================

S3 spent about 6 minutes on loading and on the operating point, which
needs gmin stepping because the PSP noise nodes leave the matrix singular.
The transient then ran at about 78 s of wall time per simulated ns, from
about 50 s per ns between edges to 100 s per ns around a clock edge, on
about 1.45 cores.

Results
-------

S3 at the slow corner and 7.692 ns:

===================================== ========== ========== ==========
``RM_IHPSG13_1P_256x48_c2_bm_bist``   S3         Liberty    Datasheet
===================================== ========== ========== ==========
write, write, read, read              correct
clock to data, rising                 4.154 ns   5.336 ns   5.32 ns
clock to data, falling                4.052 ns   5.223 ns   5.21 ns
spread over the 48 bits               < 0.1 ps
===================================== ========== ========== ==========

S4 ran the cycle deck of the same macro at 7.692 ns, with the script of
commit ``de749f0``: write the complement to 0x5A and to 0xA5, read 0x5A, write the
pattern to 0x5A, read it in the next cycle, then read 0xA5. Every read was
correct and settled before the next edge, the read right after its write
included, with 3.96 to 4.15 ns from clock to data. S5 and S6, the same deck
on the other two macros beside S4, were stopped after 57 minutes: the
512x64 macro had simulated 3.15 ns of 55 ns, and the two-port macro had not
left its operating point.

The Liberty figures are its tables at 0.2 ns clock slew and 5 fF. Lines from
the log of S3:

.. code-block:: text

   sram_cycle read port=a edge=3 at=31.7680 sample=39.4600 toggles=1 expect=0101...0101
   da3_0               =  4.154305e-09 targ=  3.592231e-08 trig=  3.176800e-08
   da3_7               =  4.052252e-09 targ=  3.582025e-08 trig=  3.176800e-08
   1p256x48_slow_feasibility_7.692: pass, clock to data rise 4.154 ns (a3_0), fall 4.052 ns (a3_7)

The simulated access is about 1.2 ns faster than the Liberty's and equal
on every bit to within 0.1 ps. The CDL netlist is the schematic and holds
no wiring, so the bit lines, word lines and output routing carry only
their transistors' capacitance. A shortest period found on these netlists would
be optimistic by about as much, and could not replace the provider's
figure.

The netlists of the other two macros are larger, so their runs would be
slower in proportion:

===================================== ============ =============== =============
Macro                                 Transistors  LVS resistors   CDL lines
===================================== ============ =============== =============
``RM_IHPSG13_1P_256x48_c2_bm_bist``   87,288       37,175          6,393
``RM_IHPSG13_1P_512x64_c2_bm_bist``   215,806      98,716          6,451
``RM_IHPSG13_2P_512x32_c2_bm_bist``   153,912      98,752          6,426
===================================== ============ =============== =============

At the rate of S3, one deck of the cycle test (six accesses, 55 ns) takes
about 1.3 hours for the 256x48 macro, about 3 hours for the 512x64 macro
and about 2 hours for the two-port macro. Splitting the interval from the
access time to 7.692 ns down to 0.1 ns takes four rounds of two runs per
macro and corner after the run at 7.692 ns, so the slow corner of the three
macros and the two-port separation need about 40 hours with two runs at a
time.

The script holds the decks for that sweep: ``--test cycle`` for write then
read of the same address and read then read of opposite data,
``--test same`` with ``--offset`` for the two-port macro with the read on
port B a given time after the write on port A, and the commands ``period``
and ``separation``, which split an interval whose lower end is taken to
fail. The same-edge case of the two-port macro is ``--test same`` with no
offset. None of these was run.

The reader fails when a run did not finish, when ngspice reports an error
or an aborted analysis, when a sample or a clock-to-data measurement is
missing and when a read returns wrong or unsettled data. It failed on the
unfinished log of S1 (R2) and on ``tests/cases/sram_cycle_wrong_bit.log``
(R3), the measurements of S3 with bit 17 of the last read set high:

.. code-block:: text

   $ scripts/sram_cycle/characterize.py read tests/cases/sram_cycle_wrong_bit.log
   1p256x48_slow_feasibility_7.692: FAIL (1), clock to data rise 4.154 ns (a3_0), fall 4.052 ns (a3_7)
     1p256x48_slow_feasibility_7.692: port a edge 3 bit 17: read 1.080 V, expected 0

Two-port separation in the design
---------------------------------

The channel writes a word through port A at the ``clk_core`` edge after
``write_enable`` is set, makes the new write pointer public one core cycle
later, and samples it on ``clk_nand``. The read is issued on the next
``clk_nand`` edge and reaches port B one ``clk_nand`` period after that.
The RTL therefore keeps six or seven core cycles between the write edge and
the read edge of the same word, 46.2 or 53.8 ns at 7.692 ns against 52.2
or 60.9 ns at 115 MHz. This was read from the RTL and not simulated.

Not checked
-----------

* The shortest period of each macro, the cycle test of the 512x64 and
  two-port macros (S5 and S6 were stopped), the typical corner and the
  two-port separation. Only the 256x48 macro read a word in the cycle after
  its write (S4).
* Addresses other than 0x5A and 0xA5, other data patterns and the bit mask.
* Wiring parasitics, which the schematic netlist does not hold.
* The skewed corners ``mos_sf`` and ``mos_fs``, mismatch and supply droop.
  Only ``mos_ss`` of the slow set was simulated.
* The fast corner, including the question of the macros' -55 °C models
  beside cells timed at -40 °C.
* The macro's input setup and hold, since the deck changes its inputs at
  the falling edge.
