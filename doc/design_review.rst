Swingle-FRE design review
=========================

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and who
worked concrete cases through it. A second review of the plan added S1 to S5. Each finding below held for the
plan as it was written, and the plan was fixed. The last column names the testbench run (``+test=NAME``) or the
flow run that covers it.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Column = 16 w + i made word 1 bit 0 and word 0 bit 16 the same column, and the last column 303.
     - serious
     - Column = 64 w + i.
     - model tests; bench run ``columns_lists`` with single fails at columns 0, 63, 64 and 1023
   * - R2
     - A checkerboard row has 512 runs, so entry 256 of the new list overwrote entry 0, and a row of more than
       about 272 runs filled the queue before its descriptor was written, which hung the merge engine.
     - serious
     - Descriptor pushed at the row start with the index only, empty rows marked by a queue entry, and a full
       list closes every further group at once, counted in a status register.
     - bench run ``columns_lists`` (checkerboard and all-ones rows back to back)
   * - R3
     - Alternating rows of eight 1-bit runs keep every row pair at 16 runs but close two rectangles a cycle over
       four channels against a stream of one, so rows take 32 cycles once the buffers are full.
     - serious
     - The bound also needs the four channels to close at most one rectangle a cycle on average.
     - bench runs ``workload`` (``cycles_per_row``) and ``stream_capacity``
   * - R4
     - With ``LANES`` = 4, five runs in word 0 of every row cost 17 cycles a row, since a lane stall is never
       made up.
     - serious
     - The bound is stated with at most ``LANES`` fragments a word.
     - bench runs ``workload`` and ``lane_stalls`` (stall cost measured)
   * - R5
     - With ``rect_ready`` registered, the two ends decided on different cycles that a word moved: a word was
       lost when ready fell and duplicated when it rose.
     - serious
     - Credit semantics with room for every word in flight (see S1), and a 4-word skid FIFO behind the
       registered ``fail_ready``.
     - bench run ``backpressure`` (long random ``m_axis_tready`` low periods, all channels closing at once)
   * - R6
     - ``BIST_EN`` rising while the merge engine read the lists put March data into the prefetch registers and
       test data on the stream, and the lists kept stale lengths.
     - serious
     - BIST starts only from a drained datapath or is refused, ``MEN`` is low around each ``BIST_EN`` edge, and
       the channels restart with empty lists.
     - bench run ``malformed_flush`` (request while rows are queued and the stream is busy)
   * - R7
     - Toggle handshakes across ``ring_clk`` and ``clk`` left the two sides disagreeing after a one-sided
       reset, and a TAP reset during BIST looked like a new start.
     - serious
     - Four-phase crossings that either reset returns to idle, with each domain's reset behaviour specified.
     - bench run ``crossing_resets`` (each reset at every cycle of a transfer)
   * - R8
     - With no start marker, a ring reset inside a packet made later nodes read a data flit as a header.
     - serious
     - Fixed-length packets separated by idle cycles, a node ignores input after reset until it sees an idle
       cycle, and runs of the wrong length are discarded and counted.
     - bench run ``crossing_resets`` (reset at each flit of a packet, then checked accesses)
   * - R9
     - With 700 um partitions and 70 um channels the top region was 360 um wide, against 784 um macros.
     - serious
     - The top region is sized from its macros (840 um or more) and the strip length follows.
     - floorplan check in CI, top placement run
   * - R10
     - About 314 wires cross the busiest cut of the south channel on Metal3 and Metal5 only, and 70 um gives
       about 276 usable tracks.
     - serious
     - A south channel of about 110 um.
     - top global route, with no overflow
   * - S1
     - One channel sends a rectangle every cycle while the arbiter serves the others. With a 4-entry FIFO and
       ready "two or more free", ready falls in cycle 4 at the top, cycle 5 in the partition and the last word
       arrives in cycle 6, so six words meet four entries and two rectangles are lost.
     - serious
     - 8-entry input FIFOs with ``rect_ready`` high only while at least four entries are free.
     - bench runs ``backpressure`` and ``stream_capacity``
   * - S2
     - The tester aborts a row after word 9 and software flushes: the row never ends, the flush never acts, and a
       BIST start either waits for ever or tests over unreported rectangles.
     - serious
     - A flush option that first ends the open row. BIST start uses it and waits for the drain, which also
       sends the active rectangles out.
     - bench run ``malformed_flush`` (row cut at word 9, flush with end-of-row, then BIST)
   * - S3
     - ``ring_rst_n`` alone returned the ``clk`` copies of the control registers asynchronously while the
       datapath ran, which can put datapath flops into metastability; likewise ``trst_n`` on the ``clk`` half
       of the BIST handshake and ``rst_n`` on the ring half of a crossing.
     - serious
     - Each reset is asserted asynchronously only in its own domain. Elsewhere its assertion is synchronized and
       clears the crossing halves and control copies synchronously. Minimum reset lengths cover the
       synchronizers.
     - bench runs ``crossing_resets``, ``resets_traffic``, ``reset_min`` and ``reset_order``
   * - S4
     - A release synchronizer on ``trst_n`` made the TAP ignore the first two ``tck`` edges, so TMS 0,1,1,0,0
       right after the release ended in Run-Test/Idle instead of Shift-IR.
     - serious
     - The TAP controller and instruction register are reset directly by ``trst_n``, with TMS high while it
       rises.
     - bench run ``tap_latency`` (no TMS-high preamble after the release)
   * - S5
     - A list that fills inside a splitting group left the second run without an entry and no rule for it, so
       fail bits could be lost or the write address wrap onto entry 0.
     - serious
     - Each run that finds no free entry closes as its own one-row rectangle, the group's rectangles close when
       the group ends, and a step that would close two rectangles takes one further cycle.
     - model tests; bench run ``columns_lists`` (splitting group at the full list)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Finding
     - Fix
     - Covered by
   * - The 512x64 SRAM's clock-to-output is 6.5 ns, not 5.3 ns.
     - The plan gives it per macro, and its read data go straight into a capture register.
     - the top's sign-off timing at the slow corner, every mode (runs/signoff-release.rst)
   * - The SRAM hold figures reach 1.38 ns at the slow corner only at the slowest slews.
     - The plan gives the range and derives the macro clock lead from the real slews.
     - sign-off hold at the slow and fast corners of both levels, and flat timing (runs/signoff-release.rst)
   * - A fragment carried at bit 63 could cross into the next row.
     - It ends at word 15 and at every row end.
     - bench run ``columns_lists`` (fails at columns 63 and 1023, and rows with columns 1023 and 0 back to back)
   * - Words after a mid-row ``rst_n``, and a 17th word, were placed wrongly.
     - They are dropped and counted.
     - bench runs ``malformed_flush`` (a seventeenth word, words before a row start) and ``resets_traffic``
       (a word right after ``rst_n`` with no row start)
   * - A flush from the ring could pass rows still queued.
     - It is a marker in the row descriptor FIFO.
     - bench run ``malformed_flush`` (flush behind queued rows)
   * - Registering every partition port would have delayed resets and ``scan_en``.
     - Clocks, resets and scan ports are not registered.
     - sign-off timing of both levels, which holds the reset ports to half a period, the flow's constraints,
       which time ``scan_en`` at half a period, and bench run ``reset_min``

