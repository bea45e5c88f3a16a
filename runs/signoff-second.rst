Whole sign-off of both levels
=============================

Runs: ``signoff run signoff/fre_channel.toml --record`` and then ``signoff run signoff/swingle_fre.toml
--record``, one at a time on 15 cores, from a checkout of the commit named below with the layout of
``0698fbb`` (``make gds-fre_channel views gds-swingle_fre``, 4 threads). Later commits changed documents only.

Partition
---------

Commit ``0698fbb``, 58 minutes, DRC alone 58 minutes with the kit's extra rules.

::

   PASS  crossings    12 of 12 items passed, 92 s
   PASS  gatesim      24 of 24 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 479 s
   PASS  lvs          11 of 11 items passed, 574 s
   PASS  drc          3 of 3 items passed, 3454 s
   SIGNOFF PASS fre_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The first whole run (runs/signoff-channel-first.rst) had failed crossings, mutants, gatesim and record; the
stitch, the bench and the record file mended them (runs/closure-second.rst, runs/mutants.rst). The check
``record`` found no earlier figures of this layout and wrote them to ``runs/signoff.csv``.

============================ ===================================
figure                       fre_channel
============================ ===================================
die                          1,459.2 x 769.86 um
cell area, utilization       348,338 um2, 53.5% of the core
worst setup slack            +0.606 ns (slow)
worst hold slack             +0.019 ns (shift, across clk and ring_clk with 0.4 ns margin)
clock latency, skew          1.40 ns, 0.37 ns
port skew                    0.20 ns
clock pin slew (typical)     54 ps
power (dense workload)       16.6 mW
static IR drop               0.023% (limit 0.6%)
mutants                      28 of 30, control 17 of 20
router DRC, kit DRC, LVS     0, pass, pass
============================ ===================================

Top
---

Commit ``3de17a5`` (layout of ``0698fbb``), 27 minutes; the decks ran without the kit's extra rules, as the top's
configuration sets (``[decks] extra_rules = false``), and density was not checked.

::

   PASS  crossings    17 of 17 items passed, 114 s
   PASS  slack        90 of 90 items passed, 232 s
   PASS  ir           2 of 2 items passed, 671 s
   PASS  mutants      2 of 2 items passed, 1111 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: black boxes, not checked inside: fre_channel (passed in .../signoff/fre_channel/report.json)
   SIGNOFF PASS swingle_fre: 30 passed; not applicable: frozen, rebuilt, faults, record

The check ``levels`` found the partition's whole run passed on the same GDS and RTL. The top is timed with the
partitions as their Liberty views; ``make flat-timing`` on the two runs' netlists and parasitics then passed
every mode and corner (worst setup +0.397 ns at the slow corner, worst hold +0.089 ns at the fast one, ``clk``
group means along the strip within 0.178 ns).

============================ ===================================
figure                       swingle_fre
============================ ===================================
die                          7,086.2 x 913.5 um
cell area                    365,792 um2 of the top's own cells
worst setup slack            +0.397 ns (slow)
worst hold slack             +0.089 ns (fast)
clock latency, skew          4.39 ns, 0.67 ns (the top's own registers)
port skew                    0.27 ns
clock pin slew (typical)     56 ps
power (dense workload)       73.9 mW, each partition with the 16.6 mW of its own run
static IR drop               0.744% (limit 1.0%), fed at five TopMetal2 points a rail
mutants                      29 of 30, control 17 of 20
router DRC, kit DRC, LVS     0, pass (main decks), pass
cells of all levels          67,816
============================ ===================================

The kit's antenna deck, with the diode test made strict so that a driver joined only through a higher metal
does not count as a diode, ran once on the top's GDS (27 minutes in KLayout) and found no marker. That deck is
derived from the kit's at run time and is not part of the repository or of ``make signoff``.

make signoff
------------

``make signoff`` then ran end to end on commit ``51d9383`` (the layout was up to date): both sign-off runs
passed again (partition 29 checks, now with ``record`` compared; top 31), and so did the floorplan,
hold-buffer and flat-timing checks, the gate-level simulations on the routed netlists, and the fail tests of
the floorplan, hold-buffer and flat-timing checks. ``gate-fails`` failed: its four-state test broke a flop by
a register name that synthesis no longer gives (``$_DFFE_PP0P_``, now ``$_DFFE_PN0P_``), so that step could
not run. With the name mended (``f6b51f1``), ``make gate-fails`` passed alone; ``make signoff`` was not run
again.

Not run
-------

- The kit's extra DRC rules on the top; they ran on the partition, whose layout the top holds four times.
- The density rules, at both levels.
