Swingle-FRE interface
=====================

Swingle-FRE takes one 64-bit fail word per cycle from each of four DUT channels and sends the closed fail
rectangles of all four on one 64-bit AXI4-Stream. This note gives what is seen at the ports and registers of
the top (``swingle_fre``) and of the channel partition (``fre_channel``). The rectangle rule itself is in the
plan (Rectangle rule), and the Python model in ``model/`` is its executable form.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Datapath clock, 115 MHz (8.695 ns).
   * - ``rst_n``
     - in
     - Datapath reset, active low.
   * - ``ring_clk``
     - in
     - Register ring clock, 30 MHz (33.333 ns).
   * - ``ring_rst_n``
     - in
     - Register ring reset, active low.
   * - ``tck``, ``trst_n``
     - in
     - Test clock, 15 MHz (66.666 ns), and its reset, active low.

The three clocks are mutually asynchronous. Each reset is asserted asynchronously in its own domain only. In
every other domain that it reaches, its assertion and release pass through a two-flop synchronizer and clear the
crossing halves and control copies there synchronously. ``trst_n`` resets the TAP controller and instruction
register directly, without a release synchronizer, so TMS must be high while ``trst_n`` rises. In test mode
(instruction SCAN_MODE) the reset synchronizers are bypassed to the reset ports. ``rst_n`` then clears the
datapath and its counters even when ``clk`` is stopped for the whole pulse.

Minimum reset lengths, with ``clk`` and ``ring_clk`` running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 4 ``ring_clk`` periods (134 ns)
     - Its synchronized copy must clear the ring halves of every control and status crossing.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (134 ns)
     - Its own synchronizers, and its synchronized copy in ``clk``, which clears the control copies.
   * - ``trst_n``
     - 4 ``clk`` periods (35 ns)
     - Its synchronized copy in ``clk`` clears the ``clk`` half of the BIST handshake.

No port accepts a transfer while the logic behind it is in reset: ``fail<n>_ready`` and ``m_axis_tvalid`` are
low from the assertion of ``rst_n``. Outside test mode ``fail<n>_ready`` first reads high after the fourth or fifth
rising ``clk`` edge that follows the rise of ``rst_n`` (a release at least 1 ns clear of a ``clk`` edge), and
channels may differ by one edge. Until ``trst_n`` has reset the TAP after power-up, test mode may be on and the
count shorter.
The ring nodes ignore input until they have seen ``ring_in_valid`` low after the release of ``ring_rst_n``.

What each reset does alone:

``rst_n``
  Clears the datapath of every channel and of the top: input FIFOs, queues, rectangle lists, packers, the
  stream output, the BIST controller and engines, and the ``clk`` copies of the commands. In releases 1.2 and
  2.3 the ``clk`` copy of CTRL follows CTRL while ``rst_n`` is low and until the node's first transfer after the
  release, so rows that start after the release meet CTRL as it reads, a write during the reset included;
  earlier releases set it to capture_en 1 until the node has sent CTRL again. Closed rectangles not yet sent
  are lost. The ring registers keep their values. After the release each ring node sends its current control
  values to ``clk`` again, and the status snapshots read as not valid until the first snapshot after the
  release. In releases 2.1 to 2.3 it is also the only reset of the top's STATUS.queue_full_seen. A BIST run in
  progress ends, and the pending request is answered with the aborted status, as is a start that reaches
  ``clk`` within two cycles of the release. In releases 1.2 and 2.3 an answer already made and still on its
  way to ``tck`` is delivered as made; in earlier releases the reset can clear it on the way, and BIST_STATUS
  then reads all zero with BIST_CTRL at 0. The reset drops ``BIST_EN`` and
  ``BIST_MEN`` together, so the datasheet's quiet cycle around a ``BIST_EN`` edge is not kept on this path. The
  macros' contents are lost then anyway.

``ring_rst_n``
  Returns the registers held in the ring domain (SCRATCH, CTRL, CMD, BAD_PACKETS) to their reset values, and
  within four ``clk`` cycles of its assertion the ``clk`` copies of the control registers too. A command not
  yet taken by ``clk`` is dropped, while a flush already taken still finishes. The counters live in ``clk`` and
  keep counting. They read 0 with STATUS.valid 0 until the first snapshot after the release. In releases 2.1 to 2.3 the
  top's STATUS.queue_full_seen behaves the same way: it stays set in ``clk``, reads 0 while STATUS.valid is 0,
  and reads 1 again from the first snapshot after the release. The datapath keeps running. A node is held for
  two ``ring_clk`` edges by its release synchronizer and then waits for ``ring_in_valid`` low, so a packet must
  start at least three ``ring_clk`` cycles after ``ring_rst_n`` rises.

