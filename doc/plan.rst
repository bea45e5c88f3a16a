Swingle-FRE plan
================

Swingle-FRE is the fail-rectangle encoder of a memory-tester fail-capture ASIC. It takes the fail bitmap of four
DUT channels, one 64-bit word per channel and cycle at 115 MHz, and reports the bitmap as rectangles of fails on
one 64-bit AXI4-Stream towards the fail-memory controller. It is hardened in IHP SG13G2 as four copies of one
channel partition (``fre_channel``, instances ``u_channel0`` to ``u_channel3``, west to east) and a top level
(``swingle_fre``). Every figure here is at the slow corner (1.08 V, 125 C) unless it says otherwise.

This note is the specification. What is seen at the ports and registers is in the interface note (Swingle-FRE
interface), and the Python model in ``model/fre_model.py`` executes the rectangle rule below.

Data flow
---------

Each channel takes its fail words through a 4-word input FIFO into the run extractor, which turns the ones of
each word into column intervals. The intervals queue in a two-port SRAM. The merge engine takes one row of
intervals at a time and merges it, in column order, against the rectangles still open from the row before,
which it keeps sorted in one of two list SRAMs while it writes the new list into the other. Closed rectangles
leave through the output packer to the top, which merges the four streams by round-robin arbitration into a
queue of two SRAM banks and the stream output.

Records
-------

Fail word
   Bit i of the word is column 64 w + i, where w counts the words of the row from 0 at the row-start word. A
   row is 16 words and 1,024 columns. After ``rst_n`` words are dropped until a row-start word. Words with w of
   16 or more are dropped and counted. A row cut short by an early row start ends there, and its missing
   columns hold no fails. A fragment of ones that touches bit 63 is carried into the next word of the same row.
   It ends at word 15 and at every row end.

Interval (queue entry, 32 bits)
   Start column and end column (10 bits each), an end-of-row flag and an empty-row flag. Every captured row
   leaves at least one entry, so a row without fails is one entry with both flags set.

Row descriptor
   Row index (14 bits) or flush marker, pushed when the row-start word passes the input stage into an 8-entry
   flop FIFO beside the queue, so the merge engine can begin a row before the row has been fully extracted.

Active rectangle (list entry, 48 bits)
   Start column (10), end column (10), first row (14) and fail count (14, saturating at 16,383).

Closed rectangle (``rect_data``, 62 bits)
   First row, last row, start column, end column and fail count. The top prepends the 2-bit channel number to
   make the stream word. The bit layout is in the interface note.

Rectangle rule
--------------

Rows are taken in arrival order. In row r a run is a maximal run of fail columns. A run and an active rectangle
overlap when they share a column. Runs and rectangles that overlap, directly or through each other, form a
group. Both lists are sorted and disjoint, so the groups are contiguous in column order and one merge pass finds
them.

- A rectangle with no run closes, with the previous row as its last row.
- A run with no rectangle opens a rectangle at row r.
- A group with one run and one or more rectangles becomes one rectangle: the column hull, the earliest first
  row, and the counts summed with the run's length.
- A group with two or more runs splits. Its rectangles, joined by the runs, close as one rectangle with the
  previous row as last row, and each run opens a new rectangle at row r.
- A row whose index is not the previous index plus one (modulo 16,384) first closes every active rectangle.
  A row without fails closes every active rectangle too.
- A flush marker acts after every row whose row-start word came before it: every active rectangle closes and
  the list is empty. A status bit shows when the marker has passed.
- A list holds 256 rectangles. Once the new list of row r is full, a run that needs an entry closes at once as a
  rectangle of row r alone, and a single-run group whose merged rectangle finds no entry closes at once with
  row r as its last row. The rectangles of a splitting group still close as one rectangle when the group ends.
  A sticky status bit and a counter record such rows. The output still covers every fail bit.

The earliest first row is the one furthest back from row r, counted modulo 16,384, so rows may wrap. A rectangle
may grow past 16,384 rows. Its rows are then reported modulo 16,384, so it reads as one 16,384 rows shorter, and
its count saturates. Within a channel the closures leave in the order of the merge steps, which the interface note
(Closure order inside a channel) and the model fix exactly.

The merge engine keeps, for the group under way, one accumulator (hull, first row and count of its joined
rectangles), one held run and the reach of its runs and of its rectangles, so state is bounded whatever the
group's size. After row r every active rectangle holds at least one run of row r. A row therefore takes at most
runs(r) + runs(r - 1) merge steps.

Throughput
----------

A channel takes one row in 16 cycles as long as a row and its predecessor hold 16 runs or fewer between them.
Two further conditions follow from the requirements and are part of the bound:

- The run extractor has ``LANES`` lanes, each taking one fragment a cycle. A word with more than ``LANES``
  fragments stalls the input for one cycle for each further ``LANES`` fragments, and the cycle is never made
  up. Each word must therefore hold at most ``LANES`` fragments.
- The stream carries one rectangle a cycle. The four channels together may close at most one rectangle a cycle
  on average. A pattern of alternating rows with eight one-bit runs at columns 0, 128, ... and 64, 192, ...
  keeps every row pair at 16 runs but closes two rectangles a cycle over four channels, and it is held back by
  the stream.

A row without fails costs one merge step of its own, so it counts as one run in the bound. Denser rows apply
back-pressure through the queue to ``fail_ready``.

The testbench's dense workload keeps to all three and measures the figure ``cycles_per_row``, the worst
channel's average from the first accepted word of the first measured row to the first word of the row after
the last. The specification's limit is 16.0.

Partition pipeline
------------------

1. Input: port registers and a 4-word skid FIFO. ``fail_ready`` is a register, high while two or more entries
   are free, so the word taken in the cycle that ready falls has room.
2. Run extractor over three pipeline stages: edge vector, prefix counts of the fragments, and per-lane
   selection. ``LANES`` lanes emit one fragment each a cycle. ``LANES`` is 8, the value of 2 to 8 whose
   partition comes nearest the planned 17,000 cells (15,094 logic cells at the first synthesis).
3. Compaction FIFO, 16 entries or more, draining one interval a cycle into the queue. The worst case inside the
   bound is 16 runs packed into consecutive words across a row boundary.
4. Interval queue: one ``RM_IHPSG13_2P_256x32_c2_bm_bist``, written through port A and read through port B.
5. Merge engine, one step a cycle: compare the head interval with the head rectangle, choose the action, pop
   one head, and issue the next SRAM reads. Heads come from 3-entry flop prefetch buffers, never straight from
   an SRAM output. The two lists live in two ``RM_IHPSG13_1P_256x48_c2_bm_bist``, one read and the other
   written, swapped every row. The first entries written to each new list are kept in a head cache, so the next
   row starts in the cycle after the last step.
6. Output packer: an 8-entry FIFO of closed rectangles and the ``rect_*`` port register. A full packer stalls
   the merge engine, which backs up into the queue and finally ``fail_ready``.
7. BIST engine for the three macros, register node and clock gates.

SRAM timing
   The clock-to-output of the 256-word macros is about 5.3 ns and that of the 512x64 about 6.5 ns, of the
   8.695 ns period. Every ``*_DOUT`` therefore goes straight into a capture register placed at the macro's pins,
   and no decision is taken in the same cycle. Address and data hold at the macros runs from 0.3 to 1.4 ns at
   the slow corner, depending on slews, and up to 0.65 ns at the fast one. The macros are clocked ahead of the
   register tree, by a lead derived from the Liberty tables at the real slews (first estimate 0.5 ns), which
   helps both the read path and the input hold.

Latency
   A rectangle closed by a merge step reaches the stream output within 11 cycles without contention:

   ============================ ========
   stage                        cycles
   ============================ ========
   packer FIFO                  1
   partition output register    1
   top input register           1
   arbiter                      1
   bank write                   1
   bank read                    1
   capture                      1
   stream output register       1
   total                        8
   ============================ ========

Top
---

- Four 8-entry ``rect_*`` input FIFOs. ``rect_ready`` is registered at both ends, so a word may still arrive
  three cycles after the top lowered ready, and the words in flight over the round trip need four entries. The
  FIFO holds ``rect_ready`` high while at least four entries are free, which still sustains a word a cycle.
- A round-robin arbiter, one grant a cycle.
- The closed-rectangle queue in two ``RM_IHPSG13_1P_512x64_c2_bm_bist``, entries interleaved even and odd, with
  a two-entry write buffer and a two-entry output buffer, so one write and one read proceed every cycle. An
  empty queue still passes each word through the banks.
