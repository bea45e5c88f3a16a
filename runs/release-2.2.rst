Release 2.2: power recovery on the 125 MHz grade
================================================

Release 2.2 lays out both levels of release 2.1's function anew with clock gates added in the RTL, for 10% less
power at the dense workload (the plan, Release 2.2: power recovery). This record gives the rebuild of release 2.1
that the breakdown starts from, the breakdown, the change and its proof, the layout runs that decided something,
the power, timing and clock figures before and after, and the release run.

Release 2.1 rebuilt
-------------------

``make GRADE=125 REV=21 rev21`` on a clean clone of ``04650a3`` (release 2.1's inputs) with an empty build folder
and four threads rebuilt release 2.0's levels and release 2.1's top in 5 minutes (00:20 to 00:25). ``make
GRADE=125 REV=21 release-2.1-digests`` wrote the digests of its 25 layout files (both levels' DEF, netlists, GDS
and chain lists, the partition's views, release 2.1's top with its views and synthesized netlist) to
``eco/release_2_1.digests``, and ``flow/compare_layouts.py --check`` found every one of the release run's files
(``8e0da8c``, the build folder of that run) the same:

.. code-block:: text

   same build/g125/fre_channel/final.def
   ...
   same build/g125/rev21/syn/synth.v
   layout compare: 25 same, 0 differ or missing, of 25

Sign-off's power check (``--only power``) on the rebuild gave the partition 18.136 mW (28,472 ns, 3,559 cycles)
and the top's own cells 7.7545 mW, as in the release run; a run with ``--only`` takes no partition figure, so the
block's 80.2969 mW is the release run's (the same layout: 7.7545 + 4 x 18.1356).

The flow changes of release 2.2 (``25ec677``) leave releases 2.0 and 2.1 as they were: the same clone with those
scripts and the Makefile of that commit rebuilt them (``make GRADE=125 REV=21 rev21``) and ``make GRADE=125 REV=21
compare-2.1`` found 25 of 25 files the same, twice (after the first two script changes, and after all of them).

Where the power goes
--------------------

``flow/power_breakdown.py`` on the rebuild's partition run and on the release run's top (the same layout),
``make GRADE=125 REV=21 power-breakdown`` in effect. The plan (Release 2.2: power recovery) gives the breakdown
and the candidates drawn from it; the tables below, with release 2.2 beside release 2.1, are at the end of this
record (Before and after).

The change and its proof
------------------------

``eco/release_2_2.rtl.patch`` on top of releases 1.1's and 2.1's patches. ``make GRADE=125 REV=22 prove-2.2``
proves each changed module against its release 2.1 source from reset (registers free, each clock gate read as
the enable of its registers, ``test_en`` low), in about half a minute with four threads:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free
   (not paired one to one), assuming inputs held at constants: test_en=0; ...
   release 2.2's change: 4 modules proved against release 2.1

(``fre_channel_regs``, ``fre_bist_engine`` with its sequencer and compares, ``fre_top_regs``, ``fre_bist_ctrl``.)
A BIST engine whose sequencer gate opens only as it is started, not while it is busy, is found not equivalent
(``make GRADE=125 REV=22 prove-2.2-fails``). The proof first ran on the whole partition from reset, which had not
ended after 13 minutes and was stopped; the modules take seconds each.

The 2.2 bench patch (``eco/release_2_2.tb.patch``) passed its twelve runs and four ready runs on the 2.2 RTL in
the simulator and under sign-off, and each of its new checks was seen to fail on a broken copy of the RTL (a
counter gate that never opens or misses its event or clear, a BIST result gate without its clear, the top's node
reset by BIST): counters against the ports' counts, the dropped-word probe, BIST back to back, and
``queue_full_seen`` read across memory BIST in three runs. The ``workload`` run's port trace is unchanged
(12,644 events, the same digest with and without the patch).

Layout runs
-----------

Each is ``make GRADE=125 REV=22 gds views`` in the working build with four threads, about 5 minutes for both
levels; each fault below was read on the layout or the sign-off report, and the fix went into the next run.

1. The first partition's power, 12.00 mW, came from a run of the top's 2.2 bench, whose ``workload`` run is 37,174
   ns long against the 28,472 ns of the frozen bench that fed release 2.1's partition: the longer run's idle tail
   lowered the mean. The partition's design file now takes the frozen bench and top as release 2.1's did
   (``designs/fre_channel_125lp.json``), and the figure is measured as 2.1's was. With that bench the frozen top's
   BIST controller left a test enable of the shared sequencer unconnected, so the sequencer's gate moved into the
   BIST engine and controller that instantiate it, and ``fre_march`` stays release 2.1's.
2. Partition with P1 to P7: 14.855 mW. Top: the balance stage stopped (``ready_port_buffer does not drive one
   input buffer alone``): the flow had put no input buffer on ``m_axis_tready``, and the hook's buffer drove
   ``ready_seen`` directly. The stage now makes that buffer the delay cell.
3. Top: the tree stage's hook found no ``clk`` net driven by a buffer near ``ready_seen`` that carries the rising
   edge ahead of the aim; the tree under the east taps carried it on inverters' nets. The hook now takes an
   inverter's net where no buffer's serves.
4. Top: a trunk node had one lockup latch for its only sink; its tap hung 2.2 ns ahead of the registers and the
   balance stage's 31-stage chain overshot, the latest register reached 4.59 ns and the top's mean 4.17 ns. A node
   of lockup latches alone now hands them to the nearest node with registers. The top's mean then ended at 3.83
   ns, over the plan's 3.5 ns: the latest registers, lane FIFO entries behind their gates, stood 1.2 ns after
   their tap's aim against 1.0 ns in release 2.0, and the balance stage raises every register to within 0.45 ns
   of the latest.
5. Top with the taps aimed 0.5 ns ahead of the partitions (``TAP_LEAD``): mean 2.96 ns, 2.83 to 3.36 ns, 262
   balance buffers. The partitions at 2.83 to 2.85 ns.
6. Partition sign-off (all but DRC): one inverter drove 313 fF against 300 at the slow corner; repair now keeps a
   15% margin (``CAP_MARGIN``), since the slow extraction carries 12% more capacitance than the flow estimates.
   The next partition passed its electrical checks but kept 0.190 ns of setup (goal 0.2) on the merge's
   prefetch paths, one ``a22oi_1`` driving 183 fF, and missed hold by 0.012 ns in shift at the fast corner from
   ``scan_in[2]`` into the first flop of its chain, ``snap_copy[49]``, which the new snapshot gate clocks later.
7. A shift hold margin of 0.2 ns in place of 0.1 ns put 2,062 hold cells into the partition against 114, and was
   dropped; each scan input now gets one delay cell ahead of its chain (``SCAN_IN_DELAY_CELL``). With a setup
   margin of 0.3 ns in the partition's repair as well, the partition read -0.131 ns into ``group_end_q[0]``, its
   launching register clocked 0.21 ns after the group fields' gated subtree and one ``a22oi_1`` driving 172 fF
   for 1.73 ns, and five pins over the slew limit.

Partition timing
----------------

The three partitions with the merge's gates (P6, P7) kept 0.128 ns (an estimate, the review's own timing run),
0.190 ns and -0.131 ns of setup at sign-off on the merge's paths into the group fields and the prefetch buffers,
against 0.73 ns on the merge in release 2.0's partition. The gated group fields are clocked ahead of the
registers that launch into them, and the merge's placement changed enough to leave weak drivers on long nets
that repair did not mend. P6 and P7 were dropped (the plan's fallback), and the merge's RTL is release 2.1's.
The next partition, with the delay cells on the scan inputs and no setup margin: setup +0.205 ns, hold +0.031 ns,
electrical clean. Its worst setup path is a scan input in ``func`` (``scan_in[1]`` into ``flit_data[5]``, through
the delay cell, against the port's 50% budget); the merge keeps 0.525 ns. A smaller delay cell
(``sg13g2_dlygate4sd1_1``) on the same database gave a layout with -0.635 ns and two pins over the slew limit, so
the partition is the one with ``sg13g2_dlygate4sd3_1``; a second build of it gave the same figures to the
picosecond.

Later layout runs
-----------------

8. Without P6 and P7, with the scan inputs' delay cells: the partition above (+0.205 ns) measured 16.00 mW, its
   clock tree standing 1.92 ns deep at the slow corner (16 levels above the leaves) against 1.55 ns in the first
   layout: the tree builder made a deeper tree of the same constraints, 0.79 mW more in the tree.
9. The top's sign-off on that partition (all but DRC): gate-level simulation failed in 14 of 24 runs. The 2.2
   bench's counter checks read channels 2 and 3 with counters that no reset had cleared (LANE_STALLS 51,613 with
   no stall at the ports; DROPPED_WORDS 10,288 and then 10,293 after five dropped words). Each counter resets
   asynchronously; a reset that is low when the run starts gives no falling edge, and the register then takes
   its reset at a clock edge, which the new gate held off through the reset. The RTL bench had passed on its
   random start alone. Every new gate whose registers have a reset now also opens while that reset is low
   (``2e3b33c``), as release 2.1's free clocks gave those registers edges in reset; the four modules still prove
   equal to release 2.1 from reset.
10. Both levels rebuilt on that RTL: the partition keeps +0.883 ns of setup and +0.020 ns of hold, its tree
    1.40 ns deep (release 2.0's: 1.48 ns), and measures 15.423 mW. The top kept 0.049 ns at sign-off, from
    ``u_datapath.g_fifo[3].u_fifo.head_valid`` into ``u_datapath.u_queue.g_staged[0].word[26]``: the balance stage
    after routing raised the launching register's clock by 0.50 ns (two delay buffers on its leaf) while the
    staging register, behind its gate, stayed at 2.68 ns; ten ``sg13g2_buf_1`` repeaters carried the lane's word
    across the band in 2.07 ns. No repair follows the balance stage.
11. The top's repair with 0.4 ns of setup margin (``SETUP_SLACK_MARGIN``, release 2.2's top alone): setup
    +0.350 ns (a lane FIFO's input register into its own entry), hold +0.082 ns, electrical clean; the balance
    stage ended at a mean of 2.80 ns (2.56 to 3.09 ns) with 161 buffers.


Before and after
----------------

Release 2.1 is the rebuild's partition run and the release run's top (the same layouts); release 2.2 is the layout
of ``c743027`` (working-build sign-off runs, every check but DRC; the release run below rebuilds it). Tables by
``flow/power_breakdown.py --before``; power in mW.

Partition, groups:

.. code-block:: text

   =============  =======  =======  =======
   group           mW 2.1   mW 2.2   change
   =============  =======  =======  =======
   total          18.1356  15.4231  -2.7125
   internal       13.5439  11.2097  -2.3343
   switching       4.5867   4.2085  -0.3783
   leakage         0.0049   0.0049   0.0000
   clock           3.8459   3.0334  -0.8125
   sequential      9.3587   7.3978  -1.9609
   combinational   2.6931   2.7522  +0.0590
   macro           2.2379   2.2397  +0.0018
   pad             0.0000   0.0000   0.0000
   =============  =======  =======  =======

Partition, units:

.. code-block:: text

   ==============================  =========  =========  ======  ======  ======  =======
   unit                            cells 2.1  cells 2.2  change  mW 2.1  mW 2.2   change
   ==============================  =========  =========  ======  ======  ======  =======
   ingest and run-extractor lanes       5332       5254     -78  3.4118  3.4626  +0.0508
   input FIFO                            751        748      -3  1.4057  1.4204  +0.0147
   compaction FIFO                      2799       2870     +71  0.9063  0.9220  +0.0157
   row FIFO                              385        381      -4  0.1847  0.1819  -0.0028
   interval queue and its SRAM           944        968     +24  1.9232  1.9872  +0.0640
   merge and prefetch                   3426       3638    +212  3.6030  3.7378  +0.1348
   packer                               1755       1787     +32  0.7645  0.7888  +0.0243
   list SRAMs                            311        246     -65  1.2885  1.2338  -0.0548
   registers and ring node              1686       1666     -20  1.3933  0.4212  -0.9721
   BIST                                  929        942     +13  1.9629  0.2329  -1.7300
   reset synchronizers and glue           86         95      +9  0.0383  0.0379  -0.0004
   clock distribution                    153        127     -26  1.2533  0.9964  -0.2568
   physical-only                      124841     124423    -418  0.0001  0.0001   0.0000
   ==============================  =========  =========  ======  ======  ======  =======

Partition, cell classes:

.. code-block:: text

   =====================================  =========  =========  ======  ======  ======  =======
   class                                  cells 2.1  cells 2.2  change  mW 2.1  mW 2.2   change
   =====================================  =========  =========  ======  ======  ======  =======
   scan flops behind a clock gate              2229       2670    +441  4.8366  4.9099  +0.0734
   clock tree buffers and inverters             883        940     +57  3.6861  2.8493  -0.8368
   scan flops on a free clock                   954        513    -441  4.5199  2.4852  -2.0347
   other logic                                11625      11638     +13  1.6834  1.7130  +0.0296
   SRAM u_queue.u_macro                           1          1       0  1.0589  1.0607  +0.0018
   repair buffers                              2432       2474     +42  0.9134  0.9281  +0.0146
   SRAM u_list_b.u_macro                          1          1       0  0.5914  0.5914   0.0000
   SRAM u_list_a.u_macro                          1          1       0  0.5876  0.5876   0.0000
   clock gates                                   55         70     +15  0.1553  0.1819  +0.0267
   port buffers                                 175        175       0  0.0576  0.0700  +0.0124
   hold cells                                   194        235     +41  0.0386  0.0410  +0.0024
   lockup latches                                 2          2       0  0.0022  0.0026  +0.0005
   clock delay buffers of the tree hooks          5          2      -3  0.0045  0.0022  -0.0024
   spares                                       216        216       0  0.0001  0.0001   0.0000
   ties                                         737        744      +7  0.0000  0.0000   0.0000
   fill, tap and antenna                     123888     123463    -425  0.0000  0.0000   0.0000
   =====================================  =========  =========  ======  ======  ======  =======

Top, groups (the macro group holds the four partitions at their own runs' figures and the two banks):

.. code-block:: text

   =============  =======  =======  ========
   group           mW 2.1   mW 2.2    change
   =============  =======  =======  ========
   total          80.2969  67.1397  -13.1572
   internal        5.1385   3.4318   -1.7067
   switching       2.6097   2.0091   -0.6006
   leakage         0.0063   0.0066   +0.0002
   clock           3.4525   2.6735   -0.7791
   sequential      3.1058   1.6906   -1.4153
   combinational   0.8657   0.7529   -0.1128
   macro          72.8728  62.0227  -10.8500
   pad             0.0000   0.0000    0.0000
   =============  =======  =======  ========

Top, units:

.. code-block:: text

   ==================================  =========  =========  ======  =======  =======  =======
   unit                                cells 2.1  cells 2.2  change   mW 2.1   mW 2.2   change
   ==================================  =========  =========  ======  =======  =======  =======
   arbiter and lane FIFOs                   6931       6730    -201   0.9324   0.9486  +0.0162
   queue and banks                          4273       4214     -59   1.0464   1.0577  +0.0113
   stream output                             876        887     +11   0.5176   0.4777  -0.0399
   registers and ring node                  1273       1269      -4   0.6083   0.2787  -0.3297
   TAP                                       304        275     -29   0.0684   0.0619  -0.0064
   BIST controller and data registers       2783       3255    +472   1.2936   0.1954  -1.0983
   reset synchronizers and glue              639        678     +39   0.3841   0.2755  -0.1086
   partition u_channel0                        1          1       0  18.1356  15.4231  -2.7125
   partition u_channel1                        1          1       0  18.1356  15.4231  -2.7125
   partition u_channel2                        1          1       0  18.1356  15.4231  -2.7125
   partition u_channel3                        1          1       0  18.1356  15.4231  -2.7125
   clock distribution                        602        341    -261   2.8913   2.1518  -0.7395
   physical-only                          291459     289438   -2021   0.0124   0.0001  -0.0123
   ==================================  =========  =========  ======  =======  =======  =======

Top, cell classes:

.. code-block:: text

   ======================================  =========  =========  ======  =======  =======  =======
   class                                   cells 2.1  cells 2.2  change   mW 2.1   mW 2.2   change
   ======================================  =========  =========  ======  =======  =======  =======
   partition u_channel0                            1          1       0  18.1356  15.4231  -2.7125
   partition u_channel1                            1          1       0  18.1356  15.4231  -2.7125
   partition u_channel2                            1          1       0  18.1356  15.4231  -2.7125
   partition u_channel3                            1          1       0  18.1356  15.4231  -2.7125
   scan flops on a free clock                    600        304    -296   2.5882   1.1530  -1.4352
   clock tree buffers and inverters              821        840     +19   1.4627   1.0877  -0.3750
   clock trunk repeaters and taps                143        102     -41   0.7516   0.7253  -0.0263
   clock balance stage                           312        161    -151   0.9600   0.6263  -0.3337
   scan flops behind a clock gate               2808       3107    +299   0.3613   0.3934  +0.0321
   repair buffers                               7098       7042     -56   0.3955   0.3925  -0.0030
   port buffers                                  425        427      +2   0.3410   0.2282  -0.1128
   SRAM u_bank1.u_macro                            1          1       0   0.1652   0.1652   0.0000
   SRAM u_bank0.u_macro                            1          1       0   0.1652   0.1652   0.0000
   clock delay buffers of the tree hooks          60         26     -34   0.1877   0.1279  -0.0598
   other logic                                  4043       4052      +9   0.1146   0.1190  +0.0044
   clock gates                                    47         55      +8   0.0906   0.1062  +0.0157
   lockup latches                                 19         19       0   0.1012   0.1013  +0.0001
   flops without scan on a free clock             51         51       0   0.0427   0.0426   0.0000
   hold cells                                    964       1173    +209   0.0144   0.0132  -0.0012
   flops without scan behind a clock gate        288        288       0   0.0002   0.0002   0.0000
   spares                                        216        216       0   0.0123   0.0001  -0.0123
   ties                                          726        728      +2   0.0000   0.0000   0.0000
   fill, tap and antenna                      290517     288494   -2023   0.0000   0.0000   0.0000
   ======================================  =========  =========  ======  =======  =======  =======

Savings against the plan's estimates (mW; the plan's estimate of each candidate with its share of the tree):

============================================== ========== ========
change                                         estimated  measured
============================================== ========== ========
partition: BIST (P1 to P3)                     1.21       1.73
partition: registers and ring node (P4, P5)    0.70       0.97
partition: clock distribution and tree         0.35       0.26 + 0.84 in the tree's cells
partition: merge (P6, P7, dropped)             0.39       -0.13
partition, total                               2.26       2.71
top: BIST controller (T1, T2)                  1.01       1.10
top: registers and ring node (T3)              0.33       0.33
top: clock distribution                        0.20       0.74
top's own cells, total                         1.55       2.31
block with its partitions                      10.6       13.16
============================================== ========== ========

The partition's units other than BIST and registers moved by -0.05 to +0.13 mW with the new placement; the top's
clock distribution fell further than estimated because its balance stage placed 161 buffers against release 2.1's
312, with the taps ahead of the partitions. The SRAMs' accesses and their power are unchanged.

Worst paths before and after (sign-off, slack in ns):

========= ====================== ======================================================================== =======
level     check                  path                                                                     slack
========= ====================== ======================================================================== =======
partition setup, func, slow, 2.1 ``u_ingest.u_extract.data2[56]`` to ``start_pos3[5]``                     +0.636
partition setup, func, slow, 2.2 ``u_backend.u_merge.old_length_q[6]`` to ``u_list_a.u_macro``               +0.883
partition hold, shift, fast, 2.1 ``scan_in[1]`` to ``u_regs.u_node.flit_data[3]``                          +0.055
partition hold, shift, fast, 2.2 ``scan_in[1]`` to ``u_regs.snap_copy[2]`` (through its delay cell)          +0.020
top       setup, func, slow, 2.1 ``g_fifo[0].u_fifo.in_data[12]`` to ``g_entry[7].word[12]``               +0.318
top       setup, func, slow, 2.2 ``g_fifo[0].u_fifo.in_data[47]`` to ``g_entry[7].word[47]``               +0.350
top       hold, fast, 2.1        ``g_fifo[0].u_fifo.g_entry[2].word[57]`` to ``g_fifo[3].u_fifo.in_data[0]`` +0.016
top       hold, fast, 2.2        ``u_top_regs.u_snap_ack.ack`` to ``u_snap_req.u_ack.meta`` (shift)          +0.082
========= ====================== ======================================================================== =======

Release run
-----------

``make signoff-2.2`` and then ``make handoff-2.2`` on a clean clone of ``c743027`` with an empty build folder of its
own, not linked to the working build, four threads, 03:10 to 05:04 (hand-off by 05:05). It rebuilt release 2.0's
levels (for the frozen check) and release 1.1's top (for the stream-ready fail test) and both 2.2 levels; the 2.2
DEF and GDS files of both levels are byte for byte those of the working build's runs above.

.. code-block:: text

   SIGNOFF PASS fre_channel_125lp: 31 passed; not applicable: rebuilt, levels, faults
       PASS  drc          3 of 3 items passed, 2794 s
       PASS  record       26 of 26 items passed
       power_mw=15.423 setup_slack_ns=0.88321 hold_slack_ns=0.019874
   SIGNOFF PASS swingle_fre_125lp: 32 passed; not applicable: rebuilt, faults
       PASS  lvs          11 of 11 items passed, 1172 s
       PASS  drc          3 of 3 items passed, 2768 s
       PASS  gatesim      24 of 24 items passed
       PASS  goals        4 of 4 items passed
       PASS  levels       1 of 1 items passed
       PASS  record       26 of 26 items passed
       power_mw=67.14 setup_slack_ns=0.35042 hold_slack_ns=0.082127

Own steps (``build/g125lp/signoff/steps.txt``): 27 of 28 passed. ``prove-2.2-fails`` failed at its own guard
(``! cmp -s``): its edit of the BIST engine, which drops ``march_busy`` from the sequencer gate's enable, no longer
matched the RTL once the enable had gained ``|| !rst_n`` (``2e3b33c``), so the broken copy equalled release 2.2 and
the step stopped before the proof. ``558a023`` edits the enable as it now reads; ``make GRADE=125 REV=22 prove-2.2
prove-2.2-fails`` on a clean clone of it proved the four modules and found the broken engine not equivalent. The
other steps' figures: flat timing 72 of 72 (setup +0.352 ns, 0.2 ns floor), clock targets 60 of 60 (top mean
2.768 ns at the slow corner), hold cells 0.78% and 4.23% of the cell area, longest chain 1,354 flops, spares 216 in
18 clusters at each level (1.13% of the top's other cells), every gate's test enable from ``scan_en`` (70 and 53
gates), stream ready through its one input cell in every mode and corner. ``make handoff-2.2`` wrote 114 files
with a manifest naming ``c743027``.

Earlier releases
----------------

The release run of ``c743027`` built release 1.1's levels (release 1.0's partition and the ECO'd top) and release
2.0's levels in its own folder: their DEF and GDS files are byte for byte those of release 2.1's release run
(``8e0da8c``). On the final tree of this record (``bcda01b``), ``make GRADE=125 REV=21 rev21`` and ``compare-2.1``
in the rebuild clone found release 2.0's and 2.1's 25 layout files the same as the digests.
