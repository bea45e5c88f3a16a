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
1.2 first form, first ECO      stopped: the ECO could not move the input of a hold    the ECO lifts and restores the hold on a
                               cell on ``m_axis_tdata[11]``, held by the shift stage   cell whose input it moves
1.2 first form, ECO            partition 78 of 78 timing items; top hold -0.027 ns     ``SELECT_DELAYS`` 0: the select flops'
                               at the fast corner, ``m_axis_tready`` to               clock leaves out the ECO's two delay
                               ``ready_seen`` and its clone                           buffers
1.2 first form                 top 90 of 90; whole sign-off of the partition PASS     the top's strip held at 7,086.24 um
                               (31 checks), of the top FAIL on its die area,          (``--die-length``)
                               6,494,800 um2 against 6,474,000 at most (its region
                               sized from its own netlist), and on levels (the RTL
                               changed to the second form under it)
2.3 first form, first          partition 15.34 mW, setup +0.582 ns, shift hold        two delay cells on each scan input
                               -0.017 ns from ``scan_in[2]`` into                      (``SCAN_IN_DELAY_COUNT``)
                               ``u_regs.snap_copy[50]``; top 90 of 90, +0.310 ns
2.3 first form, two cells      partition 15.34 mW, +0.432 ns, hold +0.019 ns; the     ``SETUP_KEEP`` in the balance stage
                               top, laid out again on the new views, -0.010 ns from
                               a lane's ``head_valid`` into the queue's staging
                               register, which the balance stage had raised 0.63 ns
2.3, ``SETUP_KEEP`` 0.3        -0.010 ns on the same path: two chains each passed     0.65 ns (0.3 ns kept, 0.35 ns for a first
                               their aim by about 0.3 ns                               stage's overshoot)
2.3, ``SETUP_KEEP`` 0.65       the path +0.48 ns; worst +0.197 ns, ``u_channel1``'s   ``flow/setup_repair.tcl`` after the
                               scan output into the lockup latch                      balance stage
                               ``scan_lockup_4_in``, under the 0.2 ns goal
2.3, setup repair              +0.219 ns (8 cells resized, 11 nets routed again)      kept
1.2 second form, first ECO     stopped: the next entry's valid runs through two       the ECO follows every buffer that drives
                               buffers in the new top (FLW-0977)                      the valid alone
1.2 second form                partition 16.93 mW, +0.763 ns, hold +0.042 ns; top     the port's input buffer a delay cell in
                               +0.773 ns, hold +0.026 ns, strip 7,086.24 um; port     its place (``READY_INPUT_CELL``), with
                               skew 0.657 ns (at most 0.5): without the select        release 1.1's select clock
                               clock's delays ``ready_seen`` ran ahead of the port
                               registers' mean
1.2, input delay cell          top 90 of 90 timing, 44 of 44 clock items; the         ``CAP_MARGIN`` 15 in the partition, as
                               partition's whole sign-off failed its electrical       for release 2.2
                               check alone: 326.6 fF on a merge register's output
                               (at most 300 fF), 30 other checks passed
1.2, ``CAP_MARGIN`` 15         partition 37 of 37 electrical, 78 of 78 timing,        signed off (below)
                               +0.519 ns, hold +0.037 ns, 16.89 mW; top 90 of 90,
                               44 of 44 clock items, +0.512 ns, hold +0.012 ns
2.3 second form                partition 15.52 mW, +0.312 ns, hold +0.075 ns; top     signed off (below)
                               +0.284 ns, hold +0.053 ns
============================== ===================================================== ==========================================

The setup repair's own timing read the latch path of the first 2.3 top 0.15 ns more optimistic than sign-off
after the resize (0.369 against 0.219 ns); its target of 0.3 ns is what keeps the path over the goal.

With the changed scripts, release 1.1's ECO rebuilt byte for byte (its DEF and netlist compared with the build
before the changes, after each change to ``flow/eco_place.tcl``), and ``make GRADE=125 REV=21 compare-2.1`` found
25 of 25 layout files of releases 2.0 and 2.1 the same after the changes to the balance and shift-hold stages.
The floorplan's new option changes nothing where it is not given.

Sign-off runs
-------------

Whole sign-off runs of the working build, one at a time, and the own steps of ``make signoff`` run after the top's
run with the partition's step left out (the partition's run had passed on the same layout):

