Releases 1.2 and 2.3: rst_n and the crossings
=============================================

Releases 1.2 (the 115 MHz part) and 2.3 (the 125 MHz grade) mend two faults that show at the ports of releases 1.1
and 2.2 and lie in RTL that every release shares (the plan, Releases 1.2 and 2.3). This record gives the faults as
the bench found them, the change's two forms, the layout runs that decided something, and the sign-off runs. All
runs are of the working build with four threads.

The faults at the ports
-----------------------

The two runs of ``tests/gen_reset_cases.py`` (``eco/cases``) were first run alone on the RTL of releases 1.1 and
2.2 under each release's configuration (``--only bench``):

===================== ================================================ ================================================
run                   release 1.1 (8.695 ns)                           release 2.2 (8.000 ns)
===================== ================================================ ================================================
bist_answer_reset     BIST_STATUS all zero (done 0) from offset 10,302  the same from offset 10,307
capture_reset         rows 0 to 8 kept with CTRL 0 (columns 10 to 20,   rows 0 to 9 kept (columns 10 to 21, count 30)
                      count 27)
===================== ================================================ ================================================

.. code-block:: text

   fail run/test=bist_answer_reset: BENCH FAIL at 8356090.805 ns (clk cycle 960912): BIST_STATUS bits 3:0 are
     0000, expected 0001 under mask 1011
   fail run/test=capture_reset: BENCH FAIL at 23218.320 ns (clk cycle 2670): unexpected stream word
     000000200a05001b (channel 0 rows 0..8 columns 10..20 count 27), channel 0 already gave its 0 expected words

The first window of ``bist_answer_reset`` (offsets 10,230 to 10,399, 170 starts) ran 33 s at RTL; the answer turned
from aborted to the run's own result at offset 10,302 (8.695 ns) and 10,307 (8.000 ns). The window was cut to the
crossing with a margin on either side. Sign-off allows twelve bench runs, so both runs follow a run of
``tests/cases`` in the same simulation (``+then=``), after ``bist_registers`` and ``crossing_resets``.

The change, first and second form
---------------------------------

The first form (``0480307``) made the status an answer register, loaded in the edge that raises ``start_ack`` and
not reset, and kept CTRL's ``clk`` copy through ``rst_n``, with the ring reset's synchronizer no longer cleared by
it. Both runs passed on it. A review (doc/design_review.rst, Releases 1.2 and 2.3 review) then found CTRL written
while ``rst_n`` is low 7 or 8 ready cycles late in ``clk`` (R2, a fault), a reload of the answer that a slow
``tck`` could still be copying (R1, answers lost from a ``tck`` of 86 ns in its unit bench), and a run that could
not tell the run's own answer from an empty one (R4: a mend that forced done to 1 passed).

The second form (``c4f8893``) offers an answer made again after ``rst_n`` while its request is up
(``answer_pending``, with the start synchronizer out of ``rst_n``), and lets the copy follow CTRL through a
synchronizer of its own until the first transfer after the release. ``bist_answer_reset`` now has three stuck
bits and takes either the aborted answer with every field zero or the run's own result exactly (a bench patch
on each release's bench), over offsets 10,280 to 10,349; ``capture_reset`` adds CTRL written to 0 and to 1 while
``rst_n`` is low.

========================== ============================== ============================== ===========================
run, second form           1.1 RTL, mended bench          1.2                             2.3
========================== ============================== ============================== ===========================
bist_answer_reset          done 0 at offset 10,302         pass                            pass
capture_reset              rows 0 to 8 kept with CTRL 0    pass                            pass
forced-done mend (2.2)     fails at the first answer met   n/a                             n/a
========================== ============================== ============================== ===========================

``make reset-runs-before`` repeats the first column for both releases. The bench of each release, lock, design and
bench as CI runs them, passes 17 of 17 items.

Layout runs
-----------

============================== ===================================================== ==========================================
run                            result                                                what followed
============================== ===================================================== ==========================================
1.2 first form, first ECO      stopped: the ECO could not move the input of a hold   the ECO lifts and restores the hold on a
                               cell on ``m_axis_tdata[11]``, held by the shift stage cell whose input it moves
1.2 first form, ECO            partition 78 of 78 timing items; top hold -0.027 ns   ``SELECT_DELAYS`` 0: the select flops'
                               at the fast corner, ``m_axis_tready`` to              clock leaves out the ECO's two delay
                               ``ready_seen`` and its clone                          buffers