``trst_n``
  Puts the TAP in Test-Logic-Reset with IDCODE selected, which ends test mode. The ``tck`` half of the BIST
  handshake returns to idle and BIST_STATUS reads zero. A BIST run in progress finishes and restores normal
  operation, and its result is dropped.

Counters and STATUS.list_full are cleared by ``rst_n`` and by the clear command, STATUS.flush_done by ``rst_n`` and
by the take of a flush; BIST clears none of them.
The top's WORDS and STALLS, and in releases 2.1 to 2.3 its STATUS.queue_full_seen, are cleared by ``rst_n``
alone.

Fail input
----------

One interface for each channel n = 0 to 3, on the north edge above partition n.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fail<n>_valid``
     - in
     - A word is offered.
   * - ``fail<n>_ready``
     - out
     - The word is taken at a rising ``clk`` edge where valid and ready are both high. Ready is driven by a
       register.
   * - ``fail<n>_data[63:0]``
     - in
     - Bit i is column 64 * w + i, where w counts the words of the row from 0.
   * - ``fail<n>_row[13:0]``
     - in
     - Row index, read only on a row-start word.
   * - ``fail<n>_row_start``
     - in
     - The word is word 0 of a new row.

A row is 16 words. A row-start word begins a new row and ends the one before it, whose missing columns hold no
fails. Words are dropped, and counted in DROPPED_WORDS, in these cases: a seventeenth or later word of a row,
and every word after ``rst_n``, after a BIST run or after an end-of-row flush until the next row-start word. A
row whose row-start word arrives while CTRL.capture_en is 0 is dropped whole, and is not counted.

Row indices are taken in arrival order. A row whose index is not the previous row's plus one (modulo 16,384)
closes every active rectangle first.

Ready may fall in any cycle. A channel sustains one word a cycle as long as each word holds at most ``LANES``
fragments (maximal runs of ones inside the word) and the throughput bound of the plan holds. A word with more
fragments takes one more cycle for each further ``LANES`` fragments, which shows as ready low.

Only words that the channel keeps wait for these further cycles. The word after the one with more fragments
is taken in the next cycle, and the further cycles come after it. In each of them the channel takes a word
that it drops (a seventeenth or later word, a word before a row-start word, a word of a row dropped whole) and
holds back a word that it keeps. The row-start word of a row dropped whole counts as kept when it ends an
unfinished row. Words offered back to back therefore take one cycle each, plus each further cycle in which the
word offered is kept. The input FIFO hides the first few further cycles, and ready shows the rest. With
``LANES`` = 8, rows of 19 words with nine fragments in one word take these cycles a row:

.. list-table::
   :header-rows: 1

   * - Word with nine fragments
     - Cycles a row
   * - 0 to 13
     - 20
   * - 14 or 15
     - 19
   * - 16 to 18 (dropped)
     - 19

Stream output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tvalid``
     - out
     - A closed rectangle is offered. Driven by a two-input mux of registers whose select is registered state.
   * - ``m_axis_tready``
     - in
     - The word is taken at a rising ``clk`` edge where valid and ready are both high. Sampled by one register
       and used nowhere else in the cycle.
   * - ``m_axis_tdata[63:0]``
     - out
     - Closed rectangle, laid out below. Driven by a two-input mux of registers with the select of
       ``m_axis_tvalid``.

Once valid is high, it stays high and the data stay unchanged until the word is taken (AXI4-Stream). The
rectangles of one channel leave in the order in which that channel closed them. Words of different channels
interleave as the round-robin arbiter grants them: each cycle in which the queue can take a word, the grant goes
to the first channel after the last one granted (in the order 0, 1, 2, 3, 0) whose input FIFO holds a word. Four
channels that keep words waiting are therefore served strictly in turn, whatever ``m_axis_tready`` does.

.. list-table:: Stream word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Channel number
   * - 61:48
     - First row
   * - 47:34
     - Last row
   * - 33:24
     - Start column
   * - 23:14
     - End column
   * - 13:0
     - Fail count (ones inside the rectangle, saturating at 16,383)

Bits 61:0 are the partition's ``rect_data``.

Registered ready
~~~~~~~~~~~~~~~~

