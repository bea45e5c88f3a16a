Third closure pass: views, clock bound, triage and the top's extra rules
========================================================================

Runs: the layout of ``0698fbb`` (the last whole sign-off, runs/signoff-second.rst) as the reference, and a trial
layout of both levels with the changes below (``make gds views`` with ``THREADS=4`` in a build folder of its
own, about 8 minutes), judged by ``signoff run signoff/LEVEL.toml --only timing``, ``make flat-timing`` and
``make boundary-timing`` on those runs. The whole ``make signoff`` of the resulting commit is recorded apart.

Timing views
------------

The partition's Liberty views and the hand-off SPEF were extracted in the flow's database, which carries a
tenth of the kit's via resistance (2 ohm a Via1 cut against the technology LEF's 20), with nominal
capacitance at every corner. The sum of all wire resistance in the partition was 0.87 Mohm against 3.72 Mohm
in sign-off's extraction. Each corner is now extracted in a session of its own with the technology LEF's cut
resistance and its own capacitance scale (1.12 at slow, 0.88 at fast, 1 at typical), which the SPEF states in
its capacitance unit as sign-off's own files do. Resistance now agrees with sign-off's within 0.5%. Total
capacitance stays 3.3% above sign-off's (199.1 against 192.7 pF), which is the difference between the two
extractors on the same rules.

``make boundary-timing`` times the top as its own sign-off does (its netlist and parasitics, the partition by
its views) and compares the worst path through each partition's input and output pins with flat timing of
both netlists. Worst partition of each row, ``func`` mode, slack in ns:

================ ====== ====== ============== ============== ============== ==============
corner           check  way    flat           views before   views after    views after,
                                                                             trial layout
================ ====== ====== ============== ============== ============== ==============
slow             setup  in     1.333          1.171          1.241          1.271 (1.417)
slow             setup  out    1.498          1.637          1.478          1.557 (1.564)
slow             hold   in     0.263          0.429          0.344          0.464 (0.327)
slow             hold   out    0.509          0.464          0.534          0.763 (0.758)
fast             setup  in     2.971          2.930          2.954          2.948 (2.967)
fast             hold   in     0.069          0.109          0.085          0.091 (0.063)
fast             hold   out    0.216          0.215          0.226          0.266 (0.265)
typical          hold   in     0.147          0.225          0.184          0.237 (0.174)
================ ====== ====== ============== ============== ============== ==============

The first three columns are on the layout of ``0698fbb`` (the flat column applies to both view columns); the
last is on the trial layout, with its own flat figure in parentheses. The largest difference over all modes
and corners fell from 0.167 to 0.104 ns on the same layout, and was 0.146 ns on the trial layout. Paths out of
a partition now agree within 0.02 ns. Paths into a partition still differ at the slow corner: the views put the
partition's internal clock about 0.08 to 0.14 ns earlier than flat timing does, so their input hold is
optimistic and their input setup pessimistic by that much. At the fast corner, where hold is decided, the views
are 0.016 to 0.027 ns optimistic. A trial of views written without the SDC's derates matched input setup within
0.03 ns but made input hold 0.18 ns optimistic, so the derates stay in the views. Flat timing remains the check
of the boundary (``make flat-timing`` in ``make signoff``).

Clock structure
---------------

The tree builder spends skew on timing unless a limit bounds it. The trial gave both levels a limit of 0.2 ns
(``CTS_MAX_SKEW``, passed in ``CTS_ARGS``), and then the partition alone.

- In the partition the tree stage reported 73 ps of skew (105 ps unbounded), with the mean latency up from 1.31
  to 2.01 ns. Routed and extracted, the spread of the partition's ``clk`` registers stayed at 0.36 ns at the
  slow corner (0.37 unbounded), so the bound does not reach the skew that legalization, the SRAM clock
  buffers and routing add after the tree. It did move the two trees into a better relation for shift: the
  partition's worst hold rose from +0.019 to +0.060 ns.
- At the top the builder could not meet 0.2 ns: it reported that a limit of about 0.36 ns would leave room
  (CTS-0911 in the tree log). With the bound, the top's own ``clk`` registers came out 0.33 ns after the
  partitions' at the slow corner, over the 0.3 ns budget of the strip, so the top keeps the unbounded tree.
