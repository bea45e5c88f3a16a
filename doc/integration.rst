Swingle-FRE integration notes
=============================

Swingle-FRE is delivered as one hard block, ``swingle_fre``, that holds its four channel partitions
(``fre_channel``, instances ``u_channel0`` to ``u_channel3``, west to east) and the top region with the two queue
banks at the east end. The chip places it as a strip between the compare block (north) and the fail-memory
controller (south). This note gives what the chip team needs to place, power, clock, time and test the block, and
lists what the block's own runs did not check.

The figures are those of release 1.1, commit ``19c33bf``, and of its ``make signoff`` run on a clean clone
(run record Release sign-off, run 3), called the 1.1 release run below. Release 1.1 is release 1.0 with one
functional ECO on the routed top, which lands ``m_axis_tready`` on a register (plan, Release 1.1 ECO). The ECO
keeps the top's outline, pins and supply straps and every cell of release 1.0, and it leaves the partitions as
they are. The top's figures are those of the ECO'd top, whose record run (run record Release 1.1 ECO) the 1.1
release run repeats. The partition's figures are still those of release 1.0, commit ``c736246``, and of its
``make signoff`` run (run record Release sign-off, run 2), called the release run of 1.0. That run rebuilt the
layout first signed off on commit ``7319821`` (run record Third whole sign-off), with the same routed DEFs,
netlists and views, so the note calls it the release layout of 1.0. The 1.1 layout is its partition with the
ECO'd top. One result of an extra check on the top was made on the GDS of the earlier layout of ``0698fbb`` and
was not repeated. It is marked where it appears (What integration must still do). The runs are described at the
end (Sources of the figures). Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

After ``make signoff``, ``make handoff`` collects for each level the GDS, the abstract view, Liberty and SPEF for
each corner, the netlist, the constraints of every mode, the scan chain order and the reports of the whole
sign-off runs, among them each rail's node voltages and grid-segment currents from the IR run.

Outline
-------

.. list-table:: Outline, routed DEFs of the 1.1 layout
   :header-rows: 1

   * - Level
     - Die (um)
     - Origin in the top (um)
   * - ``swingle_fre``
     - 7,086.24 x 913.5
     - 0, 0
   * - ``fre_channel``
     - 1,459.2 x 769.86
     - ``u_channel0`` to ``u_channel3`` at x = 4.8, 1,503.84, 3,002.88 and 4,501.92, y = 114.66, all R0

The derivation of both outlines is in the plan (Floorplan, under Sizing). The two 512x64 banks sit at x = 6,149.22
in the top region, ``u_bank0`` at y = 696.78 (R0) and ``u_bank1`` at y = 118.44 (MX). The floorplan asks for
x = 6,148.8. Macro placement shifted both banks 0.42 um east, as it does to align a macro's pins with the
routing tracks.

The block's abstract view obstructs every metal layer from Metal1 to TopMetal2 over the whole outline, so the
chip routes nothing across it. Its pins lie on the die edge only.

Pins
----

Every signal pin is 0.28 x 1.2 um, on Metal4 on the north and south edges and on Metal3 on the west edge. The
east edge has no pins. Positions are pin centres along the edge, in um from the block's origin, as placed by the
floorplan step and found unchanged at all 442 signal pins in the routed DEF of the release layout of 1.0. The
ECO's frozen check in the 1.1 release run found the ports, the pins, their order and the outline of the ECO'd top
unchanged against that DEF.

.. list-table:: Top-level pins, routed DEF of the 1.1 layout
   :header-rows: 1

   * - Port group
     - Edge
     - Layer
     - Position (um)
   * - ``fail0_*`` (data, ready, row, row_start, valid in that order)
     - north
     - Metal4
     - x = 626.40 to 734.88
   * - ``fail1_*``
     - north
     - Metal4
     - x = 2,125.44 to 2,233.92
   * - ``fail2_*``
     - north
     - Metal4
     - x = 3,624.48 to 3,732.96
   * - ``fail3_*``
     - north
     - Metal4
     - x = 5,123.52 to 5,232.00
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - west
     - Metal3
     - y = 8.40, 10.92, 13.86, 16.38, 19.32
   * - ``ring_clk``, ``ring_rst_n``
     - west
     - Metal3
     - y = 22.26, 24.78
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - west
     - Metal3
     - y = 27.72, then 30.66 to 49.98
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - west
     - Metal3
     - y = 52.50, then 55.44 to 74.76
   * - ``scan_en``, ``scan_in[11:0]``
     - west
     - Metal3
     - y = 77.70, then 80.64 to 110.88
   * - ``rst_n``, ``clk``
     - south
     - Metal4
     - x = 3,533.28, 3,542.88
   * - ``scan_out[11:0]``
     - south
     - Metal4
     - x = 6,012.00 to 6,259.68
   * - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata[63:0]``
     - south
     - Metal4
     - x = 6,384.00, 6,394.56, then 6,405.12 to 7,070.88

Buses run in bit order from bit 0 at the lower coordinate. Each ``fail<n>_*`` group lies straight above the same
pins of partition n. The west pins sit within the south channel's height, because ``u_channel0`` fills the west
edge above it.

Inside the block the partitions take ``fail_*`` on their north edge (Metal4, x = 621.60 to 730.08 in the
partition) and every other port on the south edge (Metal4), with ``clk`` at its middle (x = 729.60), the ring
input, resets, scan inputs and test controls west of it and the BIST, ``rect_*``, scan outputs and ring output
east of it.

Layers and blockages
--------------------

