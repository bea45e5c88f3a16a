Release sign-off: one make signoff of a single commit, with the recorded figures compared
==========================================================================================

Each run below is ``make signoff`` and then ``make handoff`` on a clean clone with an empty build folder and
``THREADS=4``, so that the layout is rebuilt from the committed files and both ``signoff`` runs compare their
figures with runs/signoff.csv (``record`` applied).

Run 1: ``8cbbf39``
------------------

``make signoff`` ran from 17:39 to 19:18 and ended with exit 0. The layout of both levels, with views and
pictures, was built by 17:44, the partition's whole sign-off ended at 18:43 (DRC with the kit's extra rules
3,531 s, LVS 566 s, mutants 483 s), the top's at 19:13 (DRC on the main decks 1,820 s, mutants 1,211 s), and
the project's own steps took five minutes. ``make handoff`` then wrote 106 files with a manifest naming
``8cbbf39``. The step list::

   pass signoff-fre_channel, signoff-swingle_fre
   pass check-floorplan, check-hold-buffers, flat-timing, gate-routed, triage, boundary-timing
   pass check-floorplan-fails, check-hold-buffers-fails, flat-timing-fails, gate-fails, triage-fails

The two verdicts, with ``goals`` and ``record`` among the checks::

   SIGNOFF PASS fre_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS swingle_fre: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       26 of 26 items passed (each level)

The routed DEFs, netlists and partition views are byte for byte those of the layout of ``7319821``
(runs/signoff-third.rst), and every figure of both sign-off reports is the same except the bench's simulation
time, so the figures of that record stand for this run:

============================== ================================ ================================
figure                         ``fre_channel``                  ``swingle_fre``
============================== ================================ ================================
setup slack, slow              +0.572 ns                        +0.307 ns
hold slack, worst corner       +0.060 ns                        +0.083 ns
power at the workload          17.36 mW                         77.15 mW
IR drop VDD / VSS              0.028% / 0.027%                  0.812% / 0.275%
placed cells                   19,425                           17,267
die area (goal)                1,123,380 um2                    6,473,280 um2
============================== ================================ ================================

Flat timing passed 72 of 72 mode and corner checks, with the ``clk`` means along the strip within 0.212 ns
(slow) and 0.034 ns (fast). The largest difference between the views and flat timing was 0.146 ns. The
partition's 3 chains and the top's 12 shifted on the routed netlists.

Run 2: ``c736246``, release 1.0
-------------------------------

``c736246`` adds to ``8cbbf39`` the feed-point currents of ``make handoff`` with a case for them in its fail
test, the integration notes read again on the layout, and documents. None of it is an input of the layout.
``make signoff`` ran from 19:51 to 21:34 and ended with exit 0; ``make handoff`` (21:35) wrote 110 files with a
manifest naming ``c736246``, and ``make handoff-fails`` passed (five failures found on the broken copies,
nothing written). The step list is that of run 1, every step ``pass``. The verdicts::

   SIGNOFF PASS fre_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS swingle_fre: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       26 of 26 items passed (each level)
   PASS  drc          3 of 3 items passed, 3880 s (partition, with the kit's extra rules), 1798 s (top)
   PASS  mutants      partition 28 of 30 and 19 of 20, top 29 of 30 and 17 of 20

The routed DEFs, netlists, chain lists, partition views and their latencies, the flat-timing results and the
boundary table are byte for byte those of run 1 and of the layout of ``7319821``, and of the 141 and 154
figures in the two sign-off reports only the bench's simulation time differs. The table under run 1 therefore
holds for this run, and the hand-off's IR summaries give the current through the top's feed points: VDD 64.30
mA and VSS 64.29 mA in all, 8.3 to 14.8 mA a point.

Run 3: ``19c33bf``, release 1.1
-------------------------------

``19c33bf`` is release 1.0 with the ECO of runs/eco-release-1.1.rst. ``make signoff`` rebuilt release 1.0 from the
committed files, applied the ECO (``make eco``), signed off the partition and then the ECO'd top, and ran the own
steps, from 03:19 to 05:17 with exit 0, on a clean clone with an empty build folder and ``THREADS=4``. ``make
handoff`` then wrote 110 files with a manifest naming ``19c33bf`` and the ECO'd top's configuration, run and
folder, and ``make handoff-fails`` passed. The step list::

   pass signoff-fre_channel, signoff-swingle_fre_eco
   pass check-floorplan, check-hold-buffers, flat-timing, gate-routed, triage, boundary-timing, stream-ready
   pass check-floorplan-fails, check-hold-buffers-fails, flat-timing-fails, gate-fails, triage-fails,
        stream-ready-fails

The verdicts::

   SIGNOFF PASS fre_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS swingle_fre_eco: 32 passed; not applicable: rebuilt, faults
   PASS  record       26 of 26 items passed (each level)
   PASS  drc          3 of 3 items passed, 3353 s (top, with the kit's extra rules)
   PASS  frozen       5 of 5 items passed (top: ports, pins, pin order, outline, placement unchanged)
   PASS  goals        6 of 6 items passed (top: cells added 264, moved 0, resized 0, nets rerouted 391)
   PASS  mutants      partition 28 of 30 and 19 of 20, top 29 of 30 and 17 of 20

The partition's 141 figures equal those of run 2 but for the bench's simulation time. The top's 159 figures equal
those of the ECO's record run (runs/eco-release-1.1.rst) but for the same, and its routed DEF and the flat-timing
results are byte for byte the record run's, so the tables of that record hold for this run:

============================== ================================ ================================
figure                         ``fre_channel``                  ``swingle_fre`` after the ECO
============================== ================================ ================================
setup slack, slow              +0.572 ns                        +0.284 ns
hold slack, worst corner       +0.060 ns                        +0.049 ns
power at the workload          17.36 mW                         77.62 mW
IR drop VDD / VSS              0.028% / 0.027%                  0.814% / 0.276%
placed cells                   19,425                           17,531
die area (goal)                1,123,380 um2                    6,473,280 um2
flat timing                    72 of 72, setup +0.307 ns, hold +0.075 ns, strip spread 0.207 ns
views against flat timing      at most 0.141 ns (``make boundary-timing``)
============================== ================================ ================================

The gate-level runs on the ECO'd netlist shifted chains 10 and 11 through 1,379 and 1,374 flops with no
mismatch, and the reset and BIST runs passed.

Open
----

- In run 2 the top's DRC ran on the kit's main decks only. A second run of ``signoff --only drc`` with the extra
  rules, on a copy of the top's configuration with ``patience = 7`` (a seven-hour time-out) and four cores,
  started at 17:43 on the top's GDS of the release layout of 1.0. The main decks and four of the six parts of the
  extra rules ended by 18:48 with no marker, as on ``0698fbb``. The other two parts, each on one core (one of them
  holds the latch-up rules ``LU.c`` and ``LU.c1``), had not ended at 21:45, after 3 h 54 min, and the run was
  stopped with its session. Their cause and the fix are in runs/eco-release-1.1.rst; run 3 ran the extra rules on
  the ECO'd top with no marker.