1.2 first form                 top 90 of 90; whole sign-off of the partition PASS    the top's strip held at 7,086.24 um
                               (31 checks), of the top FAIL on its die area,         (``--die-length``)
                               6,494,800 um2 against 6,474,000 at most (its region
                               sized from its own netlist), and on levels (the RTL
                               changed to the second form under it)
2.3 first form, first          partition 15.34 mW, setup +0.582 ns, shift hold       two delay cells on each scan input
                               -0.017 ns from ``scan_in[2]`` into                    (``SCAN_IN_DELAY_COUNT``)
                               ``u_regs.snap_copy[50]``; top 90 of 90, +0.310 ns
2.3 first form, two cells      partition 15.34 mW, +0.432 ns, hold +0.019 ns; the    ``SETUP_KEEP`` in the balance stage
                               top, laid out again on the new views, -0.010 ns from
                               a lane's ``head_valid`` into the queue's staging
                               register, which the balance stage had raised 0.63 ns
2.3, ``SETUP_KEEP`` 0.3        -0.010 ns on the same path: two chains each passed    0.65 ns (0.3 ns kept, 0.35 ns for a first
                               their aim by about 0.3 ns                             stage's overshoot)
2.3, ``SETUP_KEEP`` 0.65       the path +0.48 ns; worst +0.197 ns, ``u_channel1``'s  ``flow/setup_repair.tcl`` after the
                               scan output into the lockup latch                     balance stage
                               ``scan_lockup_4_in``, under the 0.2 ns goal
2.3, setup repair              +0.219 ns (8 cells resized, 11 nets routed again)     kept
1.2 second form, first ECO     stopped: the next entry's valid runs through two      the ECO follows every buffer that drives
                               buffers in the new top (FLW-0977)                     the valid alone
1.2 second form                partition 16.93 mW, +0.763 ns, hold +0.042 ns; top    the port's input buffer a delay cell in
                               +0.773 ns, hold +0.026 ns, strip 7,086.24 um; port    its place (``READY_INPUT_CELL``), with
                               skew 0.657 ns (at most 0.5): without the select       release 1.1's select clock
                               clock's delays ``ready_seen`` ran ahead of the port
                               registers' mean
1.2, input delay cell          top 90 of 90 timing, 44 of 44 clock items; the        ``CAP_MARGIN`` 15 in the partition, as
                               partition's whole sign-off failed its electrical      for release 2.2
                               check alone: 326.6 fF on a merge register's output
                               (at most 300 fF), 30 other checks passed
1.2, ``CAP_MARGIN`` 15         partition 37 of 37 electrical, 78 of 78 timing,       signed off (below)
                               +0.519 ns, hold +0.037 ns, 16.89 mW; top 90 of 90,
                               44 of 44 clock items, +0.512 ns, hold +0.012 ns
2.3 second form                partition 15.52 mW, +0.312 ns, hold +0.075 ns; top    both levels signed off; the clock targets
                               +0.284 ns, hold +0.053 ns                             fail 5 of 60 (below)
1.2, delay cell held           frozen 5 of 5: the swap kept the mirrored cell's      whole sign-off of the top PASS; flat
                               right edge, and the repair's own legalization had     timing then failed its budget of the
                               moved the wider cell one row down; now placed at the  group means, 0.318 ns from
                               buffer's corner and locked through the repairs; top   ``u_channel0`` to the top (0.3 allowed)
                               +0.507 ns, hold +0.0129 ns
1.2, ``u_channel0`` clock      flat timing 72 of 72, group means within 0.254 ns     kept
buffer                         (``u_channel3`` to the top); hold into ``u_channel0``
                               0.059 ns at the fast corner (0.079 before); frozen 5
                               of 5, 270 cells added
2.3, ring aims with the bound  the stage's last extraction: top ``clk`` 2.339 to     the bound dropped
(stage only)                   3.137 ns, six registers still held under the floor
2.3, ring aims, no bound,      the stage's last extraction: top ``clk`` 2.602 to     a target of 0.45 ns, for the 0.15 ns that
sizing to 0.3 ns (stage only)  3.136 ns; the lanes' ``head_valid`` paths into the    the stage's own timing reads optimistic
                               staging registers sized to 0.3 ns on its own timing
2.3, ring aims, no bound,      clock targets 60 of 60 (top ``clk`` spread 0.521 ns   kept
sizing to 0.45 ns              slow, 0.254 fast, 0.355 typical; ``u_channel3``'s
                               ``ring_clk`` +0.228 ns from its ``clk``, partitions'
                               ``ring_clk`` means within 0.240 ns); flat timing 72
                               of 72 (+0.311 ns); sign-off +0.337 ns, hold +0.042
                               ns; 32 cells resized
============================== ===================================================== ==========================================

The two 2.3 runs marked "stage only" were judged on the balance and sizing stages' own reports, not by sign-off.

The setup repair's own timing read the latch path of the first 2.3 top 0.15 ns more optimistic than sign-off
after the resize (0.369 against 0.219 ns); its target is 0.45 ns for that reason.

The ready delay cell moved because ``swapMaster`` keeps a mirrored (MY) cell's right edge, so the wider cell
overlapped its left neighbour, and the ECO's ``repair_design`` legalizes what overlaps: it moved the cell one row
down, although it was held against repair. The flat budget miss of release 1.2's top comes from the tree stage,
which balanced the partitions' pins on the tree builder's estimate (top 4.303 ns, partitions 4.22 to 4.27 ns);
extracted, the top's registers read 4.885 ns and the partitions' 4.567 to 4.692 ns. Release 1.1's release run read
its group means within 0.207 ns (runs/signoff-release.rst).

With the changed scripts, release 1.1's ECO rebuilt byte for byte (its DEF and netlist compared with the build
before the changes, after each change to ``flow/eco_place.tcl``), and ``make GRADE=125 REV=21 compare-2.1`` found
25 of 25 layout files of releases 2.0 and 2.1 the same after the changes to the balance and shift-hold stages;
after the balance stage's ring aims, release 2.0's balanced top came out byte for byte as before. The floorplan's
new option changes nothing where it is not given.

