Release 1.3 runs
================

Release 1.3 is a functional ECO in the base layers on the routed database of
release 1.2. It maps out journal words that fail twice (*Afyon-RBC plan*,
sections Release 1.3 and Release 1.3 implementation). This record covers the
patch and its stage as they were brought up, the runs of the sign-off
command on the working copy, and run E5, the release run.

Patch and stage
---------------

Each attempt below was judged by the stage's own log and, from attempt 4
on, by the sign-off command on the stage's database.

======= =============================================== ==================================================
Attempt Change                                          Result
======= =============================================== ==================================================
1       cone copy as in release 1.1, 8,192 random       the proof refused points in all eight rounds; with
        patterns                                        65,536 it closed in three rounds
2       new cells at the mean of their neighbours       global route 344% of the tracks near
                                                        (648, 907) µm, 13,325 markers after detailed
                                                        routing, no extraction
3       new cells spread by the global placer to a      router 0 markers, setup +0.53 ns and hold
        density of 0.6, release cells fixed             +0.08 ns on the stage's extraction
4       as 3 (sign-off on the working copy)             ``parasitics`` failed (349 nets, new register
                                                        names not escaped) and ``grid`` failed (216,332
                                                        supply pins open, no supply rules in the
                                                        database read from a DEF)
5       names escaped, supply rules given               ``grid``, ``parasitics``, ``slack``, ``frozen``,
                                                        ``routing`` and ``lvs`` passed; the LEF check
                                                        failed, because the map registers read three
                                                        unread inputs (``reg_wdata`` bits 22, 23, 31),
                                                        whose LEF pins gained antenna figures
6       map fields moved to write-data bits 19:0        81 new flops in place of 87, LEF equal to
                                                        release 1.0's, every own check passed
======= =============================================== ==================================================

A trial of a setup repair on the routed extraction, with a margin of 1.0 ns
on the new cells, took the stage's worst setup slack from 0.524 to 0.566 ns
only, because the worst path runs mostly through held release cells, and it
was left out.

The stage of attempt 6 on its own output (``make map-patch-repeat``) gave the
same DEF, ``c1460342…ae10``, in the working copy, at four and at eight threads.

Kit's extra DRC rules
~~~~~~~~~~~~~~~~~~~~~

The 1.3 layout (DEF ``c1460342…ae10``) was checked once with the kit's extra
rules, in a whole sign-off run without the release bars on the working copy
(``signoff run signoff/afyon_rbc_1v3.toml -D e13_dir=build/eco13b -j 8``,
in which ``drc`` takes the extra rules): 862 rules, 0 markers, 1,868 s. The
density rules were not checked.

Project faults
~~~~~~~~~~~~~~

The first sign-off run on the working copy planted three faults. Release
1.1's fetch gating and release 1.2's discard, carried into the 1.3 copy,
were caught by the bench. The third, a journal that stages a record at a
mapped index (``tests/cases/faults/eco13_mapped_stage_not_skipped.patch``),
was not: ``no item of bench went from pass to fail``. The staging index
reaches a mapped index only in the cycle after a staging, while the journal
encodes the record and no new staging can start, and it steps on in that
same cycle. Right after a rewind the staging queue is empty, and the ring is
empty when the host writes the map, so no staging waits either. The gate on
the start of a staging is therefore shown by no test, and rests on the
proof of the netlist against the RTL, and that fault stays in the folder as
a miss. The configuration plants in its place a read scheduler that neither
waits at nor steps over a mapped index
(``eco13_mapped_fetch_not_skipped.patch``), which the bench catches in
``dram_fault``, ``flash_fault`` and ``reset_core``::

    dram_fault       [560324000] BENCH FAIL dram-fault recovery 3 at journal record 131, met first by a fetch
                     in normal reading, two stuck cells of bank 0: recording stops, CKPT_SEQ reads 10000192
                     and does not pass segment 10000195
