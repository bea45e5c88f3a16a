Release 1.1 ECO: registered stream ready
========================================

Release 1.0 fed ``m_axis_tready`` into the stream output register's load and the queue's output buffer in the same
cycle. Release 1.1 lands it on a register, as the interface note's Registered ready gives it, by a functional ECO
on the routed 1.0 top: ``eco/stream_ready.rtl.patch`` on copies of the frozen RTL, ``eco/stream_ready.tb.patch``
and ``eco/cases`` on the bench, and ``flow/eco_place.tcl`` on the routed database (the plan, Release 1.1 ECO). The
partitions are not touched.

Trial layouts
-------------

The ECO script was run seven times on the routed 1.0 top of the release run before its form was kept, each time
timed by ``signoff run signoff/swingle_fre_eco.toml --only timing``:

===== ================================================================== ==============================================
trial change                                                             result
===== ================================================================== ==============================================
1     leaf copies on the nearest parents; one ``show_next`` gate whose    output setup -0.463 ns (24 ports); hold into
      fanout repair built; one tie cell for eight flops                  the next entry -0.284 ns (a weak parent's
                                                                         load moved its gated branch); port skew
                                                                         0.714 ns; clock pin slew 188.7 ps
2     new trunk on a ``sg13g2_buf_16`` leaf net; nine ``show_next``      slack clean; ``ready_seen`` 0.73 ns before
      copies; select registers on an existing early leaf 418 um away     the mean, its pin slew 221 ps
3     one tie cell a flop; select registers on their own leaf            62 tie nets without parasitics (nets named
                                                                         as their cells); port skew 0.67 ns
4     tie nets renamed; a second buffer ahead of the select leaf         port skew 0.579 ns (limit 0.5)
5     cloned select registers without the buffer level; a third buffer  port skew met; output setup -0.008 ns, since
                                                                         repair put slew buffers back on the select
                                                                         nets; a reset net at fanout 10
6     a ``sg13g2_buf_8`` for each select register, select network and   timing clean; a hold delay cell between the
      a reset buffer held from repair; two buffers ahead of the leaf     ready's input buffer and ``ready_seen``
7     the ready's net held from repair too                               timing clean, the ready through its input
                                                                         buffer alone (kept)
===== ================================================================== ==============================================

The design review of the change (design review, Release 1.1 ECO) read trials 1 to 5. A whole ``signoff run`` of
trial 7 in the working build passed every check it reached, up to LVS, which stopped on the partition's GDS: the
working build had streamed it again, with new GDS dates, after the partition's sign-off. The fill breaks below were
then added, and a whole run with ``--record`` passed (``SIGNOFF PASS swingle_fre_eco: 31 passed``) and wrote the
top's row of runs/signoff.csv. The breaks were changed once more after the first run of the extra rules (below);
fill is outside every recorded figure.

The ECO
-------