Sign-off runs
-------------

Whole sign-off runs, one at a time: those of the working build, and the release runs, each a ``make signoff-1.2``
or ``make signoff-2.3`` on a clean clone with an empty build folder of its own (not linked to the working build),
four threads, after a ``make rev12`` or ``make rev23`` in the same clone. The clones' layout files (DEF, GDS and the
top's netlist, both levels) were compared with the working build's and are the same byte for byte.

================================ ===================================================================================
run                              result
================================ ===================================================================================
``fre_channel_23`` (``c4f8893``) SIGNOFF PASS, 31 checks; the partition is unchanged since
``swingle_fre_23`` (``c4f8893``) SIGNOFF PASS, 32 checks; clock targets 55 of 60 (below)
``fre_channel_12`` (``0480307``) SIGNOFF PASS, 31 checks (the first form, superseded)
``fre_channel_12`` (``3f515dc``) FAIL on electrical alone (326.6 fF on ``u_backend.u_merge.capture_b_q[10]``), 30
                                 checks passed; mended by ``CAP_MARGIN`` in ``300bcc9``
``swingle_fre_12`` (``0480307``) FAIL on goals (die area) and levels, 30 checks passed (the first form, superseded)
``fre_channel_12`` (``300bcc9``) SIGNOFF PASS, 31 checks (DRC with the kit's extra rules in 2,416 s, LVS, frozen 4
                                 of 4 against release 1.1's partition, record 26 of 26; +0.519 ns, hold +0.037 ns,
                                 16.89 mW); the partition is unchanged since
``swingle_fre_12`` (``300bcc9``) FAIL on frozen placement (below), 27 checks passed before its DRC
``swingle_fre_12`` (``f38eeec``) SIGNOFF PASS, 32 checks in 40 min (DRC 2,386 s; frozen 5 of 5, goals 6 of 6 with
                                 cells moved 0 and resized 1, IR drop 0.716%); of its 14 own steps 13 passed and
                                 flat timing failed the group means' budget (0.318 ns), mended in ``151e5af``
release run of 2.3 (``7c7ee74``) ``make signoff-2.3`` 20:20 to 21:48, 26 of 26 steps pass: SIGNOFF PASS on
                                 ``fre_channel_23`` (31 checks: DRC with the kit's extra rules 2,420 s, LVS, frozen
                                 4 of 4 against release 2.0's partition, goals 3 of 3 with 15.517 mW and +0.312 ns,
                                 record 26 of 26; hold +0.075 ns, IR drop 0.028%) and ``swingle_fre_23`` (32 checks:
                                 extra DRC rules 2,151 s, LVS, gate-level simulation 24 of 24, frozen 4 of 4, goals
                                 4 of 4 with 67.606 mW and +0.337 ns, levels, record 26 of 26; hold +0.042 ns, IR drop
                                 0.313%); flat timing 72 of 72 (+0.311 ns with the 0.2 ns floor, hold +0.054 ns);
                                 clock targets 60 of 60; hold cells 1.14% and 3.54%; gate-level runs, triage,
                                 boundary timing, stream ready, spares, scan inputs, gate test enables, power
                                 breakdown, ``reset-runs-before`` and every fail test. ``make handoff-2.3``: 114
                                 files, manifest naming ``7c7ee74``