- The AXI4-Stream output register.
- The register ring node of the top, the IEEE 1149.1 TAP and the BIST controller.

Register ring
   8-bit flits, no back-pressure, nodes addressed by hop count because the partitions are identical. The ring
   runs from ``ring_in`` on the west edge through ``u_channel0`` to ``u_channel3`` and the top node back to
   ``ring_out`` on the west edge. Each node keeps its registers in the ``ring_clk`` domain. Control values
   reach ``clk`` through a four-phase request/acknowledge crossing, and status counters come back as a
   request/acknowledge snapshot. The packet format, the registers and the reset behaviour are in the interface
   note.

TAP and BIST
   The TAP controller and the TDO flop sit at the west end of the south channel, beside their ports, because
   the 45% TDO budget leaves no time to cross the strip. The BIST data registers sit with the BIST controller
   at the east end on a second ``tck`` branch. BIST runs March C- on all 14 macros through their BIST ports at
   115 MHz, after the datapath has been drained, and reports per macro a fail bit and the first failing
   address.

Clocks and resets
-----------------

``clk`` (115 MHz), ``ring_clk`` (30 MHz) and ``tck`` (15 MHz) are mutually asynchronous. Scan shift runs at
25 MHz on ``clk`` and ``ring_clk``, timed at 40 ns.

Each reset is asserted asynchronously in its own domain and released through a two-flop synchronizer there.
Where a reset must also clear logic of another domain (the halves of a crossing and the control copies), its
level passes through a two-flop synchronizer of that domain and clears them synchronously, so a reset of one
domain never changes asynchronously a register that running logic of another domain reads. ``trst_n`` resets
the TAP directly, since a release synchronizer would make the controller miss the first ``tck`` edges after
the release. In test mode the datapath reset synchronizers are bypassed to the ports.

The minimum reset lengths follow from the slowest clock each reset must reach through a synchronizer: two flops
and one clearing cycle, plus one cycle of margin.

============== ====================== ==============================
reset          reaches                minimum
============== ====================== ==============================
``rst_n``      ``clk``, ``ring_clk``  4 ``ring_clk`` periods, 134 ns
``ring_rst_n`` ``ring_clk``, ``clk``  4 ``ring_clk`` periods, 134 ns
``trst_n``     TAP, ``clk``           4 ``clk`` periods, 35 ns
============== ====================== ==============================

Clock structure
   ``clk`` enters at the middle of the south edge and reaches each partition's ``clk`` pin at the middle of its
   south edge. The partitions' trees are built at their level. At the top the tree builder takes the
   partitions' clock pins as sinks with the insertion delay of their timing views, and after the tree a chain
   of buffers ahead of each partition's ``clk`` pin brings its registers to the top's own mean latency,
   and one ahead of its ``ring_clk`` pin brings them to its ``clk``, within 0.1 ns at the slow corner. Paths
   between a partition and the top are one register stage each way. The SRAM clock pins are taken ahead of the
   register tree.

   The partition's tree is built with a skew limit of 0.2 ns, which lifted its shift hold across ``clk`` and
   ``ring_clk`` from +0.019 to +0.060 ns. The top's tree has no limit, because 0.2 ns was out of the tree
   builder's reach over the strip and the bounded tree set the top's registers 0.33 ns after the partitions'.

   The plan's first intent, a placed trunk on Metal5 in the south channel with double width and spacing, is not
   built: the trunk is the tree builder's. Flat timing across the levels checks the result, and the mean
   ``clk`` latencies of the four partitions' registers and the top's own must lie within 0.3 ns of each other
   at every corner, the same 300 ps that sign-off allows a port register around the mean. Measured by flat
   timing in the release run of ``c736246`` (runs/signoff-release.rst), slow corner:

   ================================ ============ ============
   figure                           ``clk``      ``ring_clk``
   ================================ ============ ============
   top, mean latency from the port  5.01 ns      4.77 ns
   top, register spread             0.82 ns      0.09 ns
   partition, mean latency          4.80-4.84 ns 4.52-4.70 ns
   partition, register spread       0.36 ns      0.09 ns
   means along the strip            0.21 ns
   ================================ ============ ============

   At the fast corner the ``clk`` means lie within 0.03 ns, with the top's own registers at 2.02 ns.

Test
----

Full scan with the kit's scan flops, swapped in after the floorplan and stitched by placement after the first
global placement. Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``. Each partition has
three chains, and each continues at the top through a share of the top's own flops, with a ``sg13g2_dllrq_1``
lockup latch at the crossing into the top and at every crossing between ``clk`` and ``ring_clk``. With about
2,600 flops per partition and 1,500 at the top, the twelve chains hold about 1,000 flops each, against the
limit of 1,400 shift cycles, and stay within 5% of the longest. The TAP and its data registers are not on a
chain, because they hold the test mode during shift.

Floorplan
---------

The block is a strip of about 8:1 between the compare block (north) and the fail-memory controller (south).
The partitions sit in a row with the top region at the east end. Fail inputs enter on each partition's north
edge, partition ports to the top are on its south edge, the stream leaves on the south edge at the east end, and
the ring and TAP are on the west edge.

Partition
   All macros are in R0 or MX, so their Metal4 supply pins stay upright.

   ::

                 fail_* pins (north edge, over the ingest gap)
     +--------------------------+--------+-----------------------------+
     | list SRAM A (R0, pins S) | ingest | queue SRAM 2P (R0, pins S)  |
     +--------------------------+  gap   +-----------------------------+
     | merge engine band          extractor, compaction, queue ports,  |
     | (A above, B below)         interval prefetch                    |
     +--------------------------+                                      |
     | list SRAM B (MX, pins N) | packer, BIST engine, ring node       |
     +--------------------------+                                      |
     | south band: port registers, rect_*, ring_*, bist_*, scan_*, clk |
     +-----------------------------------------------------------------+

   The two list SRAMs face each other across the merge band, so bit i of both lies on one vertical and the
   one-cycle merge loop stays inside the band. The ingest bus comes down through the gap, and the queue's read
   data cross to the merge band below the macros. Rows next to a macro keep a 20 um halo.

Top
   From west to east ``u_channel0`` to ``u_channel3`` with 40 um channels between them and the top region at the
   east end. A north band of about 20 um holds the fail input buffers. A south channel of about 110 um carries
   ``rect_*``, the ring, BIST and scan wires and the clock trunk. Only Metal3 and Metal5 run east to west there,
   and about 314 wires cross its busiest cut (256 of them ``rect_data``). At a track pitch of 0.42 um, 110 um
   gives 262 tracks on each of the two layers. The top region holds the two 512x64 macros facing each other (R0
   above, MX below) with the queue datapath between them, and the stream port at its south-east corner. It is at
   least 840 um wide for the 784 um macros and their halos.

Sizing
   The outline was fixed at RTL freeze from the placed scan netlist: partition core area = (cell area + macro
   area) / 0.52. The macros of a partition take 237,967 um2 (two 596.48 x 118.78 um list SRAMs and one 702.83 x
   136.97 um queue SRAM). The scan netlist of the frozen RTL, placed in the first outline, held 18,099 cells of
   333,220 um2, so the core needs (333,220 + 237,967) / 0.52 = 1,098,435 um2. The top macro row fixes the core
   width at 1,449.6 um (list SRAM A, the 150 um ingest gap and the queue SRAM), which leaves a height of 757.8 um,
   rounded up to 201 rows of 3.78 um.

   ================================ ======================= ==========================
   figure                           value                   from
   ================================ ======================= ==========================
   partition core                   1,449.6 x 759.78 um     201 rows, 51.9% utilized
   partition die                    1,459.2 x 769.86 um     4.8 and 5.04 um margins
   strip die                        7,086.2 x 913.5 um      north band, partition, south
                                                            channel; 4 partitions, 3
                                                            channels of 40 um, top region
   ================================ ======================= ==========================

   The strip comes out at 7.8:1. Later RTL changes keep this outline, so the placed utilization moves with
   them and is checked against 52% (1 point below to 4 above).

   The specification's limits hold the die to this outline as a goal (1,123,500 um2 for the partition and
   6,474,000 um2 for the strip, neither of which allows another row) and cap each level's cells at twice its
   estimate (34,000 and 24,000). The cap is a size ceiling, because synthesis settings alone move a count by
   half, and the estimates themselves stand.