``m_axis_tready`` lands on a register, ``ready_seen``, at every rising ``clk`` edge and reaches no other logic,
so the controller behind the stream has the whole budget of the port. The output stage therefore learns one cycle
late whether the word it showed was taken, and it keeps two entries:

- the next word (``next_valid``, ``next_data``), loaded from the queue as before;
- the shown word (``shown_valid``, ``shown_data``), a copy of what the port showed in the cycle before.

Inside ``fre_axis_out`` the next entry keeps the register names of release 1.0's output register,
``m_axis_tvalid`` and ``m_axis_tdata``, while its ports are ``out_tvalid``, ``out_tdata`` and ``out_tready``.

In each cycle the stage shows the next word when the shown word was taken at the last edge or there is none,
and shows the shown word again otherwise:

.. code-block:: text

   show_next      = ready_seen | !shown_valid
   m_axis_tvalid  = show_next ? next_valid : 1
   m_axis_tdata   = show_next ? next_data : shown_data
   queue ready    = !next_valid | show_next

At each edge ``shown_valid`` and ``shown_data`` take the port's values and ``ready_seen`` takes
``m_axis_tready``. The next word is loaded whenever the queue ready is high, so it is never overwritten while
it is held for the port. The outcome where ``m_axis_tready`` and a new word meet:

.. list-table::
   :header-rows: 1

   * - At a rising edge
     - Port in the next cycle
   * - valid high, ready high, a next word held or loaded
     - the next word (one word a cycle while ready stays high)
   * - valid high, ready high, no next word
     - valid low
   * - valid high, ready low
     - the same word again, from the shown entry; a word arriving from the queue waits in the next entry
   * - valid low, ready either
     - the word loaded at this edge, if any; ready has no effect

No word is lost, repeated or reordered for any pattern of ``m_axis_tready``, and the stage adds no cycle to the
latency: a word loaded into the next entry is shown in the cycle after, as before. The stream counters count
the taken and stalled cycles from ``ready_seen`` and ``shown_valid``, one cycle later than the port events, with
the same totals.

``rst_n`` clears ``next_valid``, ``shown_valid`` and ``ready_seen``, so ``m_axis_tvalid`` is low from the
assertion of ``rst_n`` and in the first cycle after its release, and no word is taken while the datapath is in
reset. A word held in the stage is lost with the rest of the datapath. ``ring_rst_n`` and ``trst_n`` do not
reach the stage: a word held across either stays on the port until it is taken. The datapath counts as idle
for a BIST start only while ``m_axis_tvalid`` is low.

A rectangle with no contention reaches ``m_axis_tdata`` at most 11 ``clk`` cycles after the merge step that
closed it. In an idle channel the merge step that closes a rectangle because the next row has no run under it
follows the acceptance of that row's last word by at most 12 cycles, so a bench sees the closed rectangle at
most 23 cycles after it offered that word.

Closure order inside a channel
------------------------------

A channel closes rectangles in the order of its merge steps, which the model reproduces exactly:

- Rows and flush markers are taken in arrival order.
- Inside a row, groups are taken in column order. A rectangle closes at the step that ends its group.
- A row with an index jump first closes every active rectangle in column order, then opens its runs.
- A flush marker closes every active rectangle in column order.
- When the new list of a row is full (256 entries), a run that would need a new entry closes at once as a
  rectangle of its own row (first and last row both the current row) at the step that reads it. A single-run
  group whose merged rectangle finds the list full closes at once with the current row as its last row. The
  rectangles of a splitting group still close as one rectangle when the group ends, after any of its runs that
  found the list full.
- Each step closes at most one rectangle. A step that would close two (a splitting group ending at the step
  that reads a run finding the list full) takes one further cycle.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Flits into the ring, sampled on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Flits leaving the ring, driven by registers.

The flits pass ``u_channel0`` to ``u_channel3``, then the top node, then leave at ``ring_out``. There is no
back-pressure. A packet is exactly four consecutive valid flits, with at least one idle cycle (valid low)
before and after it.

.. list-table:: Packet
   :header-rows: 1

   * - Flit
     - Bits
     - Content
   * - 0
     - 7:6
     - Operation: 01 write, 10 read, 11 done (set by the node that served the packet), 00 none
   * - 0
     - 5:3
     - Hop count: 0 is ``u_channel0``, 3 is ``u_channel3``, 4 is the top node
   * - 0
     - 2:0
     - Zero
   * - 1
     - 7:0
     - Register address
   * - 2
     - 7:0
     - Data, bits 15:8
   * - 3
     - 7:0
     - Data, bits 7:0

