Third whole sign-off: bounded partition tree and per-corner views
=================================================================

Runs, on a clean clone with an empty build folder:

1. ``make signoff`` on ``1a17873`` (14:25 to 15:16). It rebuilt both levels from the committed files to GDS,
   views and pictures, and the partition's whole sign-off then failed one check, ``record``:
   ``power_mw: 17.357, recorded as 16.602 (within 0.332)``. The bounded clock tree added buffers, so the
   figure recorded for the layout of ``0698fbb`` no longer held. The top's run was stopped, since its check of
   levels needs a passing partition run.
2. The clone was brought to ``7319821``, which changes only the bench, model and documents, so the layout,
   views and pictures of run 1 stood. ``signoff run signoff/LEVEL.toml --record`` on the partition (48 minutes,
   DRC with the kit's extra rules 2,906 s) and then on the top (23 minutes, main decks 1,322 s), and then the
   project's own steps of ``make signoff`` and ``make handoff``.

============================== ================================ ================================
figure                         ``fre_channel``                  ``swingle_fre``
============================== ================================ ================================
verdict                        SIGNOFF PASS, 29 checks          SIGNOFF PASS, 30 checks
goals (die area)               pass, 1,123,380 um2              pass, 6,473,280 um2
setup slack, slow              +0.572 ns                        +0.307 ns
hold slack, worst corner       +0.060 ns                        +0.083 ns
power at the workload          17.36 mW                         77.15 mW
IR drop VDD / VSS              0.028% / 0.027%                  0.812% / 0.275%
placed cells                   19,425                           17,267
hold cells of cell area        0.96%                            3.15%
============================== ================================ ================================

In both runs ``record`` was not applicable: ``--record`` wrote the 24 figures of each level to
runs/signoff.csv instead of comparing them. A whole run that compares them has not been made on this layout.

The own steps all passed::

   pass check-floorplan, check-hold-buffers, flat-timing, gate-routed, triage, boundary-timing
   pass check-floorplan-fails, check-hold-buffers-fails, flat-timing-fails, gate-fails, triage-fails
   flat timing: 72 passed, 0 failed; worst setup +0.307 ns (slow), hold +0.0825 ns (fast)
   clk means along the strip: 0.212 ns slow, 0.034 ns fast
   largest difference between views and flat timing: 0.146 ns
   scan: 3 chains of 1,055 to 1,067 per partition, 12 of 1,333 to 1,346 at the top, all shifted on the routed netlists

``make handoff`` then wrote 106 files with a manifest that names ``7319821`` and notes one file changed in the
tree (runs/signoff.csv, written by the record runs). Because the sign-off runs were made outside the first
``make signoff``, its step list named only the own steps; the two sign-off verdicts above were added to it
by hand before ``make handoff``, which checks them.

The layout is that of the trial of runs/closure-third.rst: the flow with four threads rebuilt it exactly, and
every figure of the trial (slacks, flat timing, hold cells) came out the same.

Open
----

- A whole run that compares the recorded figures was made at the partition only: ``signoff run
  signoff/fre_channel.toml`` on the same build and ``7319821`` ended ``SIGNOFF PASS fre_channel: 30 passed``,
  with ``record 26 of 26 items passed``. The top's has not been made.
- The top's DRC ran on the kit's main decks only (``signoff/pending``).
- The layout was built by ``make signoff`` on ``1a17873`` and signed off on ``7319821``, not in one
  ``make signoff`` of a single commit.