Size
   With ``LANES`` at its maximum of 8, both levels synthesize below the estimates of 17,000 and 12,000 cells.
   The netlists name only registers by unit, so ``make synth-units`` synthesizes each level once more with its
   first-level modules kept and counts the cells of each (logic cells leave out buffers and ties, as the size
   check counts them; kept borders cost 0.7% in the partition and 0.25% at the top).

   ==================== ==================== ============ ========== ===========
   level                unit                 logic cells  registers  share
   ==================== ==================== ============ ========== ===========
   ``fre_channel``      ``u_ingest``         8,221        1,159      54%
   ``fre_channel``      ``u_backend``        4,824        1,432      32%
   ``fre_channel``      ``u_regs``           1,333        323        9%
   ``fre_channel``      ``u_bist``           758          261        5%
   ``fre_channel``      synchronizers        10           8
   ``swingle_fre``      ``u_datapath``       5,111        2,785      67%
   ``swingle_fre``      ``u_bist_ctrl``      1,046        351        14%
   ``swingle_fre``      ``u_top_regs``       735          196        10%
   ``swingle_fre``      ``u_bist_regs``      597          292        8%
   ``swingle_fre``      ``u_tap``            176          47         2%
   ``swingle_fre``      synchronizers        14           10
   ==================== ==================== ============ ========== ===========

   The specification estimates only whole levels, so the table shows where the cells are, not a miss per
   unit. The partition comes out 11.5% under its estimate. Only the ingest grows with ``LANES`` (about 640
   logic cells for every two lanes, runs/lanes.rst), so at the maximum the shortfall lies in the fixed units:
   the backend, the register node and the BIST engine together take 6,915 logic cells. The top comes out 36%
   under. Its datapath is mostly storage (the four input FIFOs and the queue's staging and output words), with
   54% of its logic cells registers, and its BIST controller, ring node, BIST registers and TAP take 2,554
   together. The corrected size is the synthesized count: 15,039 logic cells for the partition and 7,660 for
   the top, 67,816 for the block.

   Placement, scan, the clock trees and repairs add the rest. The sign-off runs of the release run of
   ``c736246`` (runs/signoff-release.rst) count the cells as placed, without fill and tap cells (``placed_cells``):

   ======================================== ================ ===================
   figure                                   cells            from
   ======================================== ================ ===================
   partition, as placed                     19,425           sign-off of the partition
   top's own, as placed                     17,267           sign-off of the top
   block, top and four partitions           94,967           both runs
   block, logic cells (synthesis)           67,816           ``all_levels_cells``
   ======================================== ================ ===================

   The top's count holds about 9,000 cells of the trees, hold repair, antenna diodes and the repeaters along
   the 7 mm strip on top of its 8,181 synthesized cells.

Layers and power
   Partition signals use Metal1 to Metal5, with the partition grid on Metal5 and TopMetal1: followpins on
   Metal1, Metal5 straps over the macros crossing their Metal4 supply pins, Metal5 and TopMetal1 straps
   elsewhere, supply pins on TopMetal1. Top signals go up to TopMetal1. TopMetal2 carries the chip grid, fed at
   five taps per rail spread evenly along the strip.

Budgets
-------

============================================= ====================================================
item                                          value
============================================= ====================================================
period, setup uncertainty, hold uncertainty   8.695 ns, 0.261 ns (3%), 0.05 ns
fail inputs and ``fail<n>_ready``             40% of the ``clk`` period
stream, both directions                       50% of the ``clk`` period
ring and TAP ports                            45% of their clock's period
static IR drop at the workload's power         partition 0.6%, top 1.0% (together 2% at 1.25 x that power)
hold buffers                                  under 10% of cell area, per level
``clk`` latency along the strip               group means of the partitions and the top within 0.3 ns
cells                                         partition about 17,000, top about 12,000 of its own (size ceiling twice that)
scan                                          full load at most 1,400 shift cycles, chains within 5%
throughput                                    16 cycles per row per channel inside the bound
closed-rectangle latency                      11 cycles from the merge step, without contention
SRAM clock-to-output                          5.3 ns (256-word macros), 6.5 ns (512x64)
============================================= ====================================================

The IR-drop limit is shared between the levels because their drops add: 0.6% in the partition and 1.0% at the
top give 1.6% at the workload's power, which stays within 2% at 1.25 times that power.

Release 1.1 ECO
---------------

Release 1.0 fed ``m_axis_tready`` straight into the stream output register's load and the queue's output buffer.
The fail-memory controller drives it late from its own logic, so in release 1.1 it lands on a register like every
other data input. The ports, pins, layers and outline stay as they are, and so do the partitions.

Behaviour
   The output stage keeps two entries: the next word (the 1.0 output register, which keeps its register names
   ``m_axis_tvalid`` and ``m_axis_tdata`` inside ``fre_axis_out``) and a copy of the word shown in the cycle
   before (``shown_valid``, ``shown_data``). ``ready_seen`` samples ``m_axis_tready`` every cycle. The port
   shows the next word when the shown word was taken at the last edge or there is none, and the shown word again
   otherwise. The interface note gives the rule and its outcome at every edge, and ``model/output_stage.py``
   executes it. The port trace is the same as in 1.0, so latency and throughput do not change.

Form of the change
   The frozen RTL and the 1.0 scripts stay. The RTL change and the bench change are patches in ``eco/``, which
   make applies to copies in the ECO's build folder. The patched RTL is synthesized again by the same script,
   and that netlist is the reference of the ECO'd top's equivalence check. The layout change is a scripted stage
   (``flow/eco_place.tcl``) on the routed 1.0 top database, which adds the new cells beside the stream's output
   register at the east end, legalizes them with every 1.0 cell locked, and routes the touched nets
   incrementally.

Netlist edits
   - The port's input buffer feeds ``ready_seen`` alone. ``show_next`` takes the ready's place in the queue's and
     the next entry's logic, since the next entry loads exactly when ``!next_valid | show_next``.
   - The words-sent event gate takes ``ready_seen`` and ``shown_valid``. The stall counter's chain of inverters
     takes ``shown_valid & !ready_seen`` at its branch, with the polarity that its inversions ask for.
   - The port's valid, the BIST start's idle condition and the 64 port data paths take the new mux outputs.
   - ``ready_seen`` and ``shown_valid`` each have a clone, so that nine copies of ``show_next`` (eight muxes each)
     hang on flop outputs through one ``sg13g2_buf_8``, with no buffer tree on the select path.

Clock, scan and hold
   - The 64 ``shown_data`` flops take eight new leaves of eight under one new ``sg13g2_buf_8``, which joins the
     free-running ``clk`` tree on the nearest net with a strong driver that arrives 0.3 to 0.75 ns before the next
     entry's mean. A weak driver under added load moved the next entry's gated branch by 0.3 ns in a first trial
     and broke hold into it, so only ``sg13g2_buf_8`` and ``sg13g2_buf_16`` drivers are taken.
   - ``ready_seen``, ``shown_valid`` and their clones sit three small buffers below the same net, early for the
     select path and the input's hold, within the 0.5 ns port skew bound.
   - The new flops join chains 10 and 11, the two that pass the stream's output register, 34 each, before the
     nearest ``clk`` flop. Those chains reach 1,379 and 1,374 shift cycles against a limit of 1,400, and the
     shortest chain (1,333) stays within 5% of the longest. No lockup latch is added, since neighbours share
     ``clk``.
   - Repair acts on the new nets alone: every 1.0 cell and untouched net is held. The select network and the
     port's ready net are held as well, so ``m_axis_tready`` reaches ``ready_seen`` through its input buffer only,
     and its hold must come from the early clock.

Fill
   The ECO places the fill again and leaves one empty site every 100 um in each row, where two sites of fill lie
   on each side, at the same x in every row. Every cell draws its substrate tie as Activ along its edge, so the
   top's channel rows, which run the whole 7 mm strip and are mostly fill, had merged each row boundary into one
   tie polygon of up to 48,000 vertices, and the kit's extra DRC rules (LU.c, Act.c) take time with the square
   of such a polygon. The break cuts the tie Activ and its pSD only: the fill cells' NWell abuts across it, the
   Metal1 rail runs on, and every rule still applies.

Bounds on the change
   These are the goals of the ECO'd top's sign-off on the figures of its frozen check:

   ============================== ======= ============================================================
   figure                         bound   count
   ============================== ======= ============================================================
   cells added                    330     210 logic and tie cells (68 flops, 64 muxes, 64 ties, 9
                                          ``show_next``, tvalid gate, stall inverter, 3 buffers), 12
                                          clock buffers, at most one hold cell for each new flop, 40
                                          buffers on the new nets' fanout and slew
   cells moved or resized         0       every 1.0 cell is locked and held
   nets rerouted                  450     about 280 new nets and the 1.0 nets whose pins changed
   ============================== ======= ============================================================

   A first bound of 260 added cells counted one tie cell for eight flops, one ``ready_seen`` and one
   ``shown_valid``. It was raised to 330 when the plan took one tie cell for each flop and the cloned registers,
   before the release run.

125 MHz grade
-------------

The tester's next pattern rate, 1,000 MT/s, gives a 125 MHz core clock after the 8:1 deserializer. The grade is a
new placement and routing of release 1.1's function at ``clk`` = 8.000 ns with 0.240 ns of setup uncertainty, in
release 1.1's outline and pins, so that chip integration drops it into the same gap. Release 1.1 stays as
released, and ``make signoff`` still rebuilds it. Every other requirement holds as at 115 MHz.

What stays
   - RTL: release 1.1's, the frozen RTL with the ECO's patch, applied to copies in the grade's build folder. A
     change for the grade would be a patch of its own in the form of ``eco/``, with the path, its slack and the
     reason that floorplan and clock tree cannot close it. None is planned.
   - Bench: release 1.1's, all twelve runs and the four ready runs, at 8.000 ns (the bench's ``period_ns``).
   - The top's ports, pin shapes, pin order, pin layers and outline, and the partition's outline. Sign-off's
     frozen check holds the grade's top to release 1.1's routed top on ports, pins, pin order and outline. The
     partition's pins stay where the floorplan script puts them unless a path below needs them moved.
   - IDCODE, register map, scan architecture (twelve chains, lockups at crossings), power grid and feed points.

