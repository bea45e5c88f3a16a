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