Release 1.1 ECO
---------------

The registered-ready change (the plan, Release 1.1 ECO) was reviewed by a reviewer who had no part in it, with the
requirements, the interface note, the change's plan and the RTL patch. The reviewer worked each case through the
RTL and the stage's model, searched the model's states exhaustively, simulated the patched stage beside release
1.0's register, and read the timing of the first trial ECO layouts. No fault was found in the RTL or the model.
The findings on the trial layouts were fixed in the ECO script before the release run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Case and finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - A word lost or doubled with ``m_axis_tready`` high, low in the cycle after each word, alternating, one high
       cycle inside a long stall, long stalls with the queue full, ready rising as a new word enters the next
       entry, ready high while valid is low: none found. The next entry loads only when
       ``!next_valid | show_next``, so it is never overwritten while it is needed.
     - none
     - none needed
     - model tests; bench runs ``ready_beats``, ``ready_alternate``, ``ready_full``; random ready in
       ``backpressure``
   * - E2
     - A word held across each reset: ``rst_n`` clears ``next_valid``, ``shown_valid`` and ``ready_seen``, so
       valid falls at the assertion and stays low in the first cycle after the release. ``ring_rst_n`` and
       ``trst_n`` do not reach the stage, and the held word is taken once afterwards.
     - none
     - none needed
     - bench run ``ready_resets``
   * - E3
     - Hold at ``ready_seen`` from the port's 0 ns minimum delay is met only if its clock arrives at or before the
       reference at the fast corner, with no cell besides the input buffer.
     - minor
     - ``ready_seen`` and its clone are clocked three small buffers below the new trunk's net, early within the
       port skew bound, and repair may not put a hold cell on the ready's net.
     - ``make stream-ready`` (every mode and corner); sign-off hold
   * - E4
     - Output setup through the new mux: in a trial layout a chain of four repair buffers on ``show_next`` and the
       release's three port delay cells missed by 0.463 ns at the slow corner.
     - serious
     - Nine copies of ``show_next`` on cloned registers, each driving eight muxes, with repair kept off the
       select network.
     - sign-off output setup at the slow corner, every mode
   * - E5
     - Clock attachment: in a trial layout seven leaf copies on a weak mid-tree buffer delayed the next entry's
       gated branch and broke hold into it by 0.284 ns.
     - serious
     - A new trunk on a strong driver of the free-running tree, with no leaf copies.
     - sign-off hold, every mode and corner; frozen placement
   * - E6
     - Port skew and clock slew of the new port registers went over 0.5 ns and 150 ps in a trial layout.
     - serious
     - New leaves of eight flops placed at their group's centre, and the early select registers within the bound.
     - sign-off clocks check (port skew, clock pin slew)
   * - E7
     - Tie nets named like their tie cells made the timer read their parasitics as pins.
     - serious
     - Distinct net names.
     - sign-off parasitics check
   * - E8
     - ``make signoff`` ran no sign-off of the ECO'd top and no gate-level run on its netlist and chain list.
     - serious
     - ``make signoff`` runs the ECO'd top's configuration and the scan, reset and BIST simulations on its
       netlist and chains.
     - ``make signoff`` (steps list)
   * - E9
     - The new flops are ungated and early beside gated-branch flops, so shift-mode hold needs checking. Chains 10
       and 11 grow by 34 each and stay within 1,400 and 5%; no lockup latch is needed within ``clk``.
     - minor
     - Repair under the flow's constraints, in which ``scan_en`` is free, covers the new shift paths.
     - sign-off shift-mode hold; ``make check-floorplan``; scan shift on the routed netlist
   * - E10
     - The stall counter's inverter chain has six inversions on this database, so the plan's first wording (feed
       ``show_next``) would have counted the complement.
     - minor
     - The script counts the inversions and feeds the polarity they ask for.
     - equivalence of ``stat_stall``; bench counter reads in the ready runs
   * - E11
     - The interface note named the next entry's registers by their role only, and the stream rows still said the
       ports were driven by a register.
     - minor
     - The note gives the register names kept from release 1.0 and the mux at the ports.
     - reading of the interface note
   * - E12
     - The goal on added cells was set below the count of the revised plan (one tie cell per flop, cloned
       registers).
     - minor
     - The bound was derived again from the revised plan before the release run, and the plan says so.
     - sign-off goals
   * - E13
     - Latency, throughput, the stream counters and the BIST start's idle condition: the port trace equals release
       1.0's cycle for cycle, and the counters' totals are equal.
     - none
     - none needed
     - model test of the latency; bench runs ``workload``, ``stream_capacity``, ``tap_latency``,
       ``bist_registers``

125 MHz grade
-------------