Budgets at 8.000 ns
   ============================================= ====================================================
   item                                          value
   ============================================= ====================================================
   period, setup uncertainty, hold uncertainty   8.000 ns, 0.240 ns (3%), 0.05 ns
   fail inputs and ``fail<n>_ready``             40%, 3.20 ns
   stream, both directions                       50%, 4.00 ns; an output keeps 8.000 - 0.240 - 4.000 = 3.76 ns
                                                 from the clock of the top's mean register
   partition pins on the south edge              25% (2.00 ns) in the partition, 75% (6.00 ns) at the top
   ring and TAP ports                            45% of 33.333 and 66.666 ns, as in 1.x
   scan ports                                    50% in shift; in func, capture and bist a scan input
                                                 reaches no register (scan_en low), and the grade's top
                                                 constraints declare its paths to clk false, with the proof
                                                 of ``flow/check_scan_inputs.py`` on both netlists
   shift, ``ring_clk``, ``tck``                  25, 30 and 15 MHz, as in 1.x
   SRAM read into its capture register           8.000 - 0.240 - 6.5 ns (512x64) leaves 1.26 ns before the
                                                 derate and the flop's setup, and the SRAM clock's lead of
                                                 0.5 ns or more adds to it; the lead costs the SRAM inputs
                                                 (address, data, enables) as much
   static IR drop                                partition 0.6%, top 1.0% at the workload's power at 125 MHz
   ============================================= ====================================================

   Release 1.1's layout timed at 8.000 ns (flat, slow corner, func) misses by 0.37 ns on the queue's staging
   register (the arbiter's round trip below), and the partitions' merge buffer by 0.08 ns. Flat timing's port
   delays count from the mean of every register, the partitions' too, and read a miss of 0.51 ns at the stream
   outputs; from the top's own mean, as sign-off counts them, the miss is 0.04 ns, all of it in three delay cells
   that release 1.0's hold repair put on the outputs. The SRAM reads keep 1.1 to 1.2 ns at the top and 0.75 ns
   in the partition; the tightest SRAM path is an input, list B's data in the partition (about +0.23 ns). The period takes 0.674 ns from every ``clk`` path (0.695 ns of period less 0.021 ns
   of uncertainty); the grade wins it back at the causes below rather than by repair alone.

Clock structure
   Release 1.1's top tree came from the stock builder with a buffer every 100 um: 5.0 ns mean insertion delay at
   the slow corner, the top's registers from 4.54 to 5.50 ns, the partitions' from 4.70 to 5.08 ns. Under the
   5% derates the uncommon part of a path's two clock paths costs it 0.1 ns for every nanosecond of it, and a
   path between a partition and the top region shares only the root, so each such path lost about 0.5 ns.

   The grade builds the structure from the strip's geometry:

   - A trunk of ``sg13g2_buf_16`` repeaters from the ``clk`` pin (x 3,543 um, middle of the south edge) along the
     middle of the south channel, at most 750 um apart: a west arm to ``u_channel1`` and ``u_channel0`` and an
     east arm to ``u_channel2``, ``u_channel3`` and the top region.
   - Taps: one buffer at each partition's ``clk`` pin, which drives that pin alone, and taps for the top's own
     registers at the trunk's nodes, each taking the top's ``clk`` sinks nearest to it. The tree builder builds
     the subtrees under the tap nets only (and under the clock gates they feed); the trunk is never rebuffered.
   - ``ring_clk`` enters on the west edge and gets a trunk of its own east along the channel, with a tap at each
     partition's ``ring_clk`` pin and taps for the top's ``ring_clk`` registers.
   - Balance: the partitions' trees are their own (2.05 ns at the slow corner in 1.1's views). After the tree,
     delay buffers ahead of each partition's pins and each top tap bring every group's mean register latency to
     that of the latest group, and each partition's ``ring_clk`` registers to its ``clk`` registers.
   - Balance on the routed layout: the tree stage's balance works on the tree builder's estimate, and extracted,
     the top's gated subtrees read up to 0.5 ns later than it while its ungated leaves, taps and the partitions'
     pins did not (the top's registers spread over 1.47 ns, 0.46 ns after the partitions'). A stage between
     detailed routing and the finish step (``flow/clock_balance.tcl``) measures every sink on the extracted
     routed database at the slow corner and adds delay only, in rounds of placement, routing and extraction:
     the top's ``clk`` registers to within 0.45 ns of the latest of them, then the top's ``ring_clk`` registers
     to the top's ``clk`` mean and each partition's pins to that mean less a bias for the views' insertion
     delay against flat timing. A need is carried up the tree as far as every load below a point shares it, so
     its chain of buffers stands ahead of a tap, a clock gate or a leaf buffer; only the new buffers are
     legalized and only the nets whose pins changed are routed again. No tree buffer is removed or resized, so
     the latest subtree (a lane FIFO entry whose gated subtree stands six levels deep) sets the aim.

   Targets, from the 8.000 ns budget, checked on the final layout by ``flow/check_clock_tree.py`` from flat
   timing at every corner (``flow/clock_targets_125.json``):

   ============================================ ========== ========== ==========
   figure                                       slow       typical    fast
   ============================================ ========== ========== ==========
   mean ``clk`` latency of each group           3.5 ns     2.4 ns     1.6 ns
   the five groups' means, from each other      0.15 ns    0.15 ns    0.15 ns
   register spread inside a partition           0.45 ns    0.35 ns    0.25 ns
   register spread among the top's registers    0.60 ns    0.45 ns    0.35 ns
   ``ring_clk`` against ``clk`` in a partition  0.30 ns    0.30 ns    0.30 ns
   ``ring_clk`` against ``clk`` at the top      0.20 ns    0.20 ns    0.20 ns
   the partitions' ``ring_clk`` means           0.30 ns    0.30 ns    0.30 ns
   ============================================ ========== ========== ==========

   At 3.5 ns the derates cost a path between the levels at most 0.35 ns, 0.15 ns less than in 1.1. The port
   budgets of both levels count from their own mean latency, so a gap between the groups' means comes off one
   direction of every crossing path: 0.15 ns is half of 1.1's allowance, because the crossing paths kept only
   0.54 ns at 8.000 ns in 1.1's layout. The top's spread bounds the skew inside the top region, where the queue
   and the stream stage run at full period. Shift hold across ``clk`` and ``ring_clk`` keeps 0.4 ns in the
   partition and 0.25 ns at the top for the gap between the two trees, so the gap is held to 0.3 ns in a
   partition and 0.2 ns at the top, and the ring's hops between partitions to 0.3 ns. The targets are
   maxima: the fast corner's 0.15 ns between the groups is looser than 1.1's 0.03 ns, and the hold repair that
   it costs is counted by the hold-cell check. The insertion delay changes from 1.1's, so the integration
   notes give the grade's own.

   The scan entry latches (one for each chain where it leaves a partition for the top) hang on the ``clk`` net
   that the stitch gave them, which the trunk treats as a sink of the top: they take the tap nearest to them.
   Their hold, and that of a top chain that passes from one tap's registers to another's, rests on the
   latches' half cycle at 25 MHz and on hold repair in shift mode, which sign-off judges at every corner.

   ``ready_seen`` takes ``m_axis_tready`` through one port cell, which repair leaves alone, as in 1.1. The tree
   stage gave its hold from the clock, on a net 0.3 ns ahead of the top's mean at the slow corner; with the
   top's latest registers 0.45 ns after the mean, that lead alone would break the top's 0.60 ns spread. The
   balance stage therefore balances ``ready_seen`` as every other register and makes the port's one input cell
   a delay cell (``sg13g2_dlygate4sd3_1``), which gives the hold instead: at the 4.000 ns input budget the path
   kept 2.25 ns of setup at the slow corner and 0.23 ns of hold at the fast one in the first layout with it. The same stage removes the second buffer that the tree stage's hook had put on
   the port (the stream-ready check allows one).