The stage found its start points by tracing from the ports and the counter flops, and changed these pins of the
1.0 netlist (``build/eco/swingle_fre/eco_report.txt``)::

   rewire _09349_/A net3620 -> u_datapath.u_axis_out.ready_seen_clone      (words-sent event)
   rewire _09349_/B net4667 -> u_datapath.u_axis_out.shown_valid_clone
   rewire _05183_/A net3620 -> u_datapath.u_axis_out.show_next_8           (queue and next-entry ready)
   rewire rebuffer4751/A net9780 -> u_datapath.u_axis_out.stall            (stall counter, six inversions)
   rewire output3716/A net4667 -> u_datapath.u_axis_out.out_tvalid         (port valid)
   rewire remap10544/C net4667 -> u_datapath.u_axis_out.out_tvalid         (BIST start's idle condition)

and the 64 port data paths, each from the next entry's flop to its mux. The cells it added:

============================= ===== ==================================================================
cells                         count what
============================= ===== ==================================================================
``sg13g2_sdfrbpq_1``          68    ``shown_data[63:0]``, ``shown_valid``, ``ready_seen`` and two clones
``sg13g2_mux2_1``             64    port data
``sg13g2_tiehi``              64    one for each ``shown_data`` flop
``sg13g2_nand2b_2``, ``_1``   10    nine copies of ``show_next``, the port valid
``sg13g2_inv_1``              1     the stall event's polarity
buffers                       57    2 select, 1 reset, 12 clock (trunk, nine leaves, two stages ahead of
                                    the select leaf), 29 fanout and slew on new nets, 13 hold
total                         264   goal at most 330
============================= ===== ==================================================================

Sign-off's frozen check against the routed 1.0 top, in the record run::

   PASS  frozen       5 of 5 items passed
         ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
   goals: cells_added 264 (at most 330), cells_moved 0 (at most 0), cells_resized 0 (at most 0),
          nets_rerouted 391 (at most 450); cells_removed 0

The new flops sit on chains 10 and 11, 34 each: 1,345 to 1,379 and 1,340 to 1,374 shift cycles, the shortest
chain 1,333 (``make check-floorplan``). The clock trunk joins ``clknet_leaf_20_clk`` (``sg13g2_buf_16``), and
the gate-level scan shift on the routed netlist passed all 15 chains with the new order
(``make gate-routed``: ``chain 10: 1379 flops ... 0 mismatches``, ``SCAN PASS: 12 chains``, ``XCHECK PASS``,
``BIST PASS``).

Timing
------

The top's own sign-off, release run of 1.0 against the record run of the ECO'd top (slow corner for setup, worst
corner for hold):

============================= ============== ============== =================================================
figure                        1.0            1.1            worst path in 1.1
============================= ============== ============== =================================================
setup slack                   +0.307 ns      +0.284 ns      ``ready_seen`` to ``m_axis_tdata[30]``
hold slack                    +0.083 ns      +0.049 ns      ``m_axis_tready`` to ``ready_seen/D``, fast
port skew, ``clk``            0.286 ns       0.466 ns       ``shown_valid`` clone, limit 0.5 ns
clock pin slew, typical       57.8 ps        109.9 ps       ``shown_data[31]``, limit 150 ps
power at the workload         77.15 mW       77.62 mW       64 ungated flops and their tree
IR drop, VDD                  0.812%         0.814%
placed cells                  17,267         17,531
wire length                   1,812,019 um   1,831,121 um
============================= ============== ============== =================================================

At the stream ports, sign-off's own slack, the worst over the four modes (``timing/MODE/CORNER/sta.tsv`` of each
run):

======================================= ========= ========= ========= ========= ========= =========
path                                    slow 1.0  slow 1.1  typ 1.0   typ 1.1   fast 1.0  fast 1.1
======================================= ========= ========= ========= ========= ========= =========
setup from ``m_axis_tready``            1.098     2.689     2.158     3.237     2.682     3.556
hold from ``m_axis_tready``             0.658     0.273     0.366     0.140     0.206     0.049
setup to ``m_axis_tvalid``, ``tdata``   1.354     0.284     2.435     1.763     2.999     2.545
hold to ``m_axis_tvalid``, ``tdata``    1.318     1.292     0.799     0.808     0.527     0.547
======================================= ========= ========= ========= ========= ========= =========

The ready's budget is unchanged at 50%, and its path is now the input buffer alone, which gains 1.6 ns at the slow
corner. The outputs give up 1.07 ns to the mux and the select, and the 1.0 port hold cells stay in place. The
input's hold is met without a hold cell because ``ready_seen`` is clocked 0.47 ns before the mean at the slow corner
and 0.15 ns at the fast one. Sign-off's line for it at the fast corner::

   0.0000    1.9193 v input external delay
   0.0068    1.9261 v m_axis_tready (in)
   0.0453    1.9715 v input3620/X (sg13g2_buf_2)
   0.0002    1.9717 v u_datapath.u_axis_out.ready_seen$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   ...
   0.0023    1.9620 ^ u_datapath.u_axis_out.ready_seen$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.0500    2.0120   clock uncertainty
  -0.0890    1.9230   library hold time
             0.0487   slack (MET)