Each node forwards every packet with the hop count decreased by one (modulo 8). The node that receives a
packet with hop count 0 and operation write or read serves it: a write updates the register, then both return
the register's value in the ``ring_clk`` cycle after the write in the data flits, with the operation set to
done. A packet for no node leaves with its operation unchanged. Each node delays a packet by six ``ring_clk``
cycles, counted from its last flit in to its last flit out, so a packet leaves ``ring_out`` 30 cycles after it
entered ``ring_in``, and flit 0 bits 2:0 leave every node as zero.

A run of valid flits that is not exactly four long is discarded by the first node that sees it, and counted in
that node's BAD_PACKETS. After its reset a node ignores input until it has seen ``ring_in_valid`` low, so a
packet cut by the reset is neither served nor counted.

Registers are 16 bits wide. An unknown address reads 0 and ignores writes. A write to a read-only register
changes nothing and is answered as a read.

.. list-table:: Channel node registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - R
     - 0xFC01
     - Node identity.
   * - 0x01
     - SCRATCH
     - RW
     - 0x0000
     - No function.
   * - 0x02
     - CTRL
     - RW
     - 0x0001
     - Bit 0 capture_en: rows that start while it is 0 are dropped. Other bits read 0.
   * - 0x03
     - CMD
     - RW
     - 0x0000
     - Write 1 to bit 0 for a flush, bit 1 to end the open row first (only together with bit 0), bit 2 to
       clear the counters and the list_full bit. Bits 2:0 read the commands not yet taken by ``clk``, and bit
       15 reads their OR. With a flush and a clear in one transfer the clear acts first, so RECTS counts the
       flush's closures.
   * - 0x04
     - BAD_PACKETS
     - R
     - 0x0000
     - Discarded flit runs, saturating at 0xFFFF.
   * - 0x10
     - STATUS
     - R
     - 0x0000
     - Bit 0 valid (the snapshot below is current), bit 1 flush_done, bit 2 list_full (a run or a merged
       rectangle has found the new list full), bit 3 idle (input, queue, descriptor FIFO, merge engine and
       packer empty).
   * - 0x11
     - DROPPED_WORDS
     - R
     - 0x0000
     - Dropped words, saturating.
   * - 0x12
     - FULL_ROWS
     - R
     - 0x0000
     - Rows in which a run or a merged rectangle found the new list full, saturating.
   * - 0x13
     - RECTS
     - R
     - 0x0000
     - Closed rectangles, modulo 65,536.
   * - 0x14
     - LANE_STALLS
     - R
     - 0x0000
     - Extra cycles taken by words with more fragments than lanes, saturating.

.. list-table:: Top node registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - R
     - 0xF701
     - Node identity.
   * - 0x01
     - SCRATCH
     - RW
     - 0x0000
     - No function.
   * - 0x04
     - BAD_PACKETS
     - R
     - 0x0000
     - Discarded flit runs, saturating.
   * - 0x10
     - STATUS
     - R
     - 0x0000
     - Bit 0 valid, bit 1 idle (input FIFOs, queue and output empty), bit 2 queue_full_seen (the rectangle
       queue has been full since ``rst_n``, releases 2.1 to 2.3). Releases 1.0 to 1.2 and 2.0 read 0 in bit
       2.
   * - 0x11
     - WORDS
     - R
     - 0x0000
     - Stream words sent, modulo 65,536.
   * - 0x12
     - STALLS
     - R
     - 0x0000
     - Cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low, saturating.

Control and command crossing
   CTRL and CMD reach ``clk`` through one four-phase request/acknowledge crossing that carries the CTRL value
   and the command bits together. A write to CTRL or CMD starts a transfer when the crossing is idle, or marks
   one to follow. Commands written while a transfer is under way are merged into the next. The ``clk`` side
   acknowledges a flush once its marker is in the row descriptor FIFO. After ``rst_n`` is released, the node
   sends CTRL again with no command.

Flush
   A flush marker enters the row descriptor FIFO behind every row whose row-start word has passed the input
   stage, so it acts after those rows. With end_row, the input stage first holds ``fail_ready`` low until its
   input FIFO is empty, then ends the open row as an early row-start word would, and drops further words until
   the next row-start word. When the marker reaches the merge engine, every active rectangle closes in column
   order and the list becomes empty. STATUS.flush_done clears when a flush command is taken and sets when its
   marker has passed the merge engine. A marker that the restart after BIST removes no longer counts as in
   flight, and the next flush sets flush_done as usual. The marker that BIST pushes leaves flush_done as it is.
   A flush taken during a BIST run may set flush_done or be removed by the restart; the next flush sets it as
   usual.