Floorplan
   - Top datapath by its data flow. In 1.1 the lane FIFOs spread along the channel between their partition and
     the top region, and the worst path ran from the arbiter (x about 4,340 um) west to lane 0's FIFO (1,870 um)
     and back east to the queue's staging register (6,030 um) in one cycle. The grade places the lane FIFOs'
     storage, pointers, credit and valid input register, the arbiter, the queue and the banks' BIST controller
     in the band between the two banks, so that the grant, the head multiplexers and the staging register lie
     within it. The lanes' input data registers stay free, so each lane's long wires are the
     register-to-register paths from the partition's ``rect_*`` port register to the top's input register
     (under the 6.00 ns at the top) and on to the storage (a full period). Order of rectangles between channels,
     latency and back-pressure are those of the RTL, which is unchanged. The banks stand at the core's east edge,
     a micron inside it, which widens the channel west of them from 128 to 275 um. The lanes' registers are seeded in
     rows of that channel, where their wires arrive from the south channel, and the arbiter's, the queue's and
     the BIST controller's in the band between the banks, 2.2 flop widths apart, for global placement only;
     they are freed after it, and their logic follows them. With the banks centred and every register packed
     into the band at 1.8 widths, global routing overflowed over the lower bank's pin edge and at the channel
     west of it. A fenced region was tried
     first: the router keeps cells of no group out of a region and puts the repairs' buffers into their
     driver's group, so logic shared with the rest stood outside (-41 ns at placement) and, once every
     exclusive cone was fenced too, the credit wire from the region to ``u_channel1`` went unbuffered outside
     it (-1.08 ns). The SRAM read registers (the queue's capture registers and the BIST check's data
     registers) are placed at the banks' data pins, in the rows next to the halos, locked through global
     placement: inside the band they had been spread away from the pins (-1.41 ns).
   - Stream stage at the stream pins: the next and shown entries' registers are placed over their data pins in the
     first rows of the south edge, locked through global placement, and their 64 output multiplexers follow
     them; the output paths have the 3.76 ns left after the output budget. A region over the pins was tried
     first: the tree builder's leaf buffers joined no group and stood outside it (clock pin slew 186 ps against
     150). The stage's ungated registers then read 0.51 ns before the top's mean once extracted, against the
     0.5 ns port skew bound, so each of their clock leaves gets one buffer ahead of them.
   - Partition: release 1.1's outline, macro places and pins, held by sign-off's frozen check against release
     1.1's routed partition (the top's ``fail<n>_*`` pins stand above the partition's). Its worst paths at
     8.000 ns are read from the grade's first layout; the merge step stays one cycle.
   - Paths into a partition: the partition's timing views and flat timing differed by up to 0.15 ns at the slow
     corner on 1.1's layout. On the grade's layout (``make boundary-timing``, runs/grade-125.rst) the worst setup
     into a partition agrees within 0.003 ns at the slow corner, where the worst paths are the same; at the fast
     and typical corners the two analyses name different worst paths, with ample setup. Hold into a partition
     read 0.28 ns better through the views than flat at the slow corner and 0.10 ns at the fast one before the
     clock balance, and 0.018 and 0.020 ns after it. The cause is the derates: flat timing derates every cell
     and wire inside the partition by 5%, while a view carries the internal clock and data delays as fixed arcs;
     with the derates taken off both, the views read the more pessimistic (runs/grade-125.rst, Views against flat
     timing on the balanced top). Flat timing is therefore the check of those paths: it times both levels' own
     netlists and parasitics together in every mode and corner, and passes setup and hold.

Spare cells
   About 1% of each level's cells, in clusters at a regular pitch over the rows: gates (NAND, NOR, inverter,
   buffer, multiplexer, AND-OR-invert) and a scan flop each, their inputs on the cluster's own tie cells and their
   outputs open. Every one is named ``spare_*``, so that a metal-only change finds them by query. They are placed
   after the first global placement, the gates held against repair, the flops left free so that the tree builder
   ignores them (their clock pins are tied). The integration notes list them with their places, every size
   figure counts them apart, and sign-off's structure check lists them by name.

Build and sign-off
   ``make grade`` builds both levels of the grade in ``build/g125`` (``make GRADE=125 TARGET`` runs any target of
   the Makefile there), from the grade's design files (``designs/*_125.json``), constraints
   (``flow/constraints/*_125*.sdc``), router settings (``flow/*/config_125.mk``) and sign-off configurations
   (``signoff/fre_channel_125.toml``, ``signoff/swingle_fre_125.toml``). The top's routed database passes
   through the clock balance stage (``flow/clock_balance.tcl``, settings in the Makefile's grade section) before
   the finish step. ``make signoff-grade`` runs sign-off
   on both levels under the locked 125 MHz limits and every own check with its fail test; ``make handoff-grade``
   writes the grade's hand-off. Sign-off's frozen check reads release 1.1's routed top, which the target builds
   in the release folder first.

Release 2.1
-----------

Release 2.1 is a metal-only revision of the 125 MHz grade's top. Release 1.1's 115 MHz die and release 2.0's
grade die both read IDCODE 0x1F4E0001, and STALLS counts a brief stall as much as a full queue, so the test
program can tell neither the part in the socket nor whether the stream's back-pressure filled the top's rectangle
queue. Release 2.1 reads IDCODE 0x2F4E1001 (version 2, part number 0xF4E1 for the grade) and adds top STATUS bit 2,
``queue_full_seen`` (doc/interface.rst, Top node and TAP). It is made as a real metal revision would be: only
spare cells of release 2.0's routed top come into use, no cell is added, removed, moved or resized (fill and ties
included), and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as release 2.0 drew them, with every
base layer. The partition is release 2.0's, unchanged.

What stays
   - RTL and bench: release 1.1's frozen files with release 1.1's patches, then ``eco/release_2_1.rtl.patch`` and
     ``eco/release_2_1.tb.patch``, on copies in ``build/g125/rev21``. Releases 1.1 and 2.0 keep their RTL, bench,
     IDCODE 0x1F4E0001 and scripts, and ``make signoff`` and ``make signoff-grade`` still rebuild them.
   - The start: release 2.0's routed top as ``make GRADE=125`` rebuilds it, which must equal release 2.0's layout
     byte for byte. ``eco/release_2_0.digests`` holds the digests of both levels' DEF, netlists, GDS, chain lists
     and the partition's views, and ``make GRADE=125 REV=21 compare-2.0`` compares the rebuild with them.

IDCODE
   Every ID register resets to 0 in the kit's flops, so synthesis keeps a bit that resets and captures to 1
   inverted (flop suffix ``PN1``). Each bit's next value comes from an ``a22oi``: its own output when held, the
   next higher bit in Shift-DR, and 0 in Capture-DR and at ``trst_n``. Three bits change: 12 and 29 go from 0 to
   1, and 28 from 1 to 0. Bits 12 and 29 then hold their inverse, and bit 28 its true value. Capture, hold and
   reset need nothing; four inverters mend the shift path, all from cluster ``c5_0`` beside the TAP:

   ============================ ============================ ============================================== ======
   spare                        used as                      nets cut and made                              reach
   ============================ ============================ ============================================== ======
   ``spare_c5_0_inv0``          inverter                     bit 13 to bit 12's shift input                 35 um
   ``spare_c5_0_nand0``         inverter (B on its tie-high) bit 12 to bit 11's shift input                 28 um
   ``spare_c5_0_nand1``         inverter (B on its tie-high) bit 30 to bit 29's shift input                 60 um
   ``spare_c5_0_nor0``          inverter (B on its tie-low)  bit 28 to bit 27's shift input                 103 um
   ============================ ============================ ============================================== ======

   Each moves one input of the receiving bit's ``a22oi`` (B1) from the sending bit's output to the inverter.
   The TAP's registers are on no chain and on ``tck``, so scan and the clock targets see nothing of this.