The grade's section of the plan (the plan, 125 MHz grade) was reviewed, before the grade's layout was settled, by
a reviewer who had no part in it, with the requirements, that section, the grade's constraints, configurations and
locked limits, release 1.1's RTL and patch, and the run records of release 1.1. The reviewer read release 1.1's
sign-off reports and timed release 1.1's top with the grade's constraints at the slow and fast corners (func,
the top's own analysis with the partition's views); flat timing at 8.000 ns, the other modes and a trial of the
spare cells were not run by the reviewer. The plan was corrected where the rows below say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - ``ready_seen``'s hold: release 1.1 met it (+0.049 ns at fast) only by an early clock and a ready net held
       from repair. The grade's flow repairs hold to 0.1 ns, so it would put a delay cell on the ready and fail the
       stream-ready check; an early clock alone that reaches the margin breaks the 0.5 ns port skew bound.
     - serious
     - The grade's post-tree hook gives the ready one port buffer and holds its nets from repair, and hangs
       ``ready_seen`` on a net of the top's taps with buffers up to 0.3 ns ahead of the mean at the slow corner
       (the plan, Clock structure). On the routed layout that lead broke the top's 0.60 ns spread target, so the
       grade's clock balance stage makes the port's one input cell a delay cell (``sg13g2_dlygate4sd3_1``) and
       balances ``ready_seen`` with the other registers: 0.23 ns of hold at fast, 2.25 ns of setup at slow.
     - ``make stream-ready`` in the grade's sign-off target; sign-off hold at fast and port skew (``clocks``)
   * - G2
     - Spare cells against the stitch, sign-off and the size figures: a spare flop with a tied clock stops the
       stitch, no configuration listed the spares, and sign-off's and the project's area figures count them.
     - serious until tried
     - Spares go in after the stitch. A trial on copies of both levels and the grade's layouts: sign-off's
       structure check raises nothing for them (an ``[[allow]]`` entry would fail as matching nothing); the
       hold-cell and floorplan checks leave them out and say so; sign-off's own cell and area figures include them,
       and the docs give their counts apart.
     - sign-off ``structure`` on both grade levels; ``make check-spares``; the grade's whole sign-off (equivalence,
       LVS)
   * - G3
     - The plan's stream-output miss (0.51 ns) was flat timing's; sign-off's reference gives 0.04 ns, all of it
       release 1.0's three output delay cells, and what an output keeps is 3.76 ns, not 4.00 ns.
     - minor
     - Figures and reference corrected in the plan.
     - sign-off output setup (slow) and hold (fast)
   * - G4
     - The SRAM read budget took the clock lead the wrong way, and left out the SRAM inputs, which the lead costs.
     - minor
     - Budget row corrected; the tightest SRAM path named (list B's data input in the partition).
     - sign-off setup, both levels
   * - G5
     - A free lane ``in_valid`` register feeds the storage's clock gates, pointers, credit and the BIST
       controller's idle test in one cycle, so it could stretch a full-period path across the strip.
     - minor
     - ``in_valid`` is seeded with the storage; only ``in_data`` stays free.
     - sign-off setup in bist mode; flat timing
   * - G6
     - No target held the top's ``ring_clk`` against its ``clk`` (its shift hold keeps 0.25 ns, not 0.3) or the
       partitions' ``ring_clk`` means against each other.
     - minor
     - Targets added: 0.2 ns at the top, 0.3 ns between the partitions' ``ring_clk`` means; the check judges both.
     - ``make check-clock-tree`` at every corner; sign-off shift hold
   * - G7
     - Nothing held the partition's outline and pins, and the top's frozen ``fail<n>_*`` pins stand above them.
     - minor
     - The partition's configuration freezes ports, pins, pin order and outline against release 1.1's partition.
     - sign-off ``frozen`` on the partition (4 of 4 items in the trials)
   * - G8
     - Spare cells serve no function, while the requirements ask every cell to serve the function.
     - minor
     - The grade's specification asks for them, for metal-only changes; a spare flop taken into use is off every
       chain unless the change stitches it, which the integration notes say.
     - reading of the plan and the integration notes
   * - G9
     - The chains' entry latches and a top chain that passes between taps rest on hold repair, not on the latch,
       once the trunk moves them to a top tap.
     - note
     - The plan says which tap they take and that shift hold is met by repair and judged at every corner.
     - sign-off shift hold at fast; the gate-level scan shift of all chains
   * - G10
     - The clock targets are maxima with little derivation, and the grade's insertion delay differs from 1.1's, so
       it is no clock drop-in.
     - note
     - The plan states the targets as maxima and the cost of the fast corner's looser gap; the integration notes
       give the grade's insertion delays.
     - ``make check-clock-tree``; ``make check-hold-buffers``; integration notes
   * - G11
     - The general budget table labelled the shared IR limits "at 1.25 x workload power", against the text.
     - note
     - Row corrected: the limits hold at the workload's power, and their sum stays within 2% at 1.25 times it.
     - sign-off ``ir`` of both levels

Release 2.1 review
------------------

The plan's Release 2.1 section was reviewed against what was built, with the requirements, that section, the
interface note (Clocks and resets, Top node registers, Queue full flag, TAP), the integration notes and the run
record of the grade. The cases below were worked on the 2.1 top's netlist, DEF, chain list and ECO report, on the
gate-level runs of its netlist, and on its sign-off run. Two further checks were made for the review alone, the
antenna ratios of the touched nets on sign-off's database and a comparison of every net's wiring between the DEFs
of releases 2.0 and 2.1. No case gives a wrong result on silicon. Flat timing, the clock targets check and the
floorplan check ran on the 2.1 top after the review, in the release run (runs/release-2.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or answer
     - Covered by
   * - M1
     - Clock load of the used flops. ``queue_full_seen`` takes a balance-stage leaf from 4 to 5 sinks (55 to
       178 um of wire), ``snap_hold[33]`` takes ``clknet_leaf_65`` from 7 to 8 (63 to 152 um) and
       ``snap_copy[33]`` takes ``ring_clk``'s ``clknet_leaf_5`` from 7 to 8 (106 to 526 um). On sign-off's register
       latencies (func) the top's ``clk`` spread stays 0.517, 0.322 and 0.210 ns at the slow, typical and fast
       corners (targets 0.60, 0.45 and 0.35), with both new ``clk`` flops inside it. ``snap_copy[33]`` becomes the
       latest ``ring_clk`` register (3.561 ns at slow), and the top's ``ring_clk`` mean stays 0.076 ns after its
       ``clk`` mean (0.20).
     - note
     - None needed.
     - sign-off ``clocks`` and ``slack`` on the 2.1 top; ``make check-clock-tree`` in ``make signoff-2.1``
       (runs/release-2.1.rst)
   * - M2
     - The top's thin hold. The worst hold stays release 2.0's path into ``g_fifo[3].u_fifo.in_data[0]`` (+0.016
       ns, shift, fast). The next is new: ``snap_hold[33]`` to ``snap_copy[33]``'s D pin at +0.024 ns (shift,
       fast), through the two NANDs of its load term and their long wires. Shift times ``clk`` and ``ring_clk`` as one
       clock with 0.25 ns of hold uncertainty, so this path is checked there, although in shift the flop takes
       SCD. In the other modes it is a crossing with no hold check. No cell can be added to it.
     - note
     - None needed. A later change to either clock leaf must keep this path in view.
     - sign-off ``slack`` (hold, shift, fast)
   * - M3
     - Hold of the new scan links in shift at the fast corner. From ``write_count[0]`` to ``queue_full_seen``
       it is +0.216 ns and on to ``pending_bank`` +0.302 ns. From ``check_addr[7]`` to ``snap_hold[33]`` it is
       +0.202 ns and on to ``snap_hold[9]`` +0.279 ns. From ``run_length[2]`` to ``snap_copy[33]`` it is +0.276
       ns and on to ``out_step[0]`` +0.409 ns. Each link stays on one clock leaf but the last, which crosses two
       ``ring_clk`` leaves as the link it replaced did.
     - note
     - None needed.
     - sign-off ``slack`` (shift hold at fast); gate-level scan shift of the 2.1 netlist
   * - M4
     - The new bit at each reset, traced in the netlist. ``queue_full_seen`` is reset from the net of
       ``write_count[0]``, whose removal path starts at ``u_rst_clk.held``, and ``snap_copy[33]`` from the
       ``ring_rst_n`` synchronizer (``u_rst_ring.held``). The ring's view of the ``clk`` reset
       (``u_clk_reset_ring.q``) reaches ``snap_copy[33]`` through the keep and load nets of ``snap_copy[32]``,
       which decode to not clear and not done, and to done and not clear. ``snap_hold[33]`` has no reset, as in the
       RTL, and ``trst_n`` reaches none of them. This is what the interface note states.
     - note
     - None needed.
     - sign-off ``equiv`` and ``rtl`` (registers and resets); sign-off ``gatesim`` (the bench reads bit 2 across
       ``ring_rst_n`` and ``rst_n`` on the final netlist)
   * - M5
     - Bit 2 across memory BIST. The netlist lets only ``rst_n`` clear the flag and only ``queue_full`` set it,
       and the queue is held empty during the bank test, so BIST neither sets nor clears it. No bench run reads
       the bit across a BIST run with the flag set: the runs that fill the queue (``backpressure``,
       ``lane_stalls``, ``stream_capacity``) run no BIST, and the BIST runs never set it.
     - minor
     - A bench run that fills the queue, runs BIST and reads top STATUS.
     - equivalence of the flag's next state only; no bench run
   * - M6
     - Bit 2 in scan capture. ``queue_full_seen`` is an ordinary scan flop on chain 7 and captures its own value
       or ``queue_full``. ``snap_hold[33]`` captures on the snapshot take and ``snap_copy[33]`` on the load.
       Capture timing covers these paths, and no simulation exercises a capture.
     - note
     - None needed. The interface note asks for ``rst_n`` after scan testing.
     - sign-off ``slack`` in capture; no capture simulation
   * - M7
     - The snapshot crossing. ``snap_take`` is low while the acknowledge is high, and the mux of ``snap_hold[33]``
       selects on the take net one buffer above the leaf that drives ``snap_hold[32]``'s select gate, with only
       buffers between, so ``snap_hold[33]`` holds still while the acknowledge is high. The used flop keeps its
       spare name, but the qualified entry ``u_top_regs.snap_hold`` matches its output net
       ``u_top_regs.snap_hold[33]``, and sign-off lists ``spare_c16_2_flop0`` to ``spare_c15_0_flop0`` as
       qualified in func, capture and bist. Had the ECO named the net otherwise, the crossing would have been
       unlisted and the check would have failed, not passed.
     - note
     - None needed.
     - sign-off ``crossings`` (17 of 17)
   * - M8
     - The ECO names its new bit nets with bare brackets (``u_top_regs.snap_hold[33]``), while synthesis's bit
       nets are escaped. The written netlist therefore declares 34-bit vectors ``\u_top_regs.snap_hold`` and
       ``\u_top_regs.snap_copy`` whose bits 0 to 32 connect to nothing, beside the escaped nets of those bits.
       A tool that unescapes or splits names sees two nets of one name for each of those bits.
     - minor
     - Fixed: the stage creates the new nets with escaped brackets, and the 2.1 netlist declares no vector. The
       same re-run found the netlist holding the fill and antenna cells, which the stage now leaves out as the
       finish step does.
     - the release run's netlist (runs/release-2.1.rst); equivalence, crossings and LVS on it
   * - M9
     - IDCODE traced in the netlist. The ID flops reset and capture to 0, and after the change bits 0, 12, 17 to
       19, 22, 24 to 27 and 29 hold their inverse, which reads 0x2F4E1001. A shift input needs an inverter
       wherever two neighbouring bits differ in polarity: bit 11 from 12 (``spare_c5_0_nand0``), 12 from 13
       (``spare_c5_0_inv0``), 27 from 28 (``spare_c5_0_nor0``) and 29 from 30 (``spare_c5_0_nand1``). Bit 28
       from 29 keeps its inverting gate, since both polarities changed. Two details differ from the plan's
       wording. Bit 28's next state comes from an ``o21ai`` behind a hold buffer, not an ``a22oi``. The flops of
       bits 12, 28 and 29 keep names whose suffix gives their old reset value.
     - note
     - None needed.
     - sign-off ``gatesim`` (all 48 runs on the final netlist read 0x2F4E1001 after ``trst_n`` and after a
       Capture-DR, with 32 bits shifted through); sign-off ``rtl`` and ``equiv``
   * - M10
     - Scan stitching. The twelve chains load in 1,338 to 1,353 shift cycles, chains 5, 7 and 10 at 1,346, 1,353
       and 1,353, within 1,400 and 5% of the longest, and their top parts hold 284 or 285 flops as planned. The
       gate-level shift passes every chain and reads each used flop where the chain list places it. Chain 5 now
       runs from ``run_length[2]`` in the top region 290 um south to ``snap_copy[33]`` in the channel and back,
       about 870 um of scan wire, so that link leaves placement order. No check holds the order.
     - note
     - None needed for a metal change. The hand-off's chain list gives the order.
     - gate-level scan shift on the 2.1 netlist; ``make check-floorplan`` (count, balance and length) in ``make
       signoff-2.1``
   * - M11
     - Used spares and ties in equivalence and LVS. Three tie cells now drive no load (``spare_c15_2_tielo1``,
       ``spare_c15_2_tiehi0``, ``spare_c16_2_tielo1``), two NANDs and a NOR keep one input on a tie, and
       ``snap_hold[33]``'s reset stays on a tie-high. Equivalence takes the ties as constants, and the structure
       check passes. In the sign-off run of the 2.1 top, LVS passed eleven of its twelve items and raised
       nothing about these cells. The twelfth is M12.
     - note
     - None needed.
     - sign-off ``equiv``, ``rtl``, ``structure`` and ``lvs`` on the 2.1 top
   * - M12
     - Sign-off's LVS of the 2.1 top ends in error on the partition (``inside/fre_channel``), since nothing shows
       that its GDS is clean. The partition's sign-off record names its GDS by a digest from before the GDS was
       streamed without dates (0943a873...), and the partition's GDS is now the one in release 2.0's digest list
       (403af5ee...). The check of levels reads the same record.
     - minor
     - ``make signoff-2.1`` signs off the grade partition before the top, which gives the partition a record of
       its present GDS. A run of the top's configuration alone must follow one.
     - sign-off ``lvs`` and ``levels`` within ``make signoff-2.1``
   * - M13
     - Antenna on the long new wires, which the held masks leave on Metal2 to Metal4 with no diode. Routed, the
       longest are ``snap_copy[33]`` (839 um), its load term (746 um) and keep term (719 um), against the
       plan's "about 620 um". Per net, the highest ratio of the touched nets is 0.45 of its limit
       (``clknet_leaf_5``, Metal3 cumulative, 90 of 200), and of the new nets 0.31 (load term, Metal3, 61.5 of
       200).
     - minor
     - The plan now gives the routed lengths beside the cells' reach.
     - sign-off ``antenna`` (no violation); the antenna check at the end of the metal change
   * - M14
     - The frozen check compares ports, pin shapes, pin order, outline, the base layers (every cell and fill cell
       in place) and the wires and vias of Via4 to TopMetal2 with release 2.0's rebuilt DEF. It passed 11 of 11
       with 0 changes, no cell added, removed, moved or resized, and 44 nets routed again. A comparison of every
       net's wiring between the two DEFs finds exactly those 44 (30 with changed pins, 14 new), the list that the
       change writes. The netlist itself is left to equivalence, and another net's Metal1 to Metal4 wiring only to
       the count, which any extra net would raise past the goal of 44.
     - note
     - None needed.
     - sign-off ``frozen`` and ``goals``; ``compare-2.0``

Release 2.2 review
------------------

The plan's section Release 2.2: power recovery was reviewed against the committed change (``a4af426``), with the
plan's sections on clocks and resets, test, the 125 MHz grade and release 2.1, the interface note, the integration
notes, the RTL patch on the patched copies of releases 2.1 and 2.2, the proof's job files and results, the bench
patch, the configurations and locked limits, the power breakdowns of release 2.1 and of the first 2.2 partition
layout, and the balance stage's log of the top. Three things were run for the review alone: the 2.2 bench at RTL
(its twelve runs and four ready runs, all passing), a timing run at the slow corner on two partition layouts of the
working build and on release 2.0's partition (sign-off's 5% derates and ``clk`` uncertainties, ``scan_en`` and
``test_mode`` at 0, the views' slow parasitics, no port budgets), and two broken copies of the change through the
proof's own jobs. The layouts of both levels were in progress during the review. The grade flow's settings for
release 2.2's top (``25ec677``: tap lead, load margin, trunk and balance stage) were committed during it and were
read only for their settings and figures. Figures from the layouts name the layout they come from and will change.
No gate-level simulation, sign-off run, flat timing or timing of the top was run for the review. The answers
marked Done record what followed the review, in the commits after it; P22 was found after it, by sign-off's
gate-level runs of the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or answer
     - Covered by
   * - P1
     - BIST capture registers of the channel's compare (the plan's P1, 160 bits). Each ``u_check_*.data`` now loads
       ``dout`` only at ``capture``, and the compare reads it one cycle later under ``check``, so each compare sees
       the word that release 2.1 loaded at the same edge. Between runs the registers keep the last word read, where
       2.1 reloaded the macro's output every cycle, and nothing reads them there. Neither release resets them. A
       run's first read reloads them before its first compare, and until then their X in four-state simulation is
       kept out of ``fail`` and ``fail_addr`` by ``check`` low, as the macro's X was in 2.1. ``test_en`` is now
       ``scan_en`` (2.1 tied it low, having no gate). Shift opens the four gates, and capture loads the registers
       only when the sequencer's ``capture`` flop holds 1.
     - note
     - None needed.
     - ``make GRADE=125 REV=22 prove-2.2`` (BIST engine); bench runs ``bist_registers`` and ``malformed_flush`` of
       the 2.2 bench (stuck bits in macros 4 and 13, then two clean runs read all-pass), run at RTL for the review;
       sign-off ``gatesim`` (BIST with and without the injected fault)
   * - P2
     - Sequencer gate on ``march_start || march_busy`` (the plan's P2 and the top's part of T2). The last cycles of
       a run were traced. The phase leaves RUN, ``bist_en`` falls one edge after IDLE, ``capture`` and ``check``
       follow, and ``busy`` keeps the clock until ``check`` has fallen. At that edge every sequencer register's
       next value equals its value (``addr``, ``element`` and ``second`` stand still outside RUN, and the pipeline
       copies settled values), and the reset state is the same fixed point. No sequencer register ever differs from
       release 2.1's, so of the three changes that the plan counts as changing unread values only P1 does. Pass B
       starts in TEST_A with ``busy`` low, and its ``march_start`` opens the gate in that cycle. At the top a
       ``trst_n`` in TEST lets the bank test finish, the gate held open by ``busy``. BIST_EN, BIST_MEN and the
       quiet cycles around them come from the same registers in the same cycles.
     - note
     - None needed. The plan's Proof paragraph may name P1 alone as changing a register's value.
     - ``prove-2.2`` and ``prove-2.2-fails`` (a gate that ignores ``busy`` is not equivalent); the bench's BIST
       runs; sign-off ``gatesim``
   * - P3
     - Compare results on ``clear || check`` (the plan's P3 and the banks' results of T2). ``fail`` and
       ``fail_addr`` change only on a clear or a compare and keep the asynchronous ``rst_n``. Each start opens the
       gate for its clear (``clear_checks`` as the channel's test starts, ``clear_results`` as the top takes a
       request), so a run after a faulty one replaces every field, as the interface note (TAP, BIST_STATUS)
       requires.
     - note
     - None needed.
     - ``prove-2.2``; bench runs ``bist_registers`` and ``malformed_flush`` (BIST back to back); sign-off
       ``gatesim``
   * - P4
     - The partition's four counters, each gated on ``clear_counters`` or its event (the plan's P4). Every
       ``stat_*`` input is a register, a saturated counter holds with its clock running, and a clear with an event
       still gives zero. ``ring_rst_n`` leaves the counters counting, and ``ring_reset_clk`` blocks ``ctrl_take``,
       so no clear can pass during it. In the review's RTL run the 2.2 checks compared DROPPED_WORDS, LANE_STALLS,
       RECTS and FULL_ROWS with the ports' counts in every run with ring traffic (all but ``workload``, which has
       none), the dropped-word probe moved each channel's DROPPED_WORDS by exactly 2 to 5, and ``columns_lists``
       read channel 1's FULL_ROWS 7, RECTS 2,292 and LANE_STALLS 324 against the model before its clear command.
     - note
     - None needed.
     - ``prove-2.2`` (channel registers); the 2.2 bench's counter checks and dropped-word probe (eleven runs and
       the four ready runs); sign-off ``bench`` and ``gatesim``
   * - P5
     - Status snapshot (the plan's P5 and T3's snapshot). ``snap_hold`` still loads only at ``snap_take`` and has
       no reset. ``snap_copy`` moved to its own block on a ``ring_clk`` gate whose enable holds ``clk_reset_ring``,
       so the ring's view of ``rst_n`` still clears it synchronously, and ``ring_rst_n`` still clears it at once. A
       copy of the change whose gate lacked ``clk_reset_ring`` was found not equivalent by the proof's own job in
       10 s, so the two-clock job is not vacuous. The crossing entries still match ``u_regs.snap_hold`` and
       ``u_top_regs.snap_hold``. At the top ``queue_full_seen`` stays in the snapshot, and three runs
       (``backpressure``, ``lane_stalls``, ``stream_capacity``) now read the flag set after a memory BIST, which
       closes 2.1's open item M5.
     - note
     - None needed.
     - ``prove-2.2`` (both register nodes); bench runs ``crossing_resets``, ``resets_traffic``, ``reset_min``,
       ``reset_order``; sign-off ``crossings``
   * - P6
     - Pass rows on ``load || clear`` (the plan's P6). The rows change only on the reset, a clear or a load, and a
       jump row shifts ``last_row_q`` and ``prev_last_row_q`` without a new ``row_q`` as before, so the gate is
       exact. But ``load`` is the deepest of the seventeen enables, not one gate from a register. It holds
       ``pass_end``, whose ``run_left`` and ``rect_left`` come from ``pop_run`` and ``pop_rect`` and so from
       ``step``. The review's timing run found the row gate's enable path about twenty cells long, with 1.10 ns of
       slack on the second partition layout, against 3.09 ns for ``step`` at the group gate and 3.77 ns or more for
       the other fifteen. The plan's statements that P7 alone has a timing cost and that dropping it removes the
       risk do not hold.
     - minor
     - Done: P6 and P7 were dropped after the routed partitions kept 0.19 and -0.13 ns on the merge (the
       plan, Release 2.2, Chosen set; runs/release-2.2.rst, Partition timing). The merge's RTL is release 2.1's.
     - sign-off ``slack`` on the final partition (+0.883 ns)
   * - P7
     - Group fields on ``step`` (the plan's P7, 99 bits). The fields change only in the four branches of a step.
       ``finish`` and ``hold_close`` touch only ``group_valid_q`` and ``held_closed_q``, which stay on the free
       clock, so a split hold in a full list, and the cycle that a step closing two rectangles waits, leave the
       fields as 2.1 did. They are read only while ``group_valid_q`` is set, which the reset and ``clear`` clear.
       Under back-pressure ``close_ready`` low holds ``step`` low and the gate closed. In the first partition
       layout the gate's clock pin stood 0.56 ns ahead of its registers (0.92 against 1.48 ns), which the enable
       path absorbs with 3 ns to spare.
     - note
     - Dropped with P6, for the merge's timing, not for a fault of its enable.
     - sign-off ``slack`` on the final partition
   * - P8
     - Top drain count and channel result shift registers on ``DRAIN || clear_results`` (the plan's T1). Every
       write of both lies in DRAIN or in the cycle that takes a request. At a refusal the results clear and the
       count steps from 0xFFFF to 0 as the state leaves DRAIN, as in 2.1. ``trst_n`` in DRAIN returns to IDLE with
       the gate open for that cycle, and a request still up after ``rst_n`` is answered as aborted from SETTLE
       without ``clear_results``. The qualified crossing into ``tck`` still names ``u_bist_ctrl.channel_bits``.
     - note
     - None needed.
     - ``prove-2.2`` (BIST controller); the bench's BIST runs, one of them refused after 65,700 cycles; sign-off
       ``crossings`` and ``gatesim``
   * - P9
     - Top WORDS and STALLS, each gated on its event (the plan's T3), under back-pressure with the queue full and
       ``m_axis_tready`` low. Each stalled cycle opens the STALLS gate and none opens the WORDS gate, STALLS
       saturates with its clock running, and ``queue_full_seen`` stays on the free clock. The 2.2 checks read both
       counters equal to the ports' counts, for example STALLS 10,251 in ``backpressure`` and 4,383 in
       ``stream_capacity``. Re-synthesized, the top has 34-bit ``snap_hold`` and ``snap_copy``, so T3 gates 100
       bits, not the plan's 98 (release 2.1's breakdown counted the used spare flops apart).
     - note
     - None needed.
     - ``prove-2.2`` (top register node); bench runs ``backpressure``, ``lane_stalls`` and ``stream_capacity`` with
       their ready runs
   * - P10
     - Test enables and scan. All 25 new gates take ``scan_en``: nine in the BIST engine, six in the register node,
       two in the merge, four in the BIST controller (through its existing ``test_en``) and four in the top's
       register node. The level tops only pass ``scan_en`` on, which the patch shows at all three places. Shift
       opens every gate, and the chains cross the new gated subtrees within one clock, so no lockup latch is added.
       In capture each gate follows its functional enable, which scan flops drive. The registers without reset
       (``data``, ``snap_hold``, the group fields) then capture only when their enable is loaded as 1. No capture
       is simulated.
     - note
     - None needed. The interface note's advice to apply ``rst_n`` after scan testing covers the state they keep.
     - gate-level scan shift on the routed netlists in ``make signoff-2.2``; sign-off ``slack`` in shift and
       capture
   * - P11
     - What the change's proof covers. Five modules were proved against release 2.1 from reset: both register nodes,
       the merge, the BIST engine and the BIST controller, the last two with ``fre_march`` and ``fre_ctrl_check``
       inside; since P6 and P7 were dropped the merge is release 2.1's and four are proved. ``registers: free`` compares the ports only and pairs no register, which P1 needs. ``clock_gates:
       as_enables`` reads each kit gate as an enable and leaves its latch timing to static timing. ``test_en`` is
       held at 0, so scan is outside the claim, and ``control_rule: off`` looks for no glitch on a clock, which
       only kit gates make. Not proved: ``fre_channel``, ``swingle_fre`` and ``fre_tap`` (IDCODE). A copy whose row
       gate lacked ``clear`` was also found not equivalent, in 1 s, while the merge had its gates.
     - note
     - None needed.
     - ``prove-2.2`` and ``prove-2.2-fails``; sign-off ``equiv`` (netlists against the 2.2 RTL); the bench's IDCODE
       check after ``trst_n`` and a Capture-DR in every run
   * - P12
     - What a change of a level top could hide. The proof's harnesses hold ``test_en`` low in both releases, and
       sign-off ``equiv`` compares each netlist with the same patched RTL, so neither sees how the level tops
       connect ``test_en``. Tied low, the gated flops would stop shifting, which the gate-level scan run finds.
       Tied high, the gates would stay open and only the power figure would move, by less than the goal's margin
       for P4 and P5. Wired to ``test_mode``, only capture would differ. Nothing but reading the patch covers the
       last two, and the patch is right.
     - minor
     - Done: ``flow/check_gate_enables.py`` traces every kit gate's test enable of both routed netlists to
       ``scan_en`` through buffers and inverter pairs (the TAP's two data register gates, tied low by design, are
       left out by name), and fails on a top whose counter gate takes a tie cell.
     - ``make GRADE=125 REV=22 check-gate-enables`` and ``check-gate-enables-fails`` in ``make signoff-2.2``
   * - P13
     - Clock targets at the top. The top's margin was thin before the change. Release 2.0's mean stood at 3.441 ns,
       0.06 ns under the 3.5 ns target, because the balance stage only adds delay and the latest subtree sets its
       aim. The plan balances the new gated subtrees "as release 2.0's were" and names no further measure. In an
       earlier iteration of the top's layout the balance stage ended at a top mean of 3.827 ns (3.697 to 4.246 ns,
       latest a scan entry latch and lane 0's input registers). A later one, with the tap lead and the trunk
       changes that ``25ec677`` then committed, ended at 3.199 ns (3.003 to 3.547 ns), with the partitions at 3.09
       to 3.14 ns. These are the stage's own figures, not flat timing's, and the plan still describes neither
       measure.
     - minor
     - Done: the plan's Layout paragraph gives the tap lead and the record the stage's figures; on the final
       top the balance stage ended at a mean of 2.80 ns (2.56 to 3.09 ns).
     - ``make check-clock-tree`` in ``make signoff-2.2``
   * - P14
     - Clock spread and insertion in the partition. The review's timing run read the ``clk`` registers of the
       second partition layout from 1.547 to 1.947 ns (spread 0.400 ns, mean 1.730 ns). The same run read 0.400 ns
       and 1.597 ns on release 2.0's partition, where sign-off's flat check gave 0.374 ns. The new counters'
       subtree now holds the earliest register (``u_full_rows``), and the prefetch buffers still hold the latest.
       The views' slow insertion delay grew from 1.481 ns (2.0) to 1.550 and 1.605 ns in the two layouts, which the
       top's balance has to absorb under the 3.5 ns target.
     - note
     - None needed.
     - ``make check-clock-tree`` (partition spread, group means)
   * - P15
     - Setup floor of the partition (0.2 ns). The merge's data paths, not the gates' enables, set it. The review's
       timing run read 0.459 ns on the first partition layout (into ``group_end_q``, one ``a22oi_1`` stage of 1.88
       ns) and 0.128 ns on the second (into the prefetch buffers' ``value_q[17]``, one ``a22oi_1`` driving 0.18 pF
       for 1.81 ns). On release 2.0's partition the same run read 0.573 ns, and the merge's buffers kept 0.68 ns.
       No 2.2 partition layout has yet shown the floor. The top's floor is untimed, and release 2.1's top kept
       0.318 ns.
     - serious
     - Done for the final partition: without P6 and P7 and with the load margin it keeps +0.883 ns at sign-off
       (the earlier layouts' figures are in runs/release-2.2.rst, Layout runs).
     - sign-off goal ``setup_slack_ns`` (at least 0.2) on both levels in ``make signoff-2.2``
   * - P16
     - The floor on paths between the levels. Sign-off's goal judges each level's own analysis, the top's with the
       partition's views, while flat timing, the plan's check of the paths into a partition, passes any setup of 0
       or more. On release 2.0's top the views and flat timing differed by 0.003 ns at slow setup, so a crossing
       path could meet the goal and still sit under 0.2 ns flat.
     - minor
     - Done: for release 2.2 flat timing's check holds every run to 0.2 ns of setup (``--setup-floor``).
     - ``make flat-timing`` in ``make signoff-2.2``
   * - P17
     - The top's thin hold (+0.016 ns, shift, fast, in release 2.1). It came from the balance stage delaying early
       sinks after hold repair, which brought the worst hold down from +0.057 ns, and no repair follows that stage.
       In the later iteration of the 2.2 top the stage began with its earliest sink at 1.648 ns and needs of up to
       1.454 ns, larger moves than in release 2.0. Both ends of 2.1's second-thinnest path (``snap_hold`` to
       ``snap_copy``, timed as one clock in shift) are now behind new gates, one on each clock.
     - minor
     - Read on the final top: hold +0.082 ns at the fast corner at sign-off, wider than release 2.1's +0.016
       ns; no repair follows the balance stage, and its setup cost is taken by a repair margin of 0.4 ns
       (runs/release-2.2.rst, Later layout runs).
     - sign-off ``slack`` (hold in every mode at the fast corner); ``make flat-timing``
   * - P18
     - The workload measured as release 2.1's was. Each level runs the same stimulus at 8.000 ns as in 2.1, the
       partition for 28,472 ns and the top for 37,174 ns (4,646 ``clk`` cycles, 418 words, seed 101). The 2.2
       checks run only in runs with ring commands, and ``workload`` has none. The partition's bench is the frozen
       top and bench without release 1.1's stream-ready patches (the grade's design files list ``rtl/`` and
       ``tb/``), not "release 1.1's" as the plan says, the same as for 2.0 and 2.1. Channel 0, the lightest (86 of
       418 rectangles), is counted four times in both releases. The top's last 8.7 us or so (23%) read STATUS and
       IDCODE with the datapath idle, also in both. No saving comes from the method. A heavier channel or a
       workload-only window would read higher in both releases alike. The 2.2 top's design file still lists release
       2.1's tb build folder as an include folder, from which nothing is included.
     - minor
     - Done: the plan now calls the partition's bench the frozen bench and top, and the top's design file
       includes release 2.2's bench folder.
     - sign-off ``power`` on both levels; ``make GRADE=125 REV=22 power-breakdown``
   * - P19
     - The power figures. The first partition layout read 14.85 mW (goal 16.3 mW), under the plan's estimate of
       15.3 mW. BIST fell by 1.78 mW, the register node by 0.98, the merge by 0.35 and the clock distribution by
       0.30, and 582 flops moved from free clocks to gates, the sum of the seven groups. Other units moved by up to
       0.10 mW with the new placement. The top's 2.2 power was not yet measured (its development power run wrote no
       figures). With the plan's 6.2 mW for the top the block would take about 65.6 mW (goal 72.2 mW).
     - note
     - Final partition: 15.42 mW, without P6 and P7; the block is given by the top's sign-off run with its
       four partitions (the README's release 2.2 figures).
     - sign-off goals ``power_mw`` on both levels; ``power-breakdown``
   * - P20
     - Static IR drop at the new current map. Release 2.1 read 0.024% in the partition and 0.367% at the top
       (limits 0.6 and 1.0%), and the partition's power falls by 18%. On the first partition layout the flow's own
       estimate rose at its worst point from 1.31 to 1.74 mV (0.11 to 0.15%), a placement effect far under the
       limit. The figure is static at the workload. A BIST start opens the BIST gates of all four channels at once,
       and no dynamic drop is checked, as before.
     - note
     - None needed.
     - sign-off ``ir`` on both levels
   * - P21
     - Documents for release 2.2. The interface note's IDCODE table ends at release 2.1 and lacks 0x3F4E1001. Its
       STATUS bit 2 still reads "release 2.1 only", and its reset texts speak of release 2.1. The integration notes
       give release 2.1's insertion delay, power and IDCODE. The run record that the plan and the Makefile cite for
       release 2.1's rebuilt power (runs/release-2.2.rst) is not in the repository at ``a4af426``.
     - minor
     - Done: the interface note carries release 2.2's IDCODE and the flag for releases 2.1 and 2.2, the
       integration notes a section on release 2.2, and runs/release-2.2.rst is committed.
     - reading the notes; the README's release 2.2 section
   * - P22
     - Found after the review, by the top's gate-level runs (sign-off ``gatesim``, three random starts): the 2.2
       bench's counter checks read channels 2 and 3 with counters that no reset had cleared (LANE_STALLS 51,613
       with no stall at the ports, DROPPED_WORDS counting up from 10,288). Each counter resets asynchronously, but
       a reset that is already low when the simulation starts gives no falling edge, and the register then takes
       its reset only at a clock edge, which the new gate held off through the reset. The RTL bench had passed by
       its random start alone.
     - serious
     - Done: every new gate whose registers have a reset also opens while that reset is low (``|| !rst_n``, and
       ``!ring_rst_n`` for the snapshot copy), as the free clocks of release 2.1 gave those registers edges in
       reset. The proof from reset still holds for the four modules.
     - sign-off ``gatesim`` on the top (24 runs, three random starts each); ``prove-2.2``

Releases 1.2 and 2.3 review
---------------------------

The first form of the change (``0480307``: the answer register alone, and CTRL's ``clk`` copy kept through
``rst_n`` with the ring reset's synchronizer no longer cleared by it) was reviewed against the interface note, the
RTL of both patches on the patched copies of releases 1.1 and 2.2, and the two bench runs. The review ran the
bench's runs at RTL, a unit bench of the BIST handshake with ``rst_n`` placed 0 to 40 ``clk`` cycles after
``start_ack`` rose at ``tck`` periods from 66.666 to 133 ns with 1 ns of jitter, a four-state power-up of the
partition's copy in another simulator, and runs of its own that write CTRL while ``rst_n`` is low. It did not run
synthesis, equivalence, timing, layout, sign-off or gate-level simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix or answer
     - Covered by
   * - R1
     - After ``rst_n`` the controller answered any request still up with a new aborted answer, loaded into the
       answer register while the tck side could still be copying the answer made before. Safe only while two
       ``tck`` periods stay under the 134 ns reset plus four ``clk`` cycles: the unit bench lost answers from a
       ``tck`` of 86 ns (``clk`` 8.000 ns) and 90 ns (8.695 ns), with a reload as close as 0.04 ns to the copy.
     - weakness
     - Done: ``answer_pending`` marks an answer made whose request is still up, and after ``rst_n`` such a request
       is answered again with the same answer, never a new one. The flag and the start synchronizer are not reset
       by ``rst_n``, so a request that ends in the reset clears the flag.
     - ``bist_answer_reset`` (either answer, exactly)
   * - R2
     - CTRL written while ``rst_n`` is low reached ``clk`` only with the transfer after the release, 7 (8.695 ns)
       or 8 (8.000 ns) ready cycles late: with CTRL written to 1 the first rows were lost, which release 2.2 did
       not do, and with CTRL written to 0 they were kept, the fault mended once more.
     - fault
     - Done: the copy follows CTRL through a synchronizer of its own from the assertion of ``rst_n`` until the
       first transfer after the release is taken. The ring reset's synchronizer is cleared by ``rst_n`` again.
     - ``capture_reset`` (CTRL written to 0 and to 1 while ``rst_n`` is low)
   * - R3
     - An answer made before the tck side had sampled ``start_ack`` was replaced after ``rst_n`` by the aborted one,
       against the note's "delivered as made".
     - weakness
     - Done by R1's fix: the answer made is offered again.
     - ``bist_answer_reset``
   * - R4
     - ``bist_answer_reset`` checked done, refused and the fail bit only, with no macro fault, so it could not tell
       the run's own answer from an aborted or an empty one; a mend that only forced done to 1 passed it.
     - weakness
     - Done: three macros hold a stuck bit, and a bench patch lets the BIST wait take either the aborted answer
       with every field zero or the run's own result exactly; the forced-done mend then fails.
     - ``bist_answer_reset``; ``make reset-runs-before``
   * - R5
     - The runs leave out ``tck`` periods other than 66.666 ns, a refused answer met by ``rst_n``, a restart right
       after such an answer, and CTRL written near ``rst_n``. ``reset-runs-before`` ran the runs alone, where the
       releases play them after another run, so the turn came a cycle later at 8.000 ns, and the window's far
       side held fewer spare cycles than its comment said.
     - weakness
     - CTRL written while ``rst_n`` is low is now run; the window is 10,280 to 10,349. The other cases stay open
       (the README, Releases 1.2 and 2.3).
     - none for the open cases
   * - R6
     - ``capture_en`` and the ring reset's synchronizer start unknown until ``ring_rst_n`` is applied with ``clk``
       running, or a CTRL take; with ``rst_n`` alone at power-up the copy reads X.
     - weakness
     - The copy now follows CTRL during ``rst_n``, which ``ring_rst_n`` sets, so it is known whenever the ring is;
       the interface note's reset lengths assume clocks running. No four-state power-up run is in the flow's
       simulations, which are two-state; the routed netlists' four-state reset check applies every reset.
     - ``make gate-routed`` (four-state reset)
   * - R7
     - Scan: the answer gate's test enable is ``scan_en``; the answer flops and the copy are on scan chains.
     - note
     - None needed.
     - ``make check-gate-enables`` (2.3)
   * - R8
     - No change at the ports beyond the two mends: the same ``start_ack`` edge, copy time and 144 bits for plain,
       refused and aborted runs, old against new; the ready release count unchanged.
     - note
     - None needed.
     - the bench of each release
   * - R9
     - Payloads that another domain takes while ``rst_n`` can change them: the answer (R1, R3) and CTRL's copy
       (R2); the snapshots and ``ctrl_payload`` are safe.
     - note
     - As R1 and R2.
     - as above
