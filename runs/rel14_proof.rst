Release 1.4 proof and completed bench
=====================================

Release 1.4 is handed to the SoC in place of release 1.3, so its function
must equal release 1.3's. This record covers the sequential proof of the
1.4 RTL against the 1.3 RTL, the completed testbench ``tb/complete``, the
faults and mutants that it was run against, and the sign-off runs S1 and S2
of releases 1.4 and 1.3 on it, made on their existing layouts.

The first proof's counterexample
--------------------------------

The first proof ended NOT-EQUIVALENT in frame 6 at
``u_desc_table.u_table.u_macro.A_DIN[34]`` (*Release 1.4 runs*). Its input
frames are kept in ``tests/cases/proof/rtl_proof_1v4_frame6.txt`` (and the
frame-8 trace of a later trial beside it), written by
``scripts/proof_trace.py``. ``make proof-replay`` drives the same inputs
into the 1.3 and 1.4 RTL in simulation, once with each clear ending after
the clock edge of its frame and once before it, and prints the SRAM pins
and every output in each frame. In this session's run (55 s) no frame of
either mode differed between the two releases.

The cause was the proof's reading of a clock edge at which a clear ends.
The synchronized clears end at a clock edge, and a 1.4 gate that is open
while its registers' reset is asserted passes that edge. The proof let the
descriptor table's write-data register of release 1.4 load its D input
there, where release 1.3's register held, and the difference showed at
``A_DIN`` while the macro was not enabled. In simulation, and in the block
wherever recovery and removal are met, no register loads at that edge. The
proof now reads such an edge as holding (``race: hold``). The difference
was neither a real fault nor the journal read of review row R39.

The proof
---------

``make rtl-proof-1v4`` takes as golden the release 1.3 RTL that
``make eco13-src`` builds, with ``tests/cases/proof/release-1.3_dropped_read.patch``
applied, which removes the journal read that release 1.4 no longer makes
(row R39: a commit read started in a rewind cycle, dropped by the rewind
before it is decoded, so its data reach only the capture registers and are
overwritten before any decode). The candidate is the 1.4 synthesis, which
the sign-off command proves equal to the 1.4 RTL, with its synthesis stages
as hints. The job (``tools/rtl_proof_1v4.yaml``) compares the outputs and
the SRAM pins with free registers, from a reset of all three resets held for
two ticks, with ``scan_en`` and ``scan_mode`` held low, each clock gate read
as an enable, and a register taken to hold at an edge that ends its clear.

=========================================== ============== ======== =============================================
Input                                        Verdict        Time     Where
=========================================== ============== ======== =============================================
1.4 synthesis                                EQUIVALENT     about    unbounded; the certificate was checked
                                                            1 min
``rel14_read_word_gate_term.patch``          NOT-EQUIVALENT 2.5 min  ``reg_rdata[0]``, a register read of the
(decoded-word gate without the fetch and                             journal returning the last commit's words
register term; ``make rtl-proof-1v4-bad``)
``rel14_stage_entry0_gate.patch``            INCONCLUSIVE   1,301 s  mutant 28, which has no reachable effect
(mutant 28)                                                          (review row R45)
``rel14_tail_gate_term.patch``               INCONCLUSIVE   1,182 s  budget spent
``rel14_skid_gate_term.patch``               none           n/a      the run was cut off before a verdict
=========================================== ============== ======== =============================================

The verdict line of the proof, from a working copy at commit ``90a1f83``
(run S1 gave the same verdict)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode replace, with registers free (not paired one to one), assuming
    inputs held at constants: scan_en=0, scan_mode=0; the run starts from a
    reset, no tick of any clock counted: rst_core_n=0, rst_in_n=0,
    rst_reg_n=0, all at once; the golden powers up in whatever state serves;
    race: hold ...; golden_x: dont_care ...; control_rule: off ...;
    clock_gates: as_enables ...; boxes, compared at their pins alone: 7