STATUS bit 2
   Three of the kit's scan flops (``sg13g2_sdfrbpq_1``) become the RTL's three new registers, and six gates
   build their next states and the read:

   ========================= ================================== ==================================================
   spare                     becomes                            function
   ========================= ================================== ==================================================
   ``spare_c15_2_flop0``     ``u_top_regs.queue_full_seen``     reset by the ``clk`` domain's reset
   ``spare_c15_2_mux0``      its next state                     S and A1 on its output, A0 on ``queue_full``
   ``spare_c16_2_flop0``     ``u_top_regs.snap_hold[33]``       no reset (RESET_B stays on its tie-high)
   ``spare_c16_2_mux0``      its next state                     S on the snapshot's take, A1 ``queue_full_seen``
   ``spare_c15_0_flop0``     ``u_top_regs.snap_copy[33]``       reset by ``ring_clk``'s reset
   ``spare_c15_2_nand0``     keep term                          NAND of snap_copy[32]'s keep and snap_copy[33]
   ``spare_c15_2_nand1``     load term                          NAND of snap_copy[32]'s load and snap_hold[33]
   ``spare_c15_0_nand0``     next state of ``snap_copy[33]``    NAND of the two terms
   ``spare_c15_2_aoi0``      read, inverted                     ``a21oi`` of (STATUS select, snap_copy[33]) and
                                                                the node's bit 2 read data
   ``spare_c15_2_inv0``      read                               drives bit 2 of the read into ``buffer[3][2]``
   ========================= ================================== ==================================================

   ``snap_copy[33]`` takes the keep and load signals of ``snap_copy[32]`` (idle), so it is cleared with it by
   the ring's view of the ``clk`` reset and loaded with it when the snapshot is done. The STATUS select is the
   net that reads ``snap_copy[32]`` into bit 1. The take signal's leaf net drives eight loads, the limit, so the
   multiplexer hangs on the buffer input one level above it.

   The clusters are the nearest with a flop: ``c15_2`` (6,357 / 627 um) and ``c16_2`` (6,775 / 627 um) in the top
   region, and ``c15_0`` (6,356 / 26 um) in the south channel below it. The ``clk`` registers sit in the top
   region; ``snap_copy[33]`` goes south, since ``ring_clk`` (33.3 ns) leaves ample room for its 440 to 610 um
   wires. The new nets reach up to about 620 um between their cells, and routed on Metal2 to Metal4 the longest
   are 839 um (``snap_copy[33]``), 746 um and 719 um (its load and keep terms).

Clocks and scan of the used flops
   Each used flop joins a chain right after a register of its own clock branch, takes that register's clock leaf,
   reset and scan enable, and passes its scan output to the register that followed. A link within one leaf needs
   no lockup latch and shifts with one leaf's skew.

   ========================= ================================================ ===================== ========== =====
   flop                      after (chain, position)                          clock leaf            loads      chain
   ========================= ================================================ ===================== ========== =====
   ``queue_full_seen``       ``u_datapath.u_queue.write_count[0]`` (7, 199)   a balance-stage leaf  4 to 5     285
                             of ``clk_tap_top_east_5``
   ``snap_hold[33]``         ``u_bist_ctrl.u_march.check_addr[7]`` (10, 233)  ``clknet_leaf_65``    7 to 8     285
   ``snap_copy[33]``         ``u_top_regs.u_node.run_length[2]`` (5, 282)     ``clknet_leaf_5`` of  7 to 8     285
                                                                              ``ring_clk``
   ========================= ================================================ ===================== ========== =====

   Chains 5, 7 and 10 grow from 284 to 285 flops, the other nine stay at 284: within 5% and far under 1,400
   shift cycles. No leaf goes past the kit's fanout limit of eight. Each leaf's extra load is one flop's clock
   pin and up to 470 um of wire (``snap_copy[33]``), within the clock targets' margins (``ring_clk`` has no
   timing need at 33.3 ns); flat timing and ``make check-clock-tree`` judge it on the result.

Masks and routing
   Every net that the change touches is found by query from the registers' RTL names and the spares' names
   (flow/metal_eco.tcl), and each edit first checks that the pin is where this plan found it. Thirty existing
   nets change pins: the 21 above (three ID outputs, the TAP bit 28 output, ``queue_full``, three chain links'
   scan data, three clock leaves, two resets, three scan enables, take, keep, load, STATUS select and the read
   data of bit 2) and nine of the clusters' tie nets, whose spare inputs come off them. Fourteen nets are new.
   These 44 nets lose their wires and are routed again, held by the router to Metal2 to Metal4 with pins reached
   on Metal1, and no other net is routed. None of the 30 existing nets ran on Via4 or above in release 2.0.
   Metal1 to Metal4 and Via1 to Via3 change; Via4 and every layer above them are held, as are all base layers
   and the fill, which stays in place since no cell moves.

Build and sign-off
   ``make GRADE=125 REV=21 TARGET`` builds and checks release 2.1 in ``build/g125/rev21``. ``rev21-layout`` runs
   ``flow/metal_eco.tcl`` on release 2.0's routed top and writes the database, DEF, netlist, chain list, a
   report of the spares used (``eco_report.txt``) and the list of nets routed again, then the GDS and the views
   as for release 1.1's top. ``make signoff-2.1`` rebuilds release 2.0 and compares it (``compare-2.0``), applies
   the change, signs off the grade partition with ``signoff/fre_channel_125.toml`` and the top with
   ``signoff/swingle_fre_125_eco.toml``, and runs every own check of the grade on the 2.1 top with its fail test;
   ``make handoff-2.1`` writes the hand-off with the top as release 2.1's variant. The top's configuration
   includes the locked 125 MHz limits unchanged and adds a frozen check against release 2.0's top (ports, pins,
   pin order, outline, base layers, and the six held layers) with goals of no cell added, removed, moved or
   resized and at most 44 nets routed again. Equivalence and the RTL check compare with the patched RTL, which
   synthesis maps into ``build/g125/rev21/syn``.

   If the spares within reach could not make the change at 8.000 ns in every mode and corner, the run record
   would give the paths and the spares tried, and no base cell would be added to close it.

Release 2.2: power recovery
---------------------------

Release 2.2 is a new layout of both levels of release 2.1's function, at 8.000 ns in release 2.0's outline, ports,
pins and pin order, for the grade die's second base-layer revision: the partition at 16.3 mW at most (release
2.1's 18.14 mW less 10%) and the block with its four partitions at 72.2 mW (80.30 mW less 10%), each with 0.2 ns
of setup slack or more, under the locked 125lp limits. It reads IDCODE 0x3F4E1001 (version 3, part number
0xF4E1). Every port behaves cycle for cycle as in release 2.1, and every other requirement holds as in 2.0.

Measurement
   Power is what sign-off's power check gives on the bench's ``workload`` run, whole, at 8.000 ns, in ``func`` at
   the typical corner, fed as release 2.1's levels were: the partition's figure from its own configuration's
   bench, channel 0 of the run of the frozen bench and top, without the stream-ready patches, as for releases
   2.0 and 2.1 (28,472 ns, 3,559 cycles), and the top's from release 2.1's bench with the 2.2 patch (37,174 ns),
   the partitions counted at their own run's figure.
   ``flow/power_breakdown.py`` reads a level's power run (figures, per-instance table, activity) and its netlist
   and writes the groups, the sum by unit of the hierarchy, the sum by cell class, each SRAM's enabled, write
   and read cycles and the flops on free clocks (``make GRADE=125 REV=22 power-breakdown``).

