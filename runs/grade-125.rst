125 MHz grade: layout trials
============================

The grade is a new layout of release 1.1's function at ``clk`` = 8.000 ns (the plan, 125 MHz grade). These are
the runs that decided its form, in the grade's build folder (``make GRADE=125``), on the working tree after
``eb5d6ba``, with four threads. Placement figures come from ``flow/report_modes.tcl`` at the slow corner with
ideal clocks; the others from ``signoff run signoff/LEVEL_125.toml --only ...`` on the routed layout.

Release 1.1 at 8.000 ns
-----------------------

Release 1.1's routed layout, timed flat at 8.000 ns (``flow/flat_timing.tcl`` with the grade's constraints, func,
slow): setup -0.367 ns on ``u_datapath.u_queue.g_staged[*].word[15]`` (the arbiter's round trip from x 4,340 um
to lane 0's FIFO at 1,870 um and back to 6,030 um), -0.08 ns on the partitions' merge buffer
``u_backend.u_merge.u_buffer_a.g_slot[0].value_q[7]``, and -0.51 ns at ``m_axis_tdata[30]`` by flat timing's
port reference (the mean of every register, partitions' too). The top's registers lay at 4.54 to 5.50 ns,
the partitions' at 4.68 to 5.08 ns.

Partition
---------

==== ========================================================= ==========================================================
run  change                                                     result (sign-off, ``--only timing``)
==== ========================================================= ==========================================================
P1   release 1.1's settings, the grade's constraints and        setup +0.336 ns, hold +0.046 ns, clock latency 1.43 ns,
     netlist (synthesized at 8.000 ns)                           skew 0.18 ns
P2   spare cells (15 clusters of 12 at 280 x 240 um, then 18    setup +0.636 ns, hold +0.055 ns, latency 1.51 ns, skew
     at 260 x 220 um); frozen outline, ports and pins           0.374 ns; structure, electrical, clocks pass; frozen 4/4
==== ========================================================= ==========================================================

The partition at 8.000 ns needed no change of form. Its tree came out at 1.43 to 1.51 ns against release 1.1's
2.05 ns with the same settings, which the synthesized netlist of the grade and the tree builder's clustering
decide; the trunk's balance follows whatever the partition's views state.

Top
---

==== ========================================================= ==========================================================
run  change                                                     result
==== ========================================================= ==========================================================
T1   region (fence) over the top region holding the lanes'      placement: -41.39 ns; the fenced registers' logic stood
     storage, arbiter, queue and BIST controller (registers      outside the region (a ``nor4_1`` driving 0.43 pF), since
     only)                                                       the router keeps cells of no group out of a region
T2   the region's group takes every cell whose loads all lie    placement: -1.41 ns on the banks' read data: the capture
     in it (7,998 cells)                                        registers spread away from the data pins (0.12 pF)
T3   SRAM read registers locked at the banks' data pins for     placement: -1.16 ns: the repair's buffer on the read
     global placement                                           data, driven by the bank, joined no group and was kept
                                                                out of the region
T4   region shrunk to the band between the banks, SRAM read     placement: -1.08 ns on ``u_channel1/rect_ready``: the
     registers out of it                                        repairs put the credit wire's buffers into the driver's
                                                                group, so the wire ran unbuffered outside the region
T5   no region: the registers locked at seed places in the      placement: every mode met, worst +0.53 ns; the staging
     band for global placement, freed after it                   register's round trip gone
T6   the trunk (``clock_trunk.tcl``) and the tap balance        the balance grouped registers under the tree builder's
                                                                own buffers (their names hold the tap's) and mixed the
                                                                corners' arrivals; fixed: slow-corner latencies of
                                                                sign-off's helper, taps by exact name
T7   balance to the latest of the partitions' ``clk`` and       all groups at 2.74 to 2.91 ns at placement's estimate;
     ``ring_clk`` groups (the west-fed ``ring_clk`` trunk       global routing overflowed at the channel west of the
     reaches ``u_channel3`` last)                               centred banks (5,558 tracks), then over the lower bank's
                                                                pin edge with the banks at the east edge (GRT-0232)
T8   banks flush with the core's east edge; lanes' registers    global routing: 336 tracks of overflow; detailed
     seeded in the 276 um channel west of the banks, the rest   routing clean (0 violations); sign-off: output setup
     in the band, 2.2 flop widths apart; seeding after the      -0.837 ns (``m_axis_tdata[40]``: the output multiplexers
     power grid, which refuses placed cells in rows crossing    of the stream stage were kept out of its region, 370 fF
     a halo                                                     on the port's wire), no tree on ``tck`` (the tree builder
                                                                built only the listed nets), ``ready_seen`` 1.44 ns
                                                                before the mean (port skew); hold +0.043 ns; clock
                                                                latency 3.435 ns at slow; frozen 4/4, structure 7/7
T9   ports count as inside the stream region; ``tck``'s port   sign-off: electrical clean, output setup met; setup
     net and gated nets listed for the tree builder;            -0.805 ns from ``scan_in[9]`` to ``u_channel3/scan_in[0]``
     ``ready_seen`` on a net under the top's taps, delayed to   in func, capture and bist (the west-edge pin's 2.9 ns of
     0.3 ns ahead of the mean; fill breaks every 100 um         wire into a clk flop's SCD, against half the period);
                                                                flat timing met, but the top's registers 0.54 ns later
                                                                than the partitions' at slow and spread over 1.82 ns
T10  two trials of the taps' subtrees side by side: without     without the distance the subtree stood shallower (the
     the tree builder's buffer distance (a), and without the    ``ready_seen`` search found no net; widened to 800 um);
     gated nets listed (b)                                      without the gated nets listed the region's registers came
                                                                0.6 ns late (3.44 ns against 2.91), so (a) was kept
T11  (a); scan inputs false to ``clk`` outside shift, with      sign-off: one miss, -0.061 ns from ``ready_seen`` to
     its structural proof (``flow/check_scan_inputs.py``)       ``u_top_regs.snap_hold[32]`` (4 mm west); clock pin slew
                                                                186 ps on the stream stage (its leaf buffers stood outside
                                                                the region)
T12  stream stage seeded over its pins, no region; the status   sign-off (``--only timing,clocks,electrical``): every
     counters and the snapshot's ``clk`` half seeded with the   check passes, setup +0.314 ns, hold +0.014 ns; flat timing
     datapath                                                   met in every mode and corner; the clock targets missed
                                                                (below)
T13  banks a micron inside the core (the floorplan check had    sign-off of the partition with ``--record``: SIGNOFF PASS
     them 0.1 um past its edge after pin alignment); one        (30 checks); the top's first sign-off run, with every
     buffer on each clock leaf of the stream stage's ungated    check but ``levels``, failed port skew by 0.009 ns (the
     registers, which read 0.51 ns before the top's mean        shown entry, 17 registers); with the buffers every timing,
     once extracted                                             clock and electrical check passes (setup +0.339 ns, hold
                                                                +0.057 ns)
==== ========================================================= ==========================================================

Clock targets
-------------

Flat timing of T13 with the partition of P2 (``make flat-timing`` and ``make check-clock-tree`` on the two sign-off
folders), register latencies in ns, func:

=============== ============== ============== ============== ============== ====================
corner          ``u_channel0`` ``u_channel1`` ``u_channel2`` ``u_channel3`` top
=============== ============== ============== ============== ============== ====================
slow, ``clk``   2.929          2.878          2.981          3.005          3.336 (spread 1.474)
slow, ring      2.854          2.778          2.807          2.993          2.947
=============== ============== ============== ============== ============== ====================

Every group's mean is within the 3.5 ns target at the slow corner (release 1.1: 4.80 to 5.01 ns), and the partitions'
spreads and ``ring_clk`` offsets meet theirs. The top's own ``clk`` registers miss three targets: they read
0.46 ns after the partitions' at the slow corner (target 0.15 ns), spread over 1.47 ns (target 0.60 ns), and stand
0.39 ns after the top's ``ring_clk`` registers (target 0.20 ns); at the fast corner 0.22 and 0.62 ns (the ring
offset met), at the typical 0.31 and 0.94 ns. Flat timing's own budget on the group means (0.3 ns, release 1.1's)
fails at the slow and typical corners for the same reason, while its setup and hold pass everywhere. On T12 the
figures were 0.49, 1.34 and 0.55 ns.
The tap balance worked on the tree stage's estimate, which put the top's ``clk`` registers at 2.89 ns; extracted,
the region's tap reads about 0.5 ns later, most of it in the gated subtrees below the lanes' clock gates, which
the tree builder does not balance against the ungated leaves when each gated net is built on its own. Sign-off's
timing and flat timing pass with these latencies, since the ports' budgets count from each level's own mean. The
next step is a balance stage on the routed database on extracted latencies: delay ahead of the partitions' pins and
the top's ``ring_clk`` taps, and ahead of the early leaves of the top's tree.

Views against flat timing
-------------------------

``make boundary-timing`` on T13 (the top with the partition's views against flat timing, on the same pins), worst
slack in ns, func (the other modes give the same figures outside shift):

=============== ======= ===== ======= ====== ===========
corner          check   way   views   flat   views-flat
=============== ======= ===== ======= ====== ===========
slow            setup   in    0.633   0.630  +0.003
slow            hold    in    0.614   0.332  +0.283
slow            setup   out   0.499   0.535  -0.036
fast            hold    in    0.194   0.094  +0.099
fast            setup   in    2.444   3.615  -1.171
typical         setup   in    1.758   3.042  -1.284
=============== ======= ===== ======= ====== ===========

Where the two analyses name the same worst path (setup at the slow corner) they agree within 0.04 ns. At the fast
and typical corners they name different worst setup paths, both with more than 1.7 ns. Hold into a partition is
0.28 ns (slow) and 0.10 ns (fast) more optimistic through the views; the cause was not found in these runs, so flat
timing, which passes, stands as the check of those paths.

Sign-off of the grade in the working build
------------------------------------------

Both levels were run whole with ``--record`` on the layouts of T13 (``signoff run signoff/LEVEL_125.toml --record
-j 6``, the partition first, since the top's check of levels reads its run), in ``build/g125/signoff``:

- ``fre_channel_125`` (commit ``4720ff3``): SIGNOFF PASS, 30 checks, DRC with the kit's extra rules included;
  setup +0.636 ns, hold +0.055 ns, clock latency 1.51 ns, 19,516 cells placed (216 of them spare), 18.14 mW,
  IR drop 0.024%.
- ``swingle_fre_125`` (commit ``1d75d87``): SIGNOFF PASS, 31 checks, DRC with the kit's extra rules (3,304 s),
  frozen 4/4 against release 1.1's top, levels; setup +0.339 ns, hold +0.057 ns, clocks 44/44 (the top's mean
  latency 3.336 ns at slow), 19,027 cells placed (216 spare), 79.95 mW, IR drop 0.346%. An earlier run of this
  layout without the partition's report failed power, IR, DRC and LVS for the missing macro report alone.

The figures were written to runs/signoff.csv. These are runs of the working build, not of a clean checkout:
the grade's sign-off target (``make signoff-grade``) has not yet run end to end.

The project's own steps in grade mode on these runs (``make GRADE=125 STEP``):

========================== ======== ==========================================================================
step                       result   note
========================== ======== ==========================================================================
check-floorplan            pass     34 items; banks inside the core
check-hold-buffers         pass     0.73% partition, 2.89% top, spares left out
check-spares               pass     216 cells in 18 clusters at each level (1.12%, 1.14%)
check-scan-inputs          pass     every scan input reaches only SCD pins (and partition pins) at both levels
gate-routed                pass     scan shift of 15 chains, four-state reset, BIST with and without a fault, at
                                    8.000 ns
boundary-timing            pass     a report (Views against flat timing, above)
triage                     pass     worst paths by class for both runs
flat-timing                FAIL     setup and hold met in every mode and corner; the group means along the
                                    strip spread 0.46 ns (slow) and 0.31 ns (typical), over the 0.3 ns budget
check-clock-tree           FAIL     the top's targets (Clock targets, above)
stream-ready               FAIL     ``m_axis_tready`` reaches ``ready_seen`` alone, but through two buffers: the
                                    flow's port buffer ``input3684`` and the one that the grade's post-tree hook
                                    added (``ready_port_buffer``); the check allows the input buffer alone
every fail test            pass     flat timing, clock tree, spares, scan inputs, floorplan, hold cells, gate,
                                    triage, stream ready
========================== ======== ==========================================================================

The stream-ready miss comes from the grade's hook, which adds a port buffer before holding the ready's nets from
repair although the flow already gave the port one; the fix is to hold the existing buffer's nets instead, which
changes the top's layout and needs its sign-off again.

A trial of the stream-ready fix
-------------------------------

The grade's post-tree hook was changed to hold the port's existing input buffer instead of adding one, and the top
was built again in a folder of its own (build/g125d, partition byte for byte the same) and timed
(``--only timing,clocks,electrical``). ``m_axis_tready`` then reached ``ready_seen`` through ``input3684`` alone,
but the rebuilt top missed recovery in capture by 1.027 ns (``ring_rst_n`` to ``u_top_regs.u_node.out_valid``) and
port skew by 0.003 ns (a lane's ``count[0]``), which the recorded layout meets. The change was not kept: one buffer
fewer on the ready moved the top's repairs and placement enough to open new misses, so the fix needs the
recovery path's and the port registers' causes settled with it, and the grade's layout is that sensitive to small
changes, which a clean rebuild for the release must be checked against.

Clock balance on the routed top
-------------------------------

The clock targets and the stream-ready check were met by a stage between detailed routing and the finish step,
``flow/clock_balance.tcl`` (``make GRADE=125`` runs it as ``build/g125/swingle_fre/balance.odb``; the plan, 125
MHz grade, Clock structure). It starts from the routed top of T13, byte for byte the one signed off above, and
adds only buffers: it extracts the routed database at the slow corner, measures each sink, carries each need up
the tree as far as every load below a point shares it, inserts a chain of buffers there, legalizes the new
cells alone, reroutes the nets whose pins changed, and measures again. The extracted arrivals of T13 that set
its form, top's own ``clk`` registers at the slow corner (``report_arrival`` on sign-off's SPEF):

========================================== ========= =============== ==========================================
group                                      registers latency (ns)    note
========================================== ========= =============== ==========================================
region tap, under the 45 clock gates       2,560     3.31 to 3.89    each gated subtree within 0.03 ns; the
                                                                     latest a lane FIFO entry six levels deep
region tap, ungated leaves                 486       2.83 to 3.03    the tree builder built them apart from
                                                                     the gated subtrees
lanes' input registers (three taps)        248       2.95 to 3.19
scan entry latches on the west taps        2         2.41, 2.48
========================================== ========= =============== ==========================================

Trials, each from the same routed top (working tree after ``fdcb4d1``), judged by sign-off ``--only
timing,clocks,electrical`` on a copy of the top's configuration that names the trial's DEF, and by ``make
flat-timing check-clock-tree`` on that run with the partition's recorded run:

==== ======================================================= =========================================================
run  settings                                                result
==== ======================================================= =========================================================
B1   top within 0.55 ns of its latest register, needs under  sign-off: every check passes, setup +0.339 ns, hold
     0.08 ns left; ``ready_seen`` 0.3 ns ahead of the top's   +0.001 ns (``fail0_data`` into ``u_channel0`` at the fast
     mean; partitions and ``ring_clk`` at the top's mean      corner); flat: clock targets 53 of 60, the partitions at
                                                             3.51 to 3.58 ns (over 3.5), the top's spread 0.76 ns
                                                             (``ready_seen`` at 3.07 to the latest at 3.83), the strip
                                                             0.18 ns
B2   ``ready_seen`` balanced as the others and its port's      the stage's own figures: top mean 3.449 ns, 3.31 to 3.89
     input cell a delay cell; the first round for the top's   ns; not timed further
     ``clk`` registers alone; partitions 0.075 ns below the
     mean (B1's flat offsets); within 0.50 ns
B3   within 0.48 ns, needs down to 0.05 ns                    top mean 3.525 ns: a chain's first buffer alone adds 0.15
                                                             to 0.26 ns, so small needs overshoot; not kept
B4   within 0.45 ns, needs under 0.10 ns left, partitions      sign-off: every check passes, setup +0.318 ns, hold
     0.10 ns below the mean                                    +0.016 ns; flat: clock targets 60 of 60, flat timing 72
                                                             of 72; ``u_channel2`` at 3.487 ns, 0.013 ns under the
                                                             3.5 ns target
B5   B4 with the partitions 0.13 ns below the mean (the make   sign-off: every check passes, setup +0.318 ns, hold
     target's settings)                                       +0.016 ns; flat: clock targets 60 of 60, flat timing 72
                                                             of 72, stream-ready passes
==== ======================================================= =========================================================

B5 (``make GRADE=125``, with four threads and with eight the same DEF byte for byte) added 312 buffers in 68
chains and moved no cell of the routed layout but the ready's input cell, which grew from ``sg13g2_buf_1`` to
``sg13g2_dlygate4sd3_1``. Flat timing's register latencies in ns, func:

=============== ============== ============== ============== ============== =============================
corner          ``u_channel0`` ``u_channel1`` ``u_channel2`` ``u_channel3`` top
=============== ============== ============== ============== ============== =============================
slow, ``clk``   3.431          3.383          3.390          3.417          3.441 (spread 0.517)
slow, ring      3.355          3.366          3.399          3.399          3.515
fast, ``clk``   1.467          1.422          1.409          1.440          1.465 (spread 0.210)
typical, ``clk`` 2.164         2.115          2.107          2.140          2.172 (spread 0.322)
=============== ============== ============== ============== ============== =============================

Every target holds: the five means within 0.058 ns of each other at the slow corner (target 0.15), the top's
spread 0.52 ns (0.60), its ``ring_clk`` 0.07 ns after its ``clk`` (0.20), every mean under 3.5 ns with
``u_channel0`` the highest at 3.431. The port of ``m_axis_tready`` reaches ``ready_seen`` through its one input
cell, with 2.25 ns of setup at the slow corner and 0.23 ns of hold at the fast one. The top's worst hold fell from
+0.057 to +0.016 ns (a shift path between two lanes' FIFO registers at the fast corner), since the early leaves
had given the paths into them hold margin that the balance takes back; the tightest crossing into a partition
(``fail0_data`` in B1, +0.001 ns) moved clear once the partitions aimed below the top's mean. The hold-cell check
now counts every delay cell as a hold cell whatever its name: 3.13% at the top.
What the stage cannot do: it removes and resizes nothing, so the latest gated subtree sets the aim, and the top's
mean sits 0.06 ns under the 3.5 ns target. The partitions' bias stands on the offsets measured in B1 and B4.

Views against flat timing on the balanced top
---------------------------------------------

On B5's sign-off run (timing only) with the partition's recorded run, func, worst slack of the paths into each
partition in ns, the lowest of the four partitions (``u_channel0`` in every case): ``flow/boundary_timing.tcl``
(the top with the partition's views) against ``flow/flat_timing.tcl`` (both levels' netlists and parasitics),
each once as committed and once with ``set_timing_derate -early 1.0`` and ``-late 1.0`` added after the
constraints (a copy of each script outside the repository, for this comparison only):

=============== ======= ====== ====== =========== ==================== ==================== ===========
corner          check   views  flat   views-flat  views, no derates    flat, no derates     views-flat
=============== ======= ====== ====== =========== ==================== ==================== ===========
slow            setup   0.543  0.540  +0.003      1.087                1.175                -0.088
slow            hold    0.262  0.244  +0.018      0.536                0.605                -0.069
fast            hold    0.058  0.038  +0.020      0.175                0.190                -0.015
=============== ======= ====== ====== =========== ==================== ==================== ===========

The views are the more optimistic only with the derates on: flat timing puts the 5% derates on every cell and
wire inside the partition, while a view carries the partition's internal clock and data delays as fixed arcs and
check values. Without derates the views read the more pessimistic
(their arcs take the worst of their slew tables). Of the derates' cost on hold into a partition, the views miss
about 0.09 ns at the slow corner and 0.035 ns at the fast one. On T13 the gap was 0.28 ns (slow) and 0.10 ns
(fast), with the partitions' registers 0.46 ns before the top's; on the balanced top it is 0.018 and 0.020 ns.
Flat timing stays the check of the paths into a partition, since it derates what the views cannot.

Release runs
------------

Each is ``make signoff-grade`` on a clean clone of the commit, with the build folder linked to the working build
(so a stage reran only where its inputs' content changed, and every sign-off run and own step ran anew), four
threads, then ``make handoff-grade``.

Run 1, ``7718029``, 12:42 to 14:38 (116 minutes): every step passed, 21 of 21: SIGNOFF PASS ``fre_channel_125``
(30 checks) and ``swingle_fre_125`` (31 checks, the kit's extra DRC rules in 3,182 s, record 26 of 26), and every
own step with its fail test. ``make handoff-grade`` then refused the hand-off on two items:

- the partition's chain list (``build/g125/fre_channel/scan_chains.txt``, 08:05) was newer than its layout
  (``final.def``, 07:15): the working build had placed the partition again at 08:05 with the same result, so the
  later stages, which go by content, were not rerun and the layout kept its older date. The partition's finish
  step was run again (``make GRADE=125 grade`` after touching its routed database): DEF, netlist, views and
  insertion delays came out byte for byte the same, now dated after the chain list;
- the gate-level step's log named the top's chain list but not the partition's, so the hand-off could not tell
  which chains the runs shifted. ``make gate-routed`` now names both (``e9cd35e``).

Run 2, ``e9cd35e``, 14:44 to 16:40 (116 minutes), the release run of 2.0: every step passed, 21 of 21, and
``make handoff-grade`` wrote the hand-off (110 files, ``MANIFEST.json`` naming commit ``e9cd35e`` and both sign-off
runs). The layouts are those of run 1 and of B5, byte for byte. Excerpts of the logs in ``build/g125/signoff``:

.. code-block:: text

   SIGNOFF PASS fre_channel_125: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=18.136 period_ns=8 setup_slack_ns=0.63596 hold_slack_ns=0.054763 ...
   PASS  drc          3 of 3 items passed, 3377 s
   SIGNOFF PASS swingle_fre_125: 31 passed; not applicable: lock, rebuilt, faults
   figures: ... cell_area_um2=3.9265e+05 wire_length_um=2.4798e+06 power_mw=80.703 period_ns=8
            setup_slack_ns=0.31761 hold_slack_ns=0.015795 ...
   PASS  drc          3 of 3 items passed, 3091 s
   PASS  frozen       4 of 4 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       26 of 26 items passed
   PASS hold_buffers fre_channel: 196 cells, 2569 um2 of 350070 um2 cell area, 0.73% (limit 10%), 216 spare cells left out
   PASS hold_buffers swingle_fre: 965 cells, 12166 um2 of 389254 um2 cell area, 3.13% (limit 10%), 216 spare cells left out
   flat timing: 72 passed, 0 failed
   clock tree: 60 passed, 0 failed
   STREAM READY CHECK PASSED
   PASS spares swingle_fre: 216 cells in 18 clusters, 1.13% of 19122 other cells, pitch 420.0 x 299.6 um

Flat timing's worst figures: setup +0.319 ns (bist and capture, slow), hold +0.015 ns (shift, fast); its group
means lie within 0.058 ns at the slow corner. The top's static IR drop is 0.375% (VDD) and 0.241% (VSS), 67.25 mA a
rail over the five feed points. ``make boundary-timing`` gave the figures of the section Views against flat timing
on the balanced top (hold into a partition 0.018 ns more optimistic through the views at the slow corner, 0.020 ns
at the fast one).