================================ ===================================================================================
run                              result
================================ ===================================================================================
``fre_channel_23`` (``c4f8893``) SIGNOFF PASS, 31 checks: DRC with the kit's extra rules (2,264 s), LVS, frozen 4 of 4
                                 against release 2.0's partition, goals 3 of 3 (15.517 mW at most 16.3, setup
                                 +0.312 ns at least 0.2, die area), record 26 of 26; hold +0.075 ns, IR drop 0.028%
``swingle_fre_23`` (``c4f8893``) SIGNOFF PASS, 32 checks: extra DRC rules, LVS, gate-level simulation 24 of 24, frozen 4
                                 of 4 against release 2.0's top, goals 4 of 4 (67.62 mW at most 72.2 with the
                                 partitions, +0.284 ns), levels, record 26 of 26; hold +0.053 ns, IR drop 0.313%
release 2.3's own steps          24 of 25: flat timing 72 of 72 (setup +0.306 ns with the 0.2 ns floor, hold
                                 +0.054 ns), hold cells 1.14% and 3.55%, gate-level runs, triage, boundary timing,
                                 stream ready, spares, scan inputs, gate test enables, power breakdown,
                                 ``reset-runs-before`` and every fail test pass; ``check-clock-tree`` fails
``fre_channel_12`` (``0480307``) SIGNOFF PASS, 31 checks (the first form, superseded)
``fre_channel_12`` (``3f515dc``) FAIL on electrical alone (326.6 fF on ``u_backend.u_merge.capture_b_q[10]``), 30
                                 checks passed; mended by ``CAP_MARGIN`` in ``300bcc9``
``swingle_fre_12`` (``0480307``) FAIL on goals (die area) and levels, 30 checks passed (the first form, superseded)
================================ ===================================================================================

Release 2.3's clock targets (``make GRADE=125 REV=23 check-clock-tree``, from flat timing) fail 5 of 60:

.. code-block:: text

   FAIL spread func/slow_1p08V_125C top: clk 0.7873 ns (at most 0.6), 2.2951 to 3.0824
   FAIL ring func/slow_1p08V_125C u_channel3: ring_clk mean +0.3257 ns from clk (at most 0.3 either way)
   FAIL ring strip func/slow_1p08V_125C: partitions' ring_clk means within 0.3734 ns (at most 0.3), u_channel2 at
     2.5656, u_channel3 at 2.9390
   FAIL spread func/fast_1p32V_m40C top: clk 0.3578 ns (at most 0.35), 0.9939 to 1.3517
   FAIL spread func/typ_1p20V_25C top: clk 0.5180 ns (at most 0.45), 1.4632 to 1.9812

The balance stage's setup bound left six registers below its aim in each round, and the earliest of the top's
registers sets the spread. ``u_channel3``'s ``ring_clk`` pin read 2.887 ns already in the stage's first
extraction, against 2.14 to 2.51 ns for the other partitions, so it came late from the tree stage, and the balance
stage only adds delay. Not yet tried: the balance stage without the bound, with the sizing stage after it taking
the setup paths.

Release 1.2's partition (``300bcc9``): SIGNOFF PASS, 31 checks (DRC with the kit's extra rules in 2,416 s, LVS,
frozen 4 of 4 against release 1.1's partition, record 26 of 26; +0.519 ns, hold +0.037 ns, 16.89 mW). Its top's
record was then written with the partition's run in place (``--only levels,power --record``: the block 75.14 mW),
and its whole run started. It fails the frozen check's placement item, with 27 checks passed before its
extra-rule DRC, which had not ended when this record was written:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 207 s
           fail placement: 1 changes: input3754 (was 6363.36 15.12 MY, is 6361.44 11.34 R180)

The ECO swaps the ready port's input buffer for the delay cell in its place, and a later legalization moved the
wider cell one row down; the ECO must hold it where it stands. After the run started, ``gate-fails``,
``triage-fails`` and ``stream-ready-fails`` passed on this layout; flat timing, triage, boundary timing and stream
ready were not run. Both levels pass sign-off's timing (78
of 78 and 90 of 90 items), electrical (37 of 37 each), clock (32 of 32 and 44 of 44) and power checks, and on its
layout
``check-floorplan`` (chains of 1,056 to 1,068 and 1,345 to 1,391 shift cycles), ``check-hold-buffers`` (0.98% and
4.48%), ``gate-routed``, ``reset-runs-before`` and the floorplan and hold checks' fail tests pass.