``make stream-ready`` walked the timer's fan-out of ``m_axis_tready`` in all four modes and three corners of the
record run, with each mode's case analysis, and found the same in all twelve::

   func/slow_1p08V_125C endpoints 2: u_datapath.u_axis_out.ready_seen$_DFF_PN0_/D
                                     u_datapath.u_axis_out.ready_seen$_DFF_PN0__clone/D
   func/slow_1p08V_125C cells 3: input3620 u_datapath.u_axis_out.ready_seen$_DFF_PN0_
                                 u_datapath.u_axis_out.ready_seen$_DFF_PN0__clone
   STREAM READY CHECK PASSED

On release 1.0's top the same check fails (``make stream-ready-fails``): ``m_axis_tready reaches 13 endpoints
besides ready_seen, such as u_datapath.u_axis_out.m_axis_tvalid$_DFFE_PN0P_/D``. Flat timing of the ECO'd top with
the partitions passed 72 of 72 (``make flat-timing`` on the record run), and the hold cells take 3.12% of the top's
cell area.

DRC with the kit's extra rules: third attempt
---------------------------------------------

Two earlier runs on the 1.0 top left ``extra0`` and ``extra4`` unfinished after 4 h 11 min and 5 h 16 min. Their
rules and the time they take were measured on windows of the top and the partition, with KLayout's profile:

- ``extra4`` holds LU.c and LU.c1. Nearly all its time is the deck's ``ext_interacting`` of the n-diffusion with the
  abutted substrate tie, which works over the whole tie polygon for every shape beside it.
- ``extra0`` holds 179 rules. Nearly all its time is Act.c, an ``enclosed`` of every gate against the whole merged
  Activ polygon it touches.

Both grow with the square of a merged polygon's length (4.5 times per doubled window). Every cell draws its
substrate tie as Activ along its edge, and the top's 32 channel rows run the whole 7,077 um strip, mostly fill
(294,087 fill cells, 17,267 logic cells), so each row boundary merged into one tie polygon of 7 mm and up to 48,408
vertices. The sum of squared vertices of the tie polygons was 25.5e9 on the top against 3.4e9 on the partition,
which put ``extra4``'s one operation at 4 to 9 hours.

The cause is a layout choice, so the ECO's fill step now leaves one empty site between fill cells every 100 um, at
the same x in every row where two sites of fill lie on each side (70 columns). That cuts the tie Activ and its pSD.
The fill cells' NWell still abuts across the site, the Metal1 rail runs on, and every rule still applies.

The first run with the extra rules on the ECO'd top (``make drc-extra``, 6 cores, break rule of one fill site on
each side) ended ``extra4`` in 1,276 s, ``extra2`` in 767 s, ``extra5`` in 570 s and ``extra1`` in 2,054 s with no
marker, and ``extra0`` in 2,284 s with 54 pSD.k markers (pSD area under 0.25 um2), all in one column at x 6,954 um:
a break one site from a row's end left a pSD piece of 0.22 um2. The break then took two sites of fill on each
side (3,567 sites instead of 3,643).

The second run (``make drc-extra`` on the layout of ``19c33bf``, 6 cores, a time-out of four times sign-off's
own) passed with no marker in 2,886 s::

   PASS  drc          3 of 3 items passed, 2886 s

=========== ============ ======= ================================================
part        time (s)     markers rules
=========== ============ ======= ================================================
extra0      2,085        0       179 rules, Act.c the longest
extra1      1,796        0
extra2      717          0
extra3      669          0
extra4      1,215        0       LU.c, LU.c1
extra5      434          0
main decks  343 to 554   0       three table groups
=========== ============ ======= ================================================

The ECO'd top's configuration therefore runs the extra rules, with a time-out of twice sign-off's own, and the row
for them leaves signoff/pending. In the 1.1 release run (run 3 of the run record Release sign-off) the top's DRC
with the extra rules passed in 3,353 s.