CI runs the proof and its bad input, and ``make signoff-1v4`` runs both
before the sign-off command. Review row R31 is closed.

The completed bench
-------------------

``tb/complete`` began as a copy of the locked bench ``tb/release-1.3``
(commit ``dadf18e``) and was only added to: against ``tb/release-1.3`` the
testbench gains 544 lines and keeps every line, four test calls being placed
under ``+added_only``; the reference model and the journal SRAM model are
unchanged. The twelve runs keep their plusargs, and the map rounds follow
the older rounds of four runs. ``+no_map_rounds`` gives the runs of the
release 1.3 bench. Both sign-off configurations take the completed bench.

==================================== ==================================================== ==================================
Round (run)                           Case, from *Afyon-RBC interface*                     Fails on (1.4 RTL, ``+added_only``)
==================================== ==================================================== ==================================
``mapped_replay_round`` (flash_fault) finding P7: a replay that passes an index mapped      ``rel14_mapped_fetch_not_skipped``
                                      out after the checkpoint                             (stream not committed)
``replay_commit_round`` (flash_fault) a replay's commit read meeting stuck cells            no separate fault
``suspect_rounds`` (dram_fault)       a second failing word behind a suspect;              ``rel14_suspect_kept_on_clean_read``,
                                      ``MAP_FULL`` at a failure with the map full           ``rel14_map_full_not_flagged``
``map_reset_round`` (reset_core)      map and suspect kept through ``rst_reg_n`` and       ``rel14_mapped_fetch_not_skipped``
                                      ``rst_in_n``, cleared by ``rst_core_n``              (recording stops)
``map_write_round`` (regs)            a host write that maps the index a pointer stands    ``rel14_map_write_cannot_free``
                                      on, and one that frees an entry
``full_journal_round`` (regs)         duplicate entries, the 511 - n rule with four        ``rel14_records_limit_no_map``,
                                      entries and a full journal                           ``rel14_mapped_stage_not_skipped``
==================================== ==================================================== ==================================

The staging of a record at a mapped index, release 1.3's fault kept until
now as a miss, is placed: with the journal full and extents waiting, the
full-journal round fails on it at the NAND port (``nand0 beat 1048 (address
000418): 10000204, expected 10000203``). The finding P7 is also a check of
the protocol models (finding M13, *Protocol models*). All twelve runs pass
on the 1.3 copy and on the 1.4 RTL (about 55 s together on one core each,
built at -O0).

One round was mended on the way: the map-write round sent three segments of
4 to 12 words and waited for three commits, but an odd segment shares its
extent with the next, and in the regs run the round waited for a commit
that the reference model rightly never expected, until the watchdog. It now
sends segments of four words.

Mutant 28 of release 1.4 stays uncaught. It rewrites staging entry 0 only
while all four entries are full with the head at entry 0, and the RTL never
holds more than three staged extents (the bound is worked through under
review row R45). No test can catch it, and it is not a project fault. A
probe, a scratch copy of the bench with a monitor of the journal's staging
count through the 1.4 hierarchy, was run once on the twelve runs: the count
reached 3 in the regs run (the full-journal round) and 1 in every other run,
and never 4. The probe is not kept, and it proves nothing beyond these runs.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's figures on the completed bench (runs S1 and S2)
against those on the locked release 1.3 bench (runs E5 and R1):

============================== ================= ================= ================= =================
Figure                         1.3, locked bench 1.3, completed    1.4, locked bench 1.4, completed
============================== ================= ================= ================= =================
coverage, lines and branches   99.8%, 99.4%      99.8%, 99.4%      100%, 99.6%       100%, 99.6%
mutants caught, all            100%              100%              96.7%             96.7%
mutants caught, control        75%               75%               70%               70%
project faults caught          3 of 3            8 of 8            4 of 4            9 of 9
============================== ================= ================= ================= =================

