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