.. list-table:: Layer use, 1.1 layout (signal wire length from the top's report in the 1.1 release run and from
   the partition's report in the release run of 1.0)
   :header-rows: 1

   * - Layer
     - Top-level signals
     - Partition signals
     - Supply
   * - Metal1
     - none
     - none
     - followpins at both levels
   * - Metal2 to Metal4
     - 212,077 / 701,989 / 229,616 um
     - 264,777 / 428,417 / 284,546 um
     - SRAM supply pins on Metal4
   * - Metal5
     - 657,533 um
     - 296,241 um
     - straps over the SRAMs at both levels, core straps in the partition
   * - TopMetal1
     - 29,906 um
     - none
     - straps 4 um wide at a 60 um pitch at both levels, which are the partition's supply pins
   * - TopMetal2
     - none
     - none (not drawn in the partition)
     - the top's straps, which are the block's supply pins

The partition is limited to Metal5 for signals and TopMetal1 for its supply, and the top to TopMetal1 for signals
and TopMetal2 for its supply. No layer is left free over the block.

The blockages inside the block concern its own placement only:

- Hard halos of 20 um around the two banks and around the three SRAMs of each partition.
- Soft placement blockages over the four 40 um channels east of each partition (x = 1,464.0 to 1,503.84,
  2,963.04 to 3,002.88, 4,462.08 to 4,501.92 and 5,961.12 to 6,000.96, y = 114.66 to 884.52).
- A fence (x = 4.8 to 204.8, y = 5.04 to 115.04) that holds the TAP's state and TDO flops at the west end of the
  south channel, beside their pins.

Power
-----

The block has one supply, VDD and VSS at 1.2 V, and the SRAMs' array supply is joined to VDD. Its supply pins are
its TopMetal2 straps, which run east to west over the whole core and form the chip grid over the block:

.. list-table:: TopMetal2 supply pins, routed DEF of the 1.1 layout
   :header-rows: 1

   * - Net
     - Straps
     - Centre lines (y, um)
     - x extent (um)
   * - VDD
     - 11 straps 8 um wide, 80 um pitch
     - 43.56 + 80 k, k = 0 to 10 (43.56 to 843.56)
     - 4.8 to 7,081.44
   * - VDD
     - 1 strap 4 um wide
     - 894.0
     - 4.8 to 6,024.8
   * - VSS
     - 11 straps 8 um wide, 80 um pitch
     - 27.56 + 80 k, k = 0 to 10 (27.56 to 827.56)
     - 4.8 to 7,081.44
   * - VSS
     - 1 strap 4 um wide
     - 902.0
     - 4.8 to 6,024.8

The chip feeds each rail at five points on the strap nearest the middle of the strip. The grid step of the flow
writes them at the middles of five equal parts of the 7,076.64 um core, and the top's sign-off configuration takes
the same points. Sign-off's IR run took ideal supplies at 8 x 8 um squares centred on these points and the power
of the bench's dense workload. The current at each point is the sum of the currents in the grid segments that
leave its square, read from the run's current files by ``make handoff``. They add up to 64.7 mA a rail, which is
the 77.62 mW of the run at 1.2 V.

.. list-table:: Feed points and current at the dense workload (top's IR run in the 1.1 release run)
   :header-rows: 1

   * - Point
     - x (um)
     - VDD current (mA), y = 443.56
     - VSS current (mA), y = 427.56
   * - 1
     - 712.464
     - 14.36
     - 14.61
   * - 2
     - 2,127.792
     - 14.84
     - 14.82
   * - 3
     - 3,543.120
     - 13.85
     - 14.09
   * - 4
     - 4,958.448
     - 12.90
     - 12.60
   * - 5
     - 6,373.776
     - 8.73
     - 8.57

.. list-table:: Power and static IR drop at the dense workload (``swingle_fre`` in the 1.1 release run,
   ``fre_channel`` in the release run of 1.0)
   :header-rows: 1

   * - Figure
     - ``swingle_fre``
     - ``fre_channel``
   * - power
     - 77.62 mW, each partition counted with the 17.36 mW of its own run
     - 17.36 mW
   * - worst IR drop, VDD
     - 9.77 mV, 0.814% (limit 1.0%)
     - 0.331 mV, 0.028% (limit 0.6%), fed at its 24 TopMetal1 pins
   * - worst IR drop, VSS
     - 3.31 mV, 0.276%
     - 0.318 mV, 0.027%, fed at its 24 TopMetal1 pins
   * - largest current in one grid segment
     - 7.61 mA (VDD), 8.55 mA (VSS)
     - 0.033 mA (VDD), 0.036 mA (VSS)

The plan states the IR limits at 1.25 times the workload's power. The runs used the workload's power itself, and
no run at 1.25 times it was made.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in func, capture, bist
     - Period in shift
     - Setup uncertainty
     - Driver assumed
   * - ``clk``
     - south, x = 3,542.88
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - 0.261 ns, 1.2 ns in shift
     - ``sg13g2_buf_8``
   * - ``ring_clk``
     - west, y = 22.26
     - 33.333 ns (30 MHz)
     - 40 ns (25 MHz), the same tester clock as ``clk``
     - 1.0 ns, 1.2 ns in shift
     - ``sg13g2_buf_8``
   * - ``tck``
     - west, y = 8.40
     - 66.666 ns (15 MHz)
     - 66.666 ns
     - 2.0 ns
     - ``sg13g2_buf_8``

Hold uncertainty is 0.05 ns on every clock, and the constraints derate cells and wires by 5% early and late.

The insertion delay that chip clock-tree balancing needs is the mean latency from the clock port to the
registers' clock pins. The port budgets below count from the mean over the top's own registers, which the top's
sign-off reports. Flat timing gives the spread over all registers, the partitions' included. Both are the same
in every mode.

.. list-table:: Insertion delay from the clock port in ns (flat timing in the 1.1 release run, ``tck`` from the
   top's report of the same run)
   :header-rows: 1

   * - Clock
     - Corner
     - Top's own mean (budget reference)
     - Mean of all registers
     - Earliest and latest register
     - Spread of the five group means
   * - ``clk``
     - slow
     - 5.010
     - 4.864
     - 4.544, 5.501
     - 0.207
   * - ``clk``
     - typical
     - 3.083
     - 3.013
     - 2.815, 3.344
     - 0.099
   * - ``clk``
     - fast
     - 2.021
     - 2.000
     - 1.869, 2.159
     - 0.033
   * - ``ring_clk``
     - slow
     - 4.769
     - 4.633
     - 4.469, 4.830
     - 0.248
   * - ``ring_clk``
     - typical
     - 3.021
     - 2.943
     - 2.857, 3.047
     - 0.134
   * - ``ring_clk``
     - fast
     - 2.078
     - 2.025
     - 1.949, 2.086
     - 0.106
   * - ``tck``
     - slow, typical, fast
     - 2.873, 1.889, 1.347
     - not reported
     - not reported
     - not reported

The mean of all registers is weighted by count (15,320 on ``clk``, 847 on ``ring_clk``). The budget of 0.3 ns
applies to the spread of the ``clk`` group means only. The SRAM clock pins are taken ahead of the register trees
and are not in these figures. Only the top has ``tck`` registers. Their mean is the top's sign-off figure, and
flat timing does not report ``tck``, so its earliest and latest register are not known.

.. list-table:: Clock relations by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Relation
   * - func
     - 0, 0
     - ``clk``, ``ring_clk`` and ``tck`` are mutually asynchronous. Every crossing is bounded by one ``clk``
       period (8.695 ns) without clock latency and has no hold check.
   * - shift
     - 1, 1
     - ``clk`` and ``ring_clk`` come from one tester clock at 25 MHz and are timed as one clock, with their edges
       together at the two ports. Hold across them keeps 0.25 ns of margin at the top and 0.4 ns in the
       partitions for the skew between the two trees, so any skew between the two ports takes from that margin.
       ``tck`` stays asynchronous, bounded by 40 ns.
   * - capture
     - 1, 0
     - Periods and relations as in func. Patterns that launch on one clock and capture on another are not timed.
       The reset synchronizers are bypassed, and the resets must be held static.
   * - bist
     - 0, 0
     - As in func. The March tests run on ``clk`` at 115 MHz. The start and status cross between ``tck`` and
       ``clk`` through four-phase handshakes bounded by one ``clk`` period.

Resets
------

All three resets are active low and asserted asynchronously. Each is released through a two-flop synchronizer in
its own domain, except ``trst_n``, which resets the TAP directly, so TMS must be high while it rises. The chip
must reset the TAP after power-up, with ``trst_n`` or five ``tck`` cycles with TMS high, because test mode may be
on until then. Inside the block one ``clk`` period bounds the spread of each reset from its port to every
register (40 ns in shift), with no hold check.

.. list-table:: Resets (Swingle-FRE interface, Clocks and resets)
   :header-rows: 1

   * - Reset
     - Port
     - Minimum low time, clocks running
     - Alone, it
   * - ``rst_n``
     - south, x = 3,533.28
     - 4 ``ring_clk`` periods (134 ns)
     - Clears the datapath of every channel and the top, the BIST controller and the ``clk`` copies of the
       commands, and of CTRL too before releases 1.2 and 2.3. Closed rectangles not yet sent are lost, and the
       ring registers keep their values.
   * - ``ring_rst_n``
     - west, y = 24.78
     - 4 ``ring_clk`` periods (134 ns)
     - Returns the ring registers and, within four ``clk`` cycles, the control copies in ``clk`` to reset. The
       datapath keeps running, and a packet must start at least three ``ring_clk`` cycles after the release.
   * - ``trst_n``
     - west, y = 10.92
     - 4 ``clk`` periods (35 ns)
     - Puts the TAP in Test-Logic-Reset with IDCODE selected, which ends test mode. A BIST run in progress
       finishes and its result is dropped.

The interface note gives the full behaviour, including the port states during reset and the release count of
``fail<n>_ready`` (four or five ``clk`` edges outside test mode, for a release at least 1 ns clear of a ``clk``
edge at the pin, and channels may differ by one edge).
In test mode ``rst_n`` and ``ring_rst_n`` reach the registers directly, so ``rst_n`` clears the datapath even
with ``clk`` stopped.

Port timing
-----------

A budget is the share of the clock period left outside the block. It counts from the mean clock arrival at the
top's own registers (the budget reference above): an input may arrive that long after the reference edge, and
an output is valid that long before the next one. Every minimum delay is 0 ns, so the chip's paths into and out
of the block must cover its own hold against the reference edge. The figures are those of the top's constraints
and were met by the top's sign-off in every mode and corner (1.1 release run).

.. list-table:: Port budgets of ``swingle_fre``
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - func, capture, bist
     - shift
   * - ``fail<n>_valid``, ``fail<n>_data``, ``fail<n>_row``, ``fail<n>_row_start`` (in), ``fail<n>_ready`` (out)
     - ``clk``
     - 40%
     - 3.478 ns
     - 16.000 ns
   * - ``m_axis_tready`` (in), ``m_axis_tvalid``, ``m_axis_tdata`` (out)
     - ``clk``
     - 50%
     - 4.348 ns
     - 20.000 ns
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - ``ring_clk``
     - 45%
     - 15.000 ns
     - 18.000 ns
   * - ``tms``, ``tdi`` (in), ``tdo`` (out)
     - ``tck``
     - 45%
     - 30.000 ns
     - 30.000 ns
   * - ``scan_in`` (in), ``scan_out`` (out)
     - ``clk``
     - 50%
     - 4.348 ns
     - 20.000 ns
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - none
     - spread bound only
     - 8.695 ns
     - 40 ns
   * - ``scan_en``
     - none
     - not timed by sign-off
     - held at 0
     - held at 1

``tdo`` changes on the falling edge of ``tck`` and is low whenever the TAP is not shifting. It is never
released to high impedance.

Outside shift a scan input is also bounded by two ``clk`` periods to the ``ring_clk`` flops at the start of the
partitions' chains. No sign-off mode times a change of ``scan_en``. The flow timed it as a ``clk`` input with the
whole period from the reference edge, so a change must reach the port at least one ``clk`` period before the
edge that first uses it.

The constraints assume that a ``sg13g2_buf_2`` drives every input that is not a clock, that a ``sg13g2_buf_8``
drives ``clk``, ``ring_clk`` and ``tck``, and that every output drives 20 fF. The partition's own constraints
assume the same at its pins. Pin capacitances are in the block's Liberty views and are not quoted here.

Registered ports
   Every output but the stream's is driven by a register through buffers, inverters and hold cells alone:
   ``fail<n>_ready`` from the partition's input stage, ``ring_out_*`` from the top node, ``tdo`` from its
   falling-edge flop, and ``scan_out`` from the last flop of each chain. ``m_axis_tdata`` comes from a two-input
   mux between the stage's next and shown entries and ``m_axis_tvalid`` from one gate, both selected by
   ``ready_seen | !shown_valid``, which one gate forms from two registers (interface note, Registered ready).
   Every data input is taken into a register at the first edge: the fail inputs into the partition's port
   register (``fail<n>_valid`` with ``fail<n>_ready`` enables its clock gate), ``ring_in_*`` into the first
   node's flit registers, ``tms`` and ``tdi`` into the TAP's state and shift registers through their next-state
   logic, and since release 1.1 ``m_axis_tready`` into ``ready_seen`` and its clone through its input buffer
   alone (``make stream-ready``), so the controller has the whole 50% budget for it.

Test
----

The block has full scan with the kit's scan flops and memory BIST on all 14 SRAMs, both run from the IEEE 1149.1
TAP on the west edge. The TAP and its data registers are not on any chain.

Entering test mode
   The instruction register is 4 bits, shifted in least significant bit first. From Run-Test/Idle, TMS 1, 1, 0, 0
   reaches Shift-IR. TDI 0, 1, 0, 0 with TMS 0, 0, 0, 1 loads SCAN_MODE (0010), and TMS 1, 0 passes Update-IR back
   to Run-Test/Idle. ``test_mode`` rises on the falling ``tck`` edge inside Update-IR and stays high while the
   instruction is held, with ``tck`` running or stopped. Any other instruction or a TAP reset ends it.

.. list-table:: Instructions (Swingle-FRE interface, TAP)
   :header-rows: 1

   * - Code
     - Name
     - Use
   * - 0001
     - IDCODE
     - 32 bits, by release (IDCODE under 125 MHz grade)
   * - 0010
     - SCAN_MODE
     - holds ``test_mode`` for shift and capture
   * - 0011
     - BIST_CTRL
     - Update-DR with 1 starts BIST, and Capture-DR reads 1 while a request is outstanding
   * - 0100
     - BIST_STATUS
     - 144 bits, bit 0 first
   * - 1111, others
     - BYPASS
     - bypass bit

Scan
   With SCAN_MODE held, ``scan_en`` high shifts every chain by one flop per edge of ``clk`` and ``ring_clk``,
   which the tester drives together at 25 MHz. Chain 3n + k enters partition n at its ``scan_in[k]``, leaves it
   through a lockup latch into a share of the top's flops and ends at ``scan_out[3n + k]``. Capture runs with
   ``scan_en`` low at the func periods, with the resets held static.

.. list-table:: Scan chains, 1.1 layout (chain lists of both levels)
   :header-rows: 1

   * - Chain
     - Partition, chain
     - Flops in the partition
     - Flops at the top
     - Shift cycles
     - Lockup latches
   * - 0, 1, 2
     - ``u_channel0``, 0 to 2
     - 1,055, 1,067, 1,061
     - 278, 279, 278
     - 1,333, 1,346, 1,339
     - 2, 3, 3
   * - 3, 4, 5
     - ``u_channel1``, 0 to 2
     - 1,055, 1,067, 1,061
     - 279, 278, 279
     - 1,334, 1,345, 1,340
     - 2, 3, 2
   * - 6, 7, 8
     - ``u_channel2``, 0 to 2
     - 1,055, 1,067, 1,061
     - 278, 279, 278
     - 1,333, 1,346, 1,339
     - 1, 2, 2
   * - 9, 10, 11
     - ``u_channel3``, 0 to 2
     - 1,055, 1,067, 1,061
     - 279, 312, 313
     - 1,334, 1,379, 1,374
     - 1, 2, 2

A full load takes 1,379 shift cycles (limit 1,400). The ECO's 68 flops sit on chains 10 and 11, 34 on each. The
25 ``sg13g2_dllrq_1`` lockup latches sit at every chain's entry into the top and at every step between ``clk``
and ``ring_clk`` flops. They add no shift cycle. The flop order of every chain is in the hand-off. The
gate-level simulation of the routed netlists of the 1.1 layout (``make gate-routed``) shifted the partition's 3
chains and all 12 chains of the block at 25 MHz and found every flop in its listed place.

Memory BIST
   BIST runs outside test mode. Load BIST_CTRL, then shift a 1 through Shift-DR. The start acts at the rising
   ``tck`` edge that leaves Update-DR, unless a request is already outstanding. Poll with Capture-DR of
   BIST_CTRL until it reads 0, then load BIST_STATUS and shift its 144 bits out. Each channel first drains its
   datapath, so the stream must keep accepting words while BIST starts. The run and its refusal are described in
   the interface note (Memory BIST).

.. list-table:: BIST run time in ``clk`` cycles
   :header-rows: 1

   * - Case
     - Cycles
     - From
   * - start from an idle design until BIST_CTRL reads 0
     - 10,357
     - bench in the 1.1 release run
   * - the same on the routed netlists, polled
     - 10,374
     - gate-level run of the routed netlists of the 1.1 layout
   * - refusal when the datapath does not drain
     - 65,536 by design, 65,700 from the start to the polled answer
     - interface note, bench in the 1.1 release run

BIST_STATUS holds bit 0 done, bit 1 refused, bit 2 aborted and bit 3 fail, then for each macro m a fail bit at
4 + 10m and its first failing address at 5 + 10m to 13 + 10m. Macro m = 3n + k is channel n's list A (k = 0),
list B (k = 1) and interval queue (k = 2), and macros 12 and 13 are the top's even and odd banks. The field
definitions are in the interface note (TAP).

125 MHz grade
-------------

The grade (the plan, 125 MHz grade) drops into the same gap as release 1.1: ports, pin shapes, pin order, pin layers
and outline are release 1.1's, which sign-off's frozen check holds at both levels. What differs for integration is
below. The figures come from the grade's release run of ``e9cd35e`` (``make signoff-grade`` on a clean clone,
runs/grade-125.rst, Release runs, run 2) and from its hand-off (``make handoff-grade``).

Clocks and insertion delay
   ``clk`` is 8.000 ns (125 MHz) in func, capture and bist, with 0.240 ns of setup uncertainty; shift, ``ring_clk``
   and ``tck`` are as in release 1.1. The clocks run on trunks along the south channel, balanced on the routed
   top (the plan, Clock structure), so the insertion delay is about 1.5 ns shorter than release 1.1's at the slow
   corner. Register latencies from the clock port in ns, flat timing, func (the other modes give the same):

   =============== ========== ======== ========== ============= ===============
   corner          group      clk mean clk spread ring_clk mean ring_clk spread
   =============== ========== ======== ========== ============= ===============
   slow            u_channel0 3.431    0.374      3.355         0.031
   slow            u_channel1 3.383    0.374      3.366         0.031
   slow            u_channel2 3.390    0.374      3.399         0.031
   slow            u_channel3 3.417    0.374      3.399         0.031
   slow            top        3.441    0.517      3.515         0.033
   fast            u_channel0 1.467    0.112      1.427         0.016
   fast            u_channel1 1.422    0.112      1.452         0.016
   fast            u_channel2 1.409    0.112      1.478         0.016
   fast            u_channel3 1.440    0.112      1.508         0.016
   fast            top        1.465    0.210      1.575         0.085
   typical         u_channel0 2.164    0.210      2.106         0.020
   typical         u_channel1 2.115    0.210      2.129         0.020
   typical         u_channel2 2.107    0.210      2.161         0.020
   typical         u_channel3 2.140    0.210      2.187         0.020
   typical         top        2.172    0.322      2.268         0.068
   =============== ========== ======== ========== ============= ===============

   The port budgets count from the top's own mean, as in release 1.1. Every clock target of the plan holds at every
   corner (``make check-clock-tree``, 60 of 60).

Port timing at 8.000 ns
   The budgets are release 1.1's shares of the period: fail inputs and ``fail<n>_ready`` 40% (3.200 ns), the stream
   50% (4.000 ns; an output keeps 3.76 ns from the reference clock after the setup uncertainty), scan ports 50% in
   shift. ``m_axis_tready`` still lands on ``ready_seen`` through one input cell alone, now the delay cell
   ``sg13g2_dlygate4sd3_1``, and ``ready_seen`` is clocked with the other registers: the path keeps 2.25 ns of
   setup at the slow corner and 0.23 ns of hold at the fast one. Outside shift the grade's
   constraints take the scan inputs' paths to ``clk`` as false, since ``scan_en`` is low there and the scan inputs
   reach only SCD pins (``make check-scan-inputs`` proves it on both netlists).

Power
   At the dense workload at 125 MHz the partition takes 18.14 mW (17.36 mW at 115 MHz) with a static IR drop of
   0.024% fed at its TopMetal1 pins. The top takes 80.70 mW (77.62 mW at 115 MHz), each partition counted with
   its own run, with a static IR drop of 0.375% (VDD) and 0.241% (VSS) at the same five feed points per rail as
   release 1.1. Current through each feed point (TopMetal2, 8 x 8 um boxes centred at the x below, y 443.56 um
   for VDD and 427.56 um for VSS), from the hand-off's ``reports/ir/summary.txt`` of the release run:

   ========== ======== ========
   x (um)     VDD mA   VSS mA
   ========== ======== ========
   712.464    14.780   14.887
   2,127.792  15.214   14.984
   3,543.120  14.224   14.318
   4,958.448  13.327   13.118
   6,373.776  9.707    9.946
   total      67.25    67.25
   ========== ======== ========

Spare cells
   Both levels hold spare cells for metal-only changes: clusters of twelve cells (two ``sg13g2_nand2_2``, two
   ``sg13g2_nor2_2``, one each of ``sg13g2_inv_4``, ``sg13g2_buf_4``, ``sg13g2_mux2_2``, ``sg13g2_a21oi_2`` and the scan
   flop ``sg13g2_sdfrbpq_1``, and their tie cells), at a regular pitch over the rows. Every instance is named
   ``spare_c<column>_<row>_<kind><n>``, so a query for ``spare_*`` finds them; the gates' and flop's inputs are on
   the cluster's own ``sg13g2_tielo`` and ``sg13g2_tiehi`` cells and their outputs are open; the flop's clock is tied
   low, so it is on no tree and on no scan chain, and one taken into use is off every chain unless the change
   stitches it. They count apart from the design's cells in the project's figures; sign-off's cell and area
   figures include them. ``make check-spares`` checks them and writes the full list (name, master, place) beside
   each level's layout. The tables are written by ``flow/list_spares.py`` from the layouts of the runs above.

   Partition (216 cells in 18 clusters, 1.12% of 19,300 other cells), lower-left corner of each cluster in um:

   ========  ==========  =========  =====
   cluster   x           y          cells
   ========  ==========  =========  =====
   c0_0           27.84      22.68     12
   c1_0          289.92      18.90     12
   c2_0          549.12      26.46     12
   c3_0          817.92      22.68     12
   c4_0         1070.40      22.68     12
   c5_0         1328.64      26.46     12
   c0_1           33.60     241.92     12
   c1_1          283.20     238.14     12
   c2_1          546.72     245.70     12
   c3_1          804.96     241.92     12
   c4_1         1070.40     241.92     12
   c5_1         1331.52     245.70     12
   c0_2           30.24     464.94     12
   c1_2          279.36     464.94     12
   c2_2          548.16     464.94     12
   c3_2          813.12     461.16     12
   c4_2         1068.48     461.16     12
   c5_2         1336.32     461.16     12
   ========  ==========  =========  =====
   

   Top (216 cells in 18 clusters, 1.13% of 19,122 other cells), lower-left corner of each cluster in um:

   ========  ==========  =========  =====
   cluster   x           y          cells
   ========  ==========  =========  =====
   c1_0          455.04      22.68     12
   c2_0          869.28      22.68     12
   c3_0         1282.56      26.46     12
   c4_0         1707.84      26.46     12
   c5_0         2132.64      22.68     12
   c6_0         2549.28      22.68     12
   c7_0         2972.64      22.68     12
   c8_0         3389.76      26.46     12
   c9_0         3809.76      26.46     12
   c10_0        4229.76      26.46     12
   c11_0        4644.48      22.68     12
   c12_0        5067.36      22.68     12
   c13_0        5489.76      26.46     12
   c14_0        5906.40      26.46     12
   c15_0        6329.76      22.68     12
   c16_0        6743.52      26.46     12
   c15_2        6332.64     623.70     12
   c16_2        6751.68     623.70     12
   ========  ==========  =========  =====
   

Spare cells used by release 2.1
   Release 2.1 took 14 of the top's spares into use, in clusters ``c5_0`` (four inverters of the ID register),
   ``c15_2``, ``c16_2`` and ``c15_0`` (three flops and seven gates of STATUS bit 2), listed by name with what each
   became in the hand-off (``metal_change/spares.rst``, written by ``make GRADE=125 REV=21 check-spares``). The
   three used flops are stitched into chains 5, 7 and 10, which grow to 285 flops, and the hand-off's chain list
   gives their places. The other 202 spares stay on their ties, on the same grid (1.06% of the top's other cells),
   for a later metal revision; three of the used clusters' tie cells now drive nothing.

IDCODE
   Release 2.0 keeps the IDCODE of release 1.1. Release 2.1, a metal-only change of the grade's routed top, is the
   first to carry the grade's part number (0xF4E0 is the 115 MHz part, 0xF4E1 the 125 MHz grade), and release
   2.2, the grade die's second base-layer revision, carries version 3. The fields are
   those of the interface note (TAP):

   ======= ========== ======= =========== ============ =====
   release IDCODE     version part number manufacturer bit 0
   ======= ========== ======= =========== ============ =====
   1.0     0x1F4E0001 1       0xF4E0      0x000        1
   1.1     0x1F4E0001 1       0xF4E0      0x000        1
   2.0     0x1F4E0001 1       0xF4E0      0x000        1
   2.1     0x2F4E1001 2       0xF4E1      0x000        1
   2.2     0x3F4E1001 3       0xF4E1      0x000        1
   ======= ========== ======= =========== ============ =====

   The manufacturer field stays 0x000 until a JEDEC manufacturer code is assigned.

Release 2.2
-----------

Release 2.2 (the plan, Release 2.2: power recovery) is release 2.1's function laid out anew at both levels with
clock gates added, in release 2.0's outline, ports, pin shapes, pin order and pin layers, which sign-off's frozen
check holds at both levels against release 2.0's routed levels: it drops into the same slot. Port timing budgets,
scan, BIST, the register map and the interface are release 2.1's; what differs for integration is below. The
figures come from the release run of ``c743027`` (``make signoff-2.2`` on a clean clone, runs/release-2.2.rst,
Release run), whose layout files are byte for byte those of the working build's sign-off runs, and from its
hand-off.

Clocks and insertion delay
   Register latencies from the clock port in ns, flat timing, func:

   =============== ========== ======== ========== ============= ===============
   corner          group      clk mean clk spread ring_clk mean ring_clk spread
   =============== ========== ======== ========== ============= ===============
   slow            u_channel0 2.671    0.293      2.719         0.049
   slow            u_channel1 2.761    0.293      2.685         0.049
   slow            u_channel2 2.669    0.293      2.664         0.049
   slow            u_channel3 2.673    0.293      2.812         0.049
   slow            top        2.768    0.527      2.798         0.181
   fast            u_channel0 1.148    0.087      1.140         0.041
   fast            u_channel1 1.154    0.087      1.143         0.041
   fast            u_channel2 1.102    0.088      1.150         0.041
   fast            u_channel3 1.128    0.087      1.235         0.041
   fast            top        1.195    0.254      1.264         0.029
   typical         u_channel0 1.690    0.158      1.698         0.041
   typical         u_channel1 1.729    0.158      1.691         0.041
   typical         u_channel2 1.658    0.158      1.690         0.041
   typical         u_channel3 1.681    0.158      1.800         0.041
   typical         top        1.763    0.364      1.815         0.069
   =============== ========== ======== ========== ============= ===============

   The insertion delay is about 0.7 ns shorter than release 2.0's at the slow corner (top mean 2.77 ns against
   3.44 ns), since the top's taps stand ahead of the partitions; every clock target of the plan holds at every
   corner (``make GRADE=125 REV=22 check-clock-tree``, 60 of 60).

Power by unit
   At the dense workload at 125 MHz (the bench's ``workload`` run, typical corner, ``func``), from
   ``flow/power_breakdown.py`` on each level's sign-off power run; the hand-off carries both tables
   (``power/breakdown.rst`` of each level):

   ================================== ======= ======= =====================================================
   unit                               2.1 mW  2.2 mW  note
   ================================== ======= ======= =====================================================
   partition, each                    18.136  15.423  of which BIST 0.23 (1.96), registers and ring node
                                                      0.42 (1.39), clock distribution 1.00 (1.25)
   top: BIST controller and registers  1.294   0.195
   top: registers and ring node        0.608   0.279
   top: clock distribution             2.891   2.152  trunk, taps, balance stage, tree
   top: arbiter, lane FIFOs, queue,    2.949   2.821  spares and ties 0.012 (2.1) and 0.000 (2.2) apart
   stream output, TAP, glue
   block with its four partitions     80.297  67.140
   ================================== ======= ======= =====================================================

Feed points and IR drop
   The top's static IR drop at the workload is 0.332% of the supply (3.98 mV) and the partition's 0.026%, at the
   same five feed points per rail as release 1.1. Current through each feed point (TopMetal2, centred at the x
   below, y 443.56 um for VDD and 427.56 um for VSS), summed from the top's sign-off ``ir`` folder as the hand-off's
   ``reports/ir/summary.txt`` sums it:

   ========== ======== ========
   x (um)     VDD mA   VSS mA
   ========== ======== ========
   712.464    12.550   12.635
   2,127.792  12.894   12.694
   3,543.120  11.985   12.067
   4,958.448  11.054   10.891
   6,373.776  7.467    7.663
   total      55.95    55.95
   ========== ======== ========

Spare cells
   Both levels carry spare clusters as release 2.0's, placed anew with the layout: ``make GRADE=125 REV=22
   check-spares`` lists them with their places beside each level's layout, and the hand-off carries the lists.
   None is used.

Releases 1.2 and 2.3
--------------------

Release 1.2 replaces release 1.1 and release 2.3 replaces release 2.2, in the same outline, ports, pin shapes, pin
order and pin layers (sign-off's frozen checks: release 1.2's partition against release 1.1's, its top against
its own top before the ECO, which keeps release 1.1's strip and pins; both levels of release 2.3 against release
2.0's). They read the IDCODE of the release they replace. Port budgets, scan, BIST and the register map are
unchanged. What changes at the ports is what ``rst_n`` does at two crossings (the interface note, Clocks and
resets): a BIST answer that the reset meets on its way to ``tck`` is delivered as made, and rows after the
release meet CTRL.capture_en as it reads. The reset lengths and ``fail<n>_ready``'s release count are unchanged.
Figures of each layout are in runs/release-1.2-2.3.rst.

What integration must still do
------------------------------

The 1.1 release run passed at both levels. The items below were not checked there or remain open, and the
first three are left to the chip:

- Fill and density. The block's GDS holds no metal or active fill, and the density rules were not run at either
  level. Chip integration fills the die and must check density over the block's area, for which the block gives no
  density figure.

- Antenna. Sign-off's antenna check passed at both levels. A stricter form of the kit's deck, in which a driver
  joined only through a higher metal does not count as a diode, ran once by hand on the top's GDS of the earlier
  layout of 0698fbb and found no marker (run record Whole sign-off of both levels). It was not repeated on
  the layouts of release 1.0 or 1.1 and is not part of ``make signoff``. The chip's wires into the block's pins
  are for the chip's own check, with the gate and diode areas that the abstract view gives for each pin.

- Feed points. The IR figures hold for ideal supplies at the five points a rail given under Power. No run fed
  the block at the ends of the straps, and the chip grid's real connection to the TopMetal2 straps was not
  analysed.

.. The item below states which DRC rule decks the top's sign-off runs. Update it when that setting changes.

- DRC rule decks (as of the 1.1 release run). The top's DRC runs the kit's extra rules as well as its main rule
  decks, as the partition's does, because the top's sign-off configuration now sets ``extra_rules = true``. It
  takes each partition as a black box that passed its own run, so the rules reach the top's own cells and wires,
  and the partition's run covers the inside of each partition's outline. Neither run applies them across the
  partitions' edges. Release 1.0's top ran the main decks only, because two of the six parts of the extra rules
  had not ended on its GDS after 4 h 11 min and again after 3 h 54 min (run records Third closure pass and
  Release sign-off). Their time grew with the square of the substrate-tie polygons along the top's fill rows,
  which ran the whole strip, and the ECO's fill now leaves one empty site every 100 um in each row to cut them
  (plan, Release 1.1 ECO). The record run of the ECO'd top came before that setting and ran the main decks only,
  so the 1.1 release run is the top's first whole sign-off with the extra rules.

- Partition views. The partition's timing views and SPEF are extracted for each corner with that corner's
  capacitance scale and the kit's via resistance, and the top's sign-off timed the partitions through them.
  Their register latencies agree with the partition's sign-off within 0.024 ns (table below). On paths into a
  partition they still differ from flat timing at the slow corner, where their input setup is pessimistic by up
  to 0.141 ns and their input hold optimistic by up to 0.133 ns. At the fast corner, where hold is decided, their
  input hold is 0.026 ns optimistic. Paths out of a partition agree within 0.007 ns (``make boundary-timing`` on
  the ECO'd top). Flat timing reads sign-off's own parasitics of both levels and passed every mode and corner,
  so it is the check of the paths through the partitions' pins.

.. list-table:: Partition register latency in ns: views against the partition's report, both of the release run
   of 1.0
   :header-rows: 1

   * - Clock
     - Corner
     - Views
     - Sign-off
   * - ``clk``
     - slow, typical, fast
     - 2.053, 1.286, 0.867
     - 2.077, 1.299, 0.875
   * - ``ring_clk``
     - slow, typical, fast
     - 2.048, 1.291, 0.878
     - 2.052, 1.292, 0.879

- ``scan_en`` changes are not timed by sign-off (Port timing, above).

- Not reported by the block's runs: pin capacitance and output slew at the ports (the Liberty views carry them,
  and they were not read for this note), IR drop at 1.25 times the workload's power, the earliest and latest
  ``tck`` register (flat timing does not report ``tck``), and ``tck`` latency over the partitions (they have no
  ``tck``).

Sources of the figures
----------------------

The top's figures were read from the outputs of the ECO'd top's record run (run record Release 1.1 ECO), with flat
timing, the gate-level runs, ``make stream-ready`` and ``make boundary-timing`` run on its layout as
``make signoff`` runs them. The 1.1 release run repeats that run. The record run's layout differs from the 1.1
layout in the fill alone, since the breaks in the fill rows were later changed to leave two sites of fill on each
side. The two routed DEFs hold the same cells apart from fill, the same nets and the same supply shapes. The
partition's figures were read from the outputs of the Third whole sign-off on ``7319821`` and compared with those
of the release run of 1.0: the routed DEFs, netlists, views, chain lists, flat-timing results and the figures of
both sign-off reports are the same, apart from the bench's simulation time.

.. list-table::
   :header-rows: 1

   * - Name used above
     - Run
     - Read from
   * - 1.1 layout
     - the layout steps of ``make signoff`` on ``19c33bf`` (run record Release sign-off, run 3): both
       levels rebuilt as in release 1.0, then the ECO stage on the routed top
     - the top's routed DEF, chain lists of both levels, the grid step's feed points
   * - release layout of 1.0
     - ``make gds views`` within ``make signoff`` on ``c736246`` (run record Release sign-off, run 2)
     - floorplan step output, the partition's routed DEF, partition views and their latencies, the top's routed
       DEF as the frozen check's reference
   * - 1.1 release run
     - ``make signoff`` on ``19c33bf`` on a clean clone: ``signoff run`` on the partition and then on the
       ECO'd top, both ending SIGNOFF PASS with the recorded figures compared, and the project's own steps, then
       ``make handoff`` (run record Release sign-off, run 3)
     - the top's report, timing results, constraints as read, power and IR results with the IR run's current
       files, bench figures
   * - release run of 1.0
     - ``make signoff`` on ``c736246`` on a clean clone, in the same steps on the top of release 1.0 (run record
       Release sign-off, run 2)
     - the partition's report, power and IR results
   * - frozen check
     - sign-off's check of the ECO'd top against the routed top of release 1.0, within the top's sign-off in the
       1.1 release run
     - ports, pins, their order, the outline and the placement of every cell of release 1.0, all unchanged, with
       264 cells added (at most 330) and 391 nets rerouted (at most 450)
   * - flat timing
     - ``make flat-timing`` within the 1.1 release run, on the netlists of the ECO'd top and the partition and on
       their sign-off parasitics
     - per mode and corner: register latency by group (earliest, mean, latest, count), slack and spread
   * - ``make boundary-timing``
     - the ECO'd top timed with the partition's views against flat timing, within the 1.1 release run
     - worst slack through each partition's input and output pins, per mode and corner
   * - ``make stream-ready``
     - the timer's fan-out of ``m_axis_tready`` on the ECO'd top's netlist and parasitics, in every mode and
       corner with that mode's case analysis, within the 1.1 release run
     - the endpoints and cells that the ready reaches (``ready_seen``, its clone and the port's input buffer)
   * - gate-level run
     - ``make gate-routed`` on the routed netlists of the 1.1 layout, within the 1.1 release run
     - scan shift of every chain, BIST duration
   * - layout of 0698fbb
     - the earlier signed-off layout (run record Whole sign-off of both levels)
     - the top's GDS for the strict antenna run

The current per feed point is summed from the current files of the top's IR run by ``make handoff``
(flow/handoff.py), which writes it for each rail into the hand-off's IR summary of each level. It is not a
figure of sign-off's report. The table gives the sums of the 1.1 release run.