Status snapshot
   The ring side asks ``clk`` for a snapshot of the status and counters in a continuous four-phase loop, so a
   read returns values taken at most 16 ``ring_clk`` cycles before the packet's last flit arrives. STATUS.valid
   is 0 while the ``clk`` side is in reset and until the first snapshot after its release. Requests that meet
   are settled as follows: a counter event and a clear in the same cycle give zero, and a flush command while a
   marker is still in flight sets flush_done only when the last marker has passed.

Queue full flag (releases 2.1 to 2.3)
   The top's STATUS bit 2, queue_full_seen, is a sticky flag in ``clk``. It is set at the first ``clk`` edge at
   which the top's rectangle queue (1,024 words) is full, one cycle after the write that fills it, and it stays
   set until ``rst_n``. The queue fills only while the stream holds words back, so a set bit means that
   back-pressure from ``m_axis_tready`` filled the queue and could reach the input FIFOs, the channels and
   their lanes (``fail<n>_ready`` low). The flag travels in the status snapshot beside idle and the counters,
   so a read whose last flit arrives more than 16 ``ring_clk`` cycles after the flag is set returns it. Its ring
   copy is handled exactly as idle's:

   - ``rst_n`` clears the flag. The ring's synchronized copy of ``rst_n`` clears the ring copy and
     STATUS.valid within two ``ring_clk`` edges of the assertion, so the bit reads 0 for the rest of the reset
     and from the first snapshot after the release until the queue fills again.
   - ``ring_rst_n`` clears the ring copy and STATUS.valid but not the flag, so the first snapshot after the
     release reads the held bit again.
   - While STATUS.valid is 0 the bit reads 0.
   - Memory BIST neither sets nor clears it. The top tests its banks only once its queue is empty, and the
     queue stops every access while BIST owns the banks and for one cycle after, so its level and full flag hold
     at empty and the bit keeps the value it had before the start. During the drain before the bank test the
     top keeps sending, so a stalled stream can still fill the queue and set the bit, as in a refused start.
   - In scan test the flag is an ordinary scan flop. Shift and capture load it like any other register, so
     after scan testing it holds whatever the last pattern left, and ``rst_n`` must be applied before normal
     operation, as for every register.

TAP
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - IEEE 1149.1 test access port.
   * - ``tdo``
     - out
     - Changes on the falling edge of ``tck``; low when not shifting.

The controller is the IEEE 1149.1 state machine, reset by ``trst_n`` and by five ``tck`` cycles with TMS high.
The instruction register is 4 bits, captures 0001, and holds IDCODE after a reset.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, the release's IDCODE below
   * - 0010
     - SCAN_MODE
     - Bypass bit. ``test_mode`` is 1 while this instruction is held.
   * - 0011
     - BIST_CTRL
     - 1 bit. Capture loads 1 while a BIST request is outstanding. Update-DR with 1 starts BIST if none is.
   * - 0100
     - BIST_STATUS
     - 144 bits, shifted out bit 0 first, laid out below.
   * - 1111, others
     - BYPASS
     - Bypass bit, captures 0.

The IDCODE register loads its value at ``trst_n`` and at every Capture-DR. The value depends on the release:

.. list-table:: IDCODE
   :header-rows: 1

   * - Release
     - IDCODE
     - Version (31:28)
     - Part number (27:12)
     - Manufacturer (11:1)
     - Bit 0
   * - 1.0, 1.1, 1.2
     - 0x1F4E0001
     - 1
     - 0xF4E0
     - 0x000
     - 1
   * - 2.0
     - 0x1F4E0001
     - 1
     - 0xF4E0
     - 0x000
     - 1
   * - 2.1
     - 0x2F4E1001
     - 2
     - 0xF4E1
     - 0x000
     - 1
   * - 2.2, 2.3
     - 0x3F4E1001
     - 3
     - 0xF4E1
     - 0x000
     - 1