The map rounds reach no line or branch that the older rounds missed, and
the mutants that the command draws are the same. The control survivors are
the six of 1.4 and five of 1.3 that *Bench runs* reads with the reason that
neither the ports nor a placed upset can show them (section Error injection
and remaining survivors), and the one survivor of the whole draw of 1.4 is
mutant 28. No new test reaches them.

Runs S1 and S2
--------------

Run S1 is ``make signoff-1v4`` as one command in a fresh clone of commit
``25dab61``, with the lock folder beside it and an empty build folder, at
four layout threads and eight sign-off cores. It ran in 3,555 s, beside the
function checks of a CI trial for part of the time. It rebuilt the layout
of run R1 exactly (DEF ``c600bc9b…95fc``), passed every own check, ran the
proof against release 1.3 (EQUIVALENT) and its bad input (NOT-EQUIVALENT),
and ended::

    PASS  bench        19 of 19 items passed, 1490 s
    PASS  gatesim      24 of 24 items passed, 1550 s
    PASS  coverage     3 of 3 items passed, 1371 s
    PASS  mutants      2 of 2 items passed, 1788 s
    PASS  faults       9 of 9 items passed, 992 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_1v4: 32 passed; not applicable: frozen, levels
    rtl-proof-1v4: verdict EQUIVALENT, exit 0, expected EQUIVALENT
    rtl-proof-1v4: verdict NOT-EQUIVALENT, exit 1, expected NOT-EQUIVALENT

Run S2 is ``make signoff-1v3`` as one command in a fresh clone of commit
``44568f8``, with the lock folder beside it and an empty build folder, at
four layout threads and eight sign-off cores, in 3,541 s. It rebuilt
releases 1.0, 1.1 and 1.2 with their recorded DEF hashes (``build/flow/7_eco.def:
OK``, ``build/eco/8_patch.def: OK``, ``build/eco12/9_metal.def: OK``), made
and proved the 1.3 patch (350 compare points, closed in round 3), rebuilt
the patch stage's DEF (``c1460342…ae10``), passed every own check and
ended::

    PASS  frozen       6 of 6 items passed, 476 s
    PASS  bench        19 of 19 items passed, 1147 s
    PASS  gatesim      24 of 24 items passed, 1365 s
    PASS  coverage     3 of 3 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1652 s
    PASS  faults       8 of 8 items passed, 838 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS afyon_rbc_1v3: 33 passed; not applicable: levels

The completed bench passed every run on both releases' RTL and on their
synthesized and final netlists (the ``bench`` and ``gatesim`` checks), so no
test is listed as failing and there is no ``tb/pending``.

Rebuild of releases 1.0 to 1.3
------------------------------

The first rebuild of this job stopped at release 1.1's patch:
``u_journal.replay_remaining[8]$_DFFE_PN0P_/D differs in simulation but is
not listed as changed``. eqcheck's comparison of the two syntheses listed
113 or 114 differing points while bench builds loaded the machine, and 141
with the machine idle, the count of the original run. Release 1.1's patch
now adds the points that simulation separates to the list, which gave the
141 points, the same five rounds and the recorded DEF under load. With the
same option release 1.3's patch did not converge in eight rounds, so it
keeps eqcheck's list alone. Under load that list held 320 or 321 points and
the patch stopped on ``u_journal.append_index[3]``; with the machine quiet,
in run S2, it held 350 points and the patch closed in three rounds, as
recorded for release 1.3. Release 1.3's patch therefore needs a machine
without other heavy jobs (*Tools*, section Release 1.1 patch).

Not checked
~~~~~~~~~~~

Review rows R42 to R44, R46 and R47 name cases that the completed bench
still misses: an append in the rewind cycle (the tail gate's clear term), a
map entry at the checkpoint's own index, a clean read of the suspect index
while it is valid, the suspect index in ``MAP_STATE`` bits 24:16, and the
511 - n rule with one to three entries. No separate fault shows the
replayed commit read meeting stuck cells.