Where the power goes in release 2.1
   Release 2.1 rebuilt from an empty build folder (``make GRADE=125 REV=21 rev21``) matches the release run's
   layout files byte for byte (``eco/release_2_1.digests``, 25 files), and sign-off's power check on the rebuild
   gives the partition 18.136 mW and the top's own cells 7.755 mW, as released (runs/release-2.2.rst).

   ======================================== ============ ==============================================
   partition (18.14 mW)                     mW           note
   ======================================== ============ ==============================================
   scan flops behind a clock gate (2,229)   4.84         the lanes' and FIFOs' gates are open 60-90%
   scan flops on a free clock (954)         4.52         5.3 uW each while their data do not move
   clock tree buffers and inverters (883)   3.69
   SRAMs (lists 0.59 each, queue 1.06)      2.24         every access is used (below)
   other logic                              1.68
   repair buffers                           0.91
   clock gates (55)                         0.16
   ======================================== ============ ==============================================

   By unit: merge and prefetch 3.60 mW, ingest and extractor lanes 3.41, BIST 1.96, the interval queue with its
   SRAM 1.92, input FIFO 1.41, registers and ring node 1.39, list SRAMs 1.29, clock distribution 1.25,
   compaction FIFO 0.91, packer 0.76, row FIFO 0.18. The BIST engine, idle in the workload, takes 11%: its 261
   flops run on a free clock, 160 of them the compare's capture registers, which load the SRAMs' outputs every
   cycle. The free flops of the registers unit are the status snapshot (67 on ``clk``, 67 on ``ring_clk``) and
   the four 16-bit counters; those of the merge its group fields and pass rows.

   The SRAMs do no access that the workload does not need: each list is enabled in 995 to 1,000 of 3,559 cycles,
   half writes and half reads, every enabled cycle an access; the queue writes 1,288 intervals and reads each
   once. No enable is held high.

   The top's own 7.75 mW: flops on a free clock 2.59 (651), clock tree 1.46, balance stage 0.96, trunk and taps
   0.75, repair buffers 0.40, gated flops 0.36, port buffers 0.34, the banks 0.33. Its free flops are the BIST
   controller's channel result registers (112 bits, 0.60 mW) and drain count, the stream's shown entry (64 bits,
   0.29), the snapshot (33 bits on each clock) and the two counters, and the March sequencer's.

Candidates
   Each saving is estimated from the breakdown: a flop that leaves a free clock for a gate that is open a share
   d of the cycles saves (1 - d) of its power, and about 1 uW of the leaf tree above it.

   ==== ============================================ ====== ======= ================================================
   id   registers, gate and its enable               bits   est. mW cost and risk
   ==== ============================================ ====== ======= ================================================
   P1   BIST compare capture (``u_check_*.data``)    160    0.80    loads only when read data arrive (capture);
        on ``capture``                                              the registers' unread value changes: proved
                                                                    from reset, BIST bench and gate-level BIST
   P2   BIST March sequencer, one gate ahead of it   47     0.24    its pipeline holds only once settled: proved
        on start or busy                                            from reset
   P3   BIST compare results on clear or compare     36     0.17    none
   P4   the four status counters, each on its event  64     0.31    events are rare (rects 2.4% of cycles)
        or a clear
   P5   status snapshot on take (``clk``) and on     134    0.39    the snapshot runs continuously, one take in
        done or clear (``ring_clk``)                                about 16 cycles
   P6   merge pass rows on load or clear             42     0.19    load is once a row
   P7   merge group fields on step                   99     0.20    step is open about 60%; its enable is the
                                                                    merge's deciding logic, whose paths keep
                                                                    0.73 ns: judged at placement
   --   tree share of P1-P7                                 0.5     the leaf buffers behind the new gates stop
   T1   top BIST channel results and drain count on  128    0.66    none
        DRAIN or take
   T2   top March sequencer and bank results         71     0.35    as P2, P3
   T3   top counters, snapshot hold and copy         98     0.33    as P4, P5
   --   tree share of T1-T3                                 0.2
   ==== ============================================ ====== ======= ================================================

   Weighed and not chosen:

   - Memory accesses: none is unneeded (above). A bypass of the interval queue while the merge waits on an empty
     queue would spare a write and a read of each such interval (at most the queue's 1.06 mW), but an interval
     would then reach the merge earlier than through the SRAM's two cycles, and keeping the rectangles' output
     cycle for cycle would need a matching delay stage: more state and risk than the goal needs.
   - Gates low in the tree and their duty: the lanes' and FIFOs' 2,229 gated flops take 4.84 mW because their
     gates are open most of the dense workload (``fail_valid`` high 90% of it); splitting them further saves
     little.
   - The stream's shown entry (64 bits, 0.29 mW at the top): its registers sit on the stream pins with one leaf
     buffer each for the port skew bound (125 MHz grade, Floorplan); a gate adds to their clock path. Lane FIFO
     and queue counts (0.52 mW) change with every word.
   - The top's balance stage (0.96 mW) and trunk (0.75 mW): the stage adds delay to the early sinks up to the
     latest gated subtree; its cells follow from the layout and are read after each run, not planned down.
   - Cells larger than timing needs: repair buffers and other logic take 2.6 mW of the partition; resizing after
     routing might save a tenth of that at a cost in setup. Held in reserve.
   - Datapath toggles while valid is low: valid is high 90% of the workload.

Chosen set
   P1 to P7 and T1 to T3, all clock gates of the kit's ``sg13g2_slgcp_1`` with the test enable on ``scan_en`` as
   every gate of the design, in the RTL (``eco/release_2_2.rtl.patch``): 17 gates in the partition, 8 at the top
   (T3 gates 100 bits once synthesized, with release 2.1's ``snap_hold[33]`` and ``snap_copy[33]``).
   Estimate: the partition 18.14 - 2.8 = 15.3 mW, the top's own cells 7.75 - 1.55 = 6.2 mW, the block
   4 x 15.3 + 6.2 = 67.4 mW: margins of 6% and 7% on the goals. P6 and P7 have a timing cost, since ``load``
   and ``step`` carry the merge's deciding logic; without both the partition stays at about 15.7 mW.

   P6 and P7 were judged on the routed partition and dropped (runs/release-2.2.rst, Partition timing): with them
   the merge's paths into its group fields and prefetch buffers kept 0.19 ns and then -0.13 ns at sign-off, the
   group fields' gated subtree clocking them 0.21 ns ahead of their launching registers, where release 2.0's
   partition kept 0.73 ns on the merge. Without them the merge keeps 0.52 ns. The merge's RTL is release 2.1's,
   and the patch has 15 gates in the partition. The partition with P1 to P7 measured 14.86 mW on its first
   layout and the one without P6 and P7 16.00 mW: 0.82 mW of the difference comes back with the merge's 141 free
   flops and 0.79 mW with a deeper clock tree (1.92 ns of insertion at the slow corner against 1.55 ns), which the
   tree builder made of the same constraints (runs/release-2.2.rst, Before and after).

   The shared sequencer ``fre_march`` is not changed: its gate stands in the BIST engine and controller that
   instantiate it, so the frozen top of the partition's bench still builds with release 2.2's partition. The
   enables of the gates built are registers or one gate level from them.

Proof
   Each changed module is proved against its release 2.1 source by the equivalence checker from reset, with its
   registers free and each clock gate read as the enable of its registers, ``scan_en`` low
   (``make GRADE=125 REV=22 prove-2.2``, with a fail test on a BIST engine whose sequencer gate ignores busy).
   That covers the changes that keep every register (P3 to P5, T1, T3) and the one that changes an unread
   register's value (P1; the sequencer's gate of P2 and T2 holds only registers that have settled). The level
   tops only pass ``scan_en`` to the new test enables, which ``make GRADE=125 REV=22 check-gate-enables`` checks
   on both routed netlists. The bench runs unchanged,
   with its 2.2 patch (IDCODE and added checks), at RTL and on the routed netlists; scan, BIST and the four-state
   reset run on the routed netlists.

Layout
   Both levels are laid out anew by the grade's own scripts and settings from release 2.2's netlists in
   ``build/g125lp`` (``make GRADE=125 REV=22``). Sign-off's frozen check holds each level to release 2.0's routed
   level on ports, pins, pin order and outline. The new gated subtrees are balanced as release 2.0's were: by the
   tree builder in the partition, and by the tree builder and the balance stage at the top, against the plan's
   clock targets. Four settings differ from release 2.0's, for release 2.2 alone (the Makefile's release 2.2
   section), each from a fault of an earlier 2.2 layout (runs/release-2.2.rst, Layout runs):

   - the top's taps aim 0.5 ns ahead of the partitions (``TAP_LEAD``): the new gated subtrees stand deeper than
     the taps' mean registers, and the balance stage, which raises the early registers to within 0.45 ns of the
     latest, had lifted the top's mean to 3.83 ns, over the 3.5 ns target; with the lead the balance stage ended
     at 2.77 to 3.45 ns on the layouts since (2.80 ns on the final one);
   - repair keeps each driver 15% under its load limit (``CAP_MARGIN``), since sign-off's slow extraction carries
     12% more capacitance than the flow's estimate;
   - each of the partition's scan inputs gets a delay cell (``sg13g2_dlygate4sd3_1``) ahead of its chain
     (``SCAN_IN_DELAY_CELL``), since the first flop of a chain behind a new gate missed hold from its scan input
     by 0.012 ns at the fast corner; a shift hold margin of 0.2 ns in place of 0.1 ns mended it with 2,062 hold
     cells against 114;
   - the top's repair keeps 0.4 ns of setup in place of 0.2 ns (``SETUP_SLACK_MARGIN``): the balance stage after
     routing raises the early registers' clocks by up to 0.5 ns, which no repair sees, and with 0.2 ns a lane's
     ``head_valid`` kept 0.049 ns into the queue's staging register at sign-off; with 0.4 ns the top keeps
     0.350 ns.

   The flow scripts also take two shapes that release 2.0's layout did not show: a stream ready port without
   the flow's input buffer, and a trunk node with lockup latches alone. Releases 2.0 and 2.1 still rebuild byte
   for byte with them. ``make signoff-2.2`` builds release 2.0's levels for the frozen check and release 1.1's top for
   the stream-ready fail test, builds both 2.2 levels, signs them off under ``signoff/fre_channel_125lp.toml`` and
   ``signoff/swingle_fre_125lp.toml`` (the locked 125lp limits with the goals) and runs every own check of the
   grade with its fail test, the change's proof and the power breakdown; ``make handoff-2.2`` writes the
   hand-off with each level's power by unit.