release run of 1.2 (``111f4e5``) ``make signoff-1.2`` 21:54 to 23:08, 16 of 16 steps pass: SIGNOFF PASS on
                                 ``fre_channel_12`` (31 checks: DRC with the kit's extra rules 2,012 s, LVS, frozen
                                 4 of 4 against release 1.1's partition, goals, record 26 of 26; +0.519 ns, hold
                                 +0.037 ns, 16.89 mW, IR drop 0.024%) and ``swingle_fre_12`` (32 checks: extra DRC
                                 rules 2,034 s, LVS, gate-level simulation 24 of 24, mutants, frozen 5 of 5, goals 6
                                 of 6 with 270 cells added, 0 moved, 1 resized and 372 nets routed again, levels,
                                 record 26 of 26; +0.507 ns, hold +0.013 ns, the block 75.14 mW, IR drop 0.717%);
                                 flat timing 72 of 72 (group means within 0.254 ns, setup +0.552 ns, hold +0.013 ns);
                                 floorplan and scan, hold cells 0.98% and 4.48%, gate-level runs, triage, boundary
                                 timing, stream ready, ``reset-runs-before`` and every fail test.
                                 ``make handoff-1.2``: 110 files, manifest naming ``111f4e5``
================================ ===================================================================================

Release 2.3's release run, the top's sign-off and clock targets:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 185 s
   PASS  frozen       4 of 4 items passed, 219 s
   PASS  gatesim      24 of 24 items passed, 356 s
   PASS  lvs          11 of 11 items passed, 970 s
   PASS  drc          3 of 3 items passed, 2151 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS swingle_fre_23: 32 passed; not applicable: rebuilt, faults
   PASS spread func/slow_1p08V_125C top: clk 0.5210 ns (at most 0.6), 2.5737 to 3.0947
   PASS ring func/slow_1p08V_125C u_channel3: ring_clk mean +0.2279 ns from clk (at most 0.3 either way)
   PASS ring strip func/slow_1p08V_125C: partitions' ring_clk means within 0.2399 ns (at most 0.3), u_channel2 at
     2.6958, u_channel3 at 2.9357
   clock tree: 60 passed, 0 failed

Release 1.2's release run, the top's sign-off and flat timing:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 179 s
   PASS  gatesim      24 of 24 items passed, 230 s
   PASS  mutants      2 of 2 items passed, 745 s
   PASS  lvs          11 of 11 items passed, 793 s
   PASS  drc          3 of 3 items passed, 2034 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS swingle_fre_12: 32 passed; not applicable: rebuilt, faults
   PASS spread func/slow_1p08V_125C: 0.2536 ns (at most 0.3), u_channel3 at 4.6311, top at 4.8847
   flat timing: 72 passed, 0 failed

On ``c4f8893`` the clock targets had failed 5 of 60 (top ``clk`` spread 0.787 ns slow, 0.358 ns fast and
0.518 ns typical; ``u_channel3``'s ``ring_clk`` 0.326 ns after its ``clk`` and 0.373 ns from ``u_channel2``'s). The
balance stage's setup bound had left the four lanes' ``head_valid`` and the arbiter's two ``last`` registers up to
0.35 ns under the floor, and the earliest of the top's registers sets the spread; ``u_channel3``'s ``ring_clk`` pin
read 2.887 ns in the stage's first extraction against 2.14 to 2.51 ns for the other partitions, late from the tree
stage. The layout of ``d3f6dc5`` raises the other partitions' ``ring_clk`` to it and ``u_channel3``'s ``clk`` towards
it, and lets the sizing stage take the setup paths (Layout runs).

Release 1.2's top on ``300bcc9`` failed the frozen check's placement item:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 207 s
           fail placement: 1 changes: input3754 (was 6363.36 15.12 MY, is 6361.44 11.34 R180)

On ``f38eeec`` the whole run passed, and of its 14 own steps 13 passed; flat timing failed:

.. code-block:: text

   FAIL spread func/slow_1p08V_125C: 0.3178 ns (at most 0.3), u_channel0 at 4.5669, top at 4.8847
   flat timing: 68 passed, 4 failed

The same item failed in the other three modes. On ``151e5af`` (``--only`` sign-off runs of the working build and
flat timing on them) it read 0.2536 ns, ``u_channel3`` at 4.6311, with 72 of 72, frozen 5 of 5 and 90 of 90
timing items; that layout is the one of release 1.2's release run.