- The placed Metal5 trunk of the plan was not tried in this pass. The buffers ahead of the partitions' pins
  stand where the balance step puts them, beside each pin.

================================ ============== ============== ==============
figure, slow corner unless named reference      both bounded   partition
                                 ``0698fbb``                   bounded
================================ ============== ============== ==============
partition setup / hold           0.606 / 0.019  0.572 / 0.060  0.572 / 0.060
top setup / hold                 0.397 / 0.089  0.384 / 0.073  0.307 / 0.083
flat setup / hold                0.397 / 0.089  not judged     0.307 / 0.083
``clk`` means along the strip    0.178          0.331 (fails)  0.212
``clk`` means, fast corner       0.063          0.070          0.034
partition ``clk`` spread         0.368          0.362          0.362
top ``clk`` spread               0.635          0.690          0.817
top ``clk`` mean latency         4.394          4.296          5.014
hold cells, partition / top      0.78% / 2.46%  not counted    0.96% / 3.15%
================================ ============== ============== ==============

The partition's bound is kept for the hold margin, which was the smallest figure of the design. Its price is
0.09 ns of the top's setup slack, 0.6 ns of the top's latency and a little more hold repair. The top's own
tree spread (0.6 to 0.8 ns between its earliest and latest registers) is the tree builder's, and its worst
setup path, below, pays 0.75 ns of it.

Timing triage
-------------

``make triage`` (flow/timing_triage.py) groups the worst paths of each sign-off run by class. On the whole runs
of ``0698fbb``:

::

   top, setup   u_datapath>u_datapath  +0.3971 ns  u_datapath.u_arbiter.last[0] -> u_datapath.u_queue.g_staged[1].word[23]/D
   top, hold    u_bist_ctrl>u_bank1    +0.0885 ns  u_bist_ctrl.u_march.data_bit -> u_bank1.u_macro/A_BIST_DIN[10]
   partition, setup  u_backend>u_backend  +0.6057 ns  u_backend.u_merge.prev_group_q -> u_buffer_b.g_slot[1].u_gate/GATE
   partition, hold   scan,crossing,port   +0.0190 ns  scan_in[2] -> u_regs.u_ctrl_req.u_ack.meta/SCD (clk to ring_clk)

- The top's worst setup path runs from the arbiter at about x = 4,340 um west to lane 0's input FIFO at about
  x = 1,870 um and back east to the queue's staging register at about x = 6,030 um: 7 mm of cell-to-cell
  distance between flops 1.85 mm apart, with 27 of its 40 cells repeaters. The eastbound run alone takes
  3.25 ns, and the capture register sits behind a clock gate 0.75 ns earlier than the launch (0.20 ns of it
  given back by reconvergence). The path is the arbiter's grant selecting a FIFO word across the strip; it is
  limited by distance and by the top's tree spread, which the unbounded tree keeps.
- The partition's worst hold comes from the 0.4 ns of hold uncertainty that its shift constraints keep
  between ``clk`` and ``ring_clk`` for the top's tree offset at its pins. The two trees themselves stand
  0.017 ns apart on that path. The data path is a port buffer and one hold cell (0.34 ns); hold repair
  stopped at the first positive slack. The bound on the partition's tree lifted this to +0.060 ns.

The triage reads the five worst paths of every path group that sign-off reports, so a class that never comes
into a group's five worst is not seen.

DRC of the top with the kit's extra rules
-----------------------------------------

One run of ``signoff --only drc`` on a copy of the top's configuration with ``extra_rules = true`` started on
the top's GDS of ``0698fbb`` (with the partitions in it) with four cores. The main decks (front, back, wells)
and four of the six parts of the extra rules ended with no marker, the longest after 34 minutes. The other two
parts run on one core each and had not ended after 4 hours 11 minutes, when the run was stopped. The top's
sign-off therefore keeps ``extra_rules = false``, and ``signoff/pending`` lists the item with this reason.

Open
----

- The top's extra rules are unchecked in two of six parts (above).
- The partition's register spread is 0.36 ns and the top's 0.6 to 0.8 ns; no placed trunk was built.
- The views differ from flat timing by up to 0.15 ns on paths into a partition at the slow corner.