Part number 0xF4E0 is the 115 MHz part and 0xF4E1 the 125 MHz grade; version 3 is the grade die's second
base-layer revision (release 2.2, the power recovery), whose ports, registers and timing at the pins are those of
release 2.1. Release 2.0 is the grade but still carries the 115 MHz part's IDCODE, so the TAP tells it from
release 1.1 by nothing. Releases 1.2 and 2.3 carry the IDCODE of 1.1 and 2.2, so the TAP tells them apart by
nothing either. The manufacturer field stays 0x000 until a JEDEC manufacturer code is assigned.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done: a BIST request has been answered since the last ``trst_n``
   * - 1
     - refused: the datapath did not drain within 65,536 ``clk`` cycles, and no result is reported
   * - 2
     - aborted: ``rst_n`` ended the run
   * - 3
     - fail: some macro failed
   * - 4 + 10m
     - macro m failed
   * - 13 + 10m : 5 + 10m
     - first failing address of macro m, 0 when it passed

Macro m = 3n + k is channel n's list A (k = 0), list B (k = 1) and interval queue (k = 2, port A then port B).
Macros 12 and 13 are the top's even and odd queue banks.

The first failing address is the first address at which March C- reads a value other than the one it wrote.
The queue's test through port A comes first, and its field gives a port B address only when port A passed.
Every answer replaces all fields, and a run started after another reports only its own result. Only ``trst_n``
and an answer write BIST_STATUS; after a power-up without ``trst_n`` it is undefined until the first answer.

Memory BIST
-----------

A start over the TAP reaches ``clk`` through a four-phase handshake. The controller then asks every channel
for BIST and holds its own input. Each channel holds ``fail_ready`` low, ends its open row as an end-of-row
flush does, pushes a flush marker, and waits until its input, queue, merge engine and packer are empty. The
top keeps sending rectangles meanwhile. Each channel then runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) on its three macros through their BIST ports at 115 MHz, the queue through port A and then
port B, and returns its result. The top tests its two banks once all channels have answered and its own queue
and output are empty. ``MEN`` and ``BIST_MEN`` are low for a cycle on each side of every ``BIST_EN`` edge.
Afterwards every channel restarts with empty lists and drops words until a row-start word, as after ``rst_n``.
From an idle design, BIST takes 10,357 ``clk`` cycles from the BIST_CTRL Update-DR until a capture of BIST_CTRL
reads 0 again.

If 65,536 ``clk`` cycles after the start not all four channel results are in or the top is not yet empty
(a stalled stream, for example), the start is refused: the requests are withdrawn, a channel that had not begun
its test resumes normal operation, and the status reports refused with every macro field zero. A channel that
had not begun has still ended its open row and pushed its marker, so it drops words until a row-start word. A
channel that had begun finishes its test and restarts with empty lists. A start while a request is outstanding
is ignored.
A start after ``trst_n`` waits until a run that ``trst_n`` cut short has finished in ``clk``, then runs.
The BIST_CTRL start acts at the rising ``tck`` edge that leaves Update-DR.

The partition's ``bist_req``, ``bist_ack`` and ``bist_result`` follow a four-phase handshake in ``clk``. The
channel raises ``bist_ack`` when its test is done, and in the same cycle and the 26 cycles after it drives
its 27-bit result on ``bist_result``, bit 0 first: for each macro k = 0, 1, 2, a fail bit and then its 8-bit
first failing address, least significant bit first. The line is low at other times. ``bist_ack`` falls after
``bist_req`` falls.

Partition ports
---------------

``fre_channel`` has the fail input ports above without the channel number, ``clk``, ``rst_n``, ``ring_clk``,
``ring_rst_n``, the ring ports, and:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rect_valid``, ``rect_data[61:0]``
     - out
     - A closed rectangle. Driven by registers.
   * - ``rect_ready``
     - in
     - Credit from the top's input FIFO, registered at both ends. While the partition's copy of it is high, the
       partition may send a word every cycle. The top asserts it while at least four of its eight entries are
       free, which covers the words in flight over the round trip.
   * - ``bist_req``, ``bist_ack``, ``bist_result``
     - in, out, out
     - Memory BIST handshake above.
   * - ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, in, out
     - Test mode from the TAP, scan enable and the partition's three scan chains.

Every data and handshake port is registered inside the partition. Clocks, resets, ``scan_en``, ``test_mode``
and the scan ports are not.

Scan
----

``scan_en`` high shifts every chain by one flop per ``clk`` edge, at 25 MHz. The top has twelve chains,
``scan_in[11:0]`` to ``scan_out[11:0]``. Chain 3n + k enters channel n at its ``scan_in[k]`` and continues
through a share of the top's flops. ``test_mode`` must be set through SCAN_MODE before shifting, and the TAP
is not on any chain.