Releases 1.2 and 2.3: rst_n and the crossings
---------------------------------------------

Release 1.2 is release 1.1 and release 2.3 is release 2.2, each with two changes to what ``rst_n`` does at a
crossing, under the locked limits of its part (``fre_channel`` and ``swingle_fre``; the 125lp limits with their
goals). Outline, ports, pins, pin order, IDCODE and every other behaviour stay those of 1.1 and 2.2. Both changes
are one patch for each part on the patched copies (``eco/release_1_2.rtl.patch``, ``eco/release_2_3.rtl.patch``),
and both levels of each part change.

BIST answer
   The tck side copies BIST_STATUS at its third ``tck`` edge after ``start_ack`` rises, and ``rst_n`` can fall
   in between. The status is therefore an answer register in ``fre_bist_ctrl`` (``answer_aborted``,
   ``answer_refused``, ``answer_fields``, 130 bits), loaded in the edge that raises ``start_ack`` and held until
   the next answer. It is not reset, as the status snapshots' hold registers are not, and its clock gate opens
   only in that edge (test enable on ``scan_en``). An aborted or refused answer carries zero macro fields, and
   done reads 1 in every answer, since BIST_STATUS takes the status only in answers and ``trst_n`` clears it.

   ``answer_pending`` marks an answer made whose request is still up. After ``rst_n`` a request still up with an
   answer pending is answered again with the same answer, never a new one, so the tck side may still be copying
   it at any ``tck`` period, and an answer made is delivered as made. Only a request with no answer made is
   answered as aborted. The flag and the start synchronizer are not reset by ``rst_n``, so a request that ends
   while ``clk`` is in reset clears the flag, and a start during the reset is answered as aborted. ``trst_n``
   clears the flag. The run's registers keep their resets.

CTRL's copy in ``clk``
   ``capture_en`` in ``fre_channel_regs`` is not reset by ``rst_n``. From the assertion of ``rst_n`` until ``clk``
   takes the first transfer after the release it follows CTRL's capture bit through a synchronizer of its own
   (``u_ctrl_level``), since the transfer that ``rst_n`` cuts, or a write while ``rst_n`` is low, reaches ``clk``
   only after the release. Rows that start from the first ready cycle after the release therefore meet CTRL as
   it reads, and ``fail<n>_ready``'s release count stays. From the first take on, the crossing alone sets it, and
   ``ring_reset_clk`` sets it to 1 as before. The commands' copies are cleared by ``rst_n`` as before.

Verification
   Two bench runs beside the locked cases (``tests/gen_reset_cases.py``, ``eco/cases``), played after
   ``bist_registers`` and ``crossing_resets``. ``bist_answer_reset`` starts BIST from idle 70 times with three
   stuck read bits and asserts ``rst_n`` for 134 ns at each ``clk`` cycle from offset 10,280 to 10,349, which
   holds the answer's crossing at both clock grades with a dozen cycles or more on either side (the answer turns
   from aborted to the run's own result at offset 10,302 at 8.695 ns and 10,306 or 10,307 at 8.000 ns, and the
   tck side takes it some 25 cycles later); every request must read either aborted with every field zero or the
   run's own result exactly. A bench patch (``eco/release_1_2.tb.patch``, ``eco/release_2_3.tb.patch``) lets
   the BIST wait accept either. ``capture_reset`` offers ten one-word rows and twenty full rows on every channel
   from the first ready cycle after ``rst_n``: with CTRL 0 (nothing kept), CTRL 1 (everything kept), CTRL written
   to 0 and to 1 while ``rst_n`` is low, and through both resets. ``make reset-runs-before`` checks that both
   runs fail on the RTL of releases 1.1 and 2.2 with the mended bench.

Layout
   Both levels of each part are laid out anew from the patched netlists: release 1.2 by release 1.0's scripts,
   with the top's stream stage added by release 1.1's ECO (``make rev12``, ``build/r12``), and release 2.3 by
   release 2.2's scripts and settings (``make rev23``, ``build/g125r23``). Sign-off's frozen check holds release
   1.2's partition to release 1.1's, its top to its own routed top before the ECO (as for release 1.1), and both
   levels of release 2.3 to release 2.0's. Seven settings follow from the first layouts (runs/release-1.2-2.3.rst):

   - release 1.2's top keeps release 1.1's strip of 7,086.24 um (``--die-length``), since sized from its own
     netlist its top region grew by 23.52 um, over the die area of the locked limits;
   - the ECO makes the port's input buffer of ``m_axis_tready`` a delay cell (``READY_INPUT_CELL``), at the
     buffer's own corner and locked through the ECO's repairs, with release 1.1's select clock: with that clock
     ``m_axis_tready`` missed hold into ``ready_seen`` by 0.027 ns at the fast corner, and without the select
     clock's delay buffers the port skew was 0.657 ns (at most 0.5);
   - the ECO puts a buffer ahead of ``u_channel0``'s ``clk`` pin (``PARTITION_CLOCK_DELAYS``), since flat timing
     read the top's registers' mean 0.318 ns after ``u_channel0``'s at the slow corner, over the 0.3 ns budget
     of the group means: the tree stage balances the partitions on the tree builder's estimate, which read the
     top's registers 0.58 ns earlier than extraction and the partitions' 0.31 to 0.45 ns earlier;
   - release 1.2's partition keeps each driver 15% under its load limit (``CAP_MARGIN``), since one drove
     326.6 fF against 300 at sign-off;
   - release 2.3's partition gets two delay cells on each scan input (``SCAN_IN_DELAY_COUNT``), since one left
     -0.017 ns of shift hold from ``scan_in[2]``;
   - release 2.3's balance stage raises each partition's ``ring_clk`` to within 0.2 ns of the latest
     partition's and each partition's ``clk`` to within 0.2 ns of its own ``ring_clk`` (``RING_SPREAD_AIM``,
     ``RING_LEAD_AIM``), since the tree stage left ``u_channel3``'s ``ring_clk`` 0.33 ns after its ``clk``, and
     raises every register to its aim whatever setup it launches, since a bound of 0.65 ns of setup
     (``SETUP_KEEP``, still in the script) left six registers early and the top's ``clk`` spread at 0.787 ns;
   - release 2.3's top is resized on the paths under 0.45 ns after the balance stage (``flow/setup_repair.tcl``),
     which takes the paths that the stage's raise shortens (a lane FIFO's ``head_valid`` into the queue's
     staging registers) and a partition's scan output into a lockup latch, which read 0.197 ns, under the 0.2 ns
     goal, after a balance stage with the bound.
