Mutants of the testbench
========================

Runs: ``signoff run signoff/swingle_fre.toml --only coverage,mutants``, 5 to 7 minutes each.

================================ ============ ============
bench                            all draw     control draw
================================ ============ ============
first complete bench             25 of 30     15 of 20
with the checks below            28 of 30     17 of 20
bar                              26 of 30     14 of 20
================================ ============ ============

The first run left these survivors, and each got a test from the ports:

- The BIST_STATUS shift register's clock enable stuck on: reads are now repeated with Pause-DR in the middle,
  where IEEE 1149.1 has the register hold.
- The arbiter's last-grant register moving in a cycle without a grant: four channels driven in lockstep with
  identical words and random ``m_axis_tready`` must come out in strict rotation, as the interface note now
  specifies.
- A stage of a channel's reset synchronizer stuck high: ``fail<n>_ready`` must first read high after the fourth
  ``clk`` edge following the ``rst_n`` rise on every channel (now in the interface note).
- The March sequencer of the top banks starting from the wrong phase: BIST from idle takes 10,357 cycles (the
  mutant took 5,251), checked within one TAP poll.
- A merge-engine hold-off condition: 400 rows a channel exactly at the throughput bound must stay at 16 cycles a
  row (the mutant gave 16.235 after about 300 rows).

Still surviving, with the reason:

- A BIST compare stuck at "no mismatch" (channel 1, list B): only a faulty memory shows it, and the bench can't
  make one from the ports. The BIST simulation with an injected fault will cover it.
- The row descriptor FIFO's ready register without reset, and the merge engine's refusal flag without reset: the
  clock runs during reset, so both are recomputed before they are used; no port sequence found shows them.
- The BIST clear of a merge-engine in-flight flag, and the compaction FIFO's empty flag stuck at 1: the drain
  before BIST already brings the flag to zero, and whenever the compaction FIFO holds intervals another part of
  the channel is busy, so the idle flag is already low.

Partition draw
--------------

The partition's own sign-off draws its mutants inside ``fre_channel`` only, and its first whole run caught 24 of
30, under the bar. Runs: ``signoff run signoff/fre_channel.toml --only bench,mutants`` (4 minutes) and
``signoff run signoff/swingle_fre.toml --only lock,design,bench,coverage,mutants`` (6 to 8 minutes). The top's
figures before come from a copy of the last commit, run the same way.

========================= ============ ============ ============ ============
bench                     partition    partition    top          top
                          all draw     control      all draw     control
========================= ============ ============ ============ ============
before                    24 of 30     16 of 20     28 of 30     17 of 20
after                     28 of 30     17 of 20     29 of 30     17 of 20
bar                       26 of 30     14 of 20     26 of 30     14 of 20
========================= ============ ============ ============ ============

Sign-off allows twelve runs, and the bench already had twelve. The new tests therefore extend the ends of three
existing runs instead of adding runs. The runs took 19.0 s of simulation in all at the partition, against
17.0 s before.

The bench's SRAM views now wrap the kit's behavioural cores, and each can return one read-data bit stuck at one
address of one port. The bench arms these faults through a package of its own, since it must not reach into
the design. ``tap_latency`` ends with three BIST runs back to back. The first two put faults into eight macros,
in all four channels and both top banks, and every macro field of BIST_STATUS is compared with the first
address that March C- meets in the generator's model. The third has no fault, and a flush is written to channel 0
while it runs. These caught:

- bit 7 of the first failing address of the queue's port A checker stuck at 1 (53 read back as 181),
- bit 3 of the March address increment stuck at 1, which skips addresses 0 to 7 in the second and third
  elements (two faults in list A, at 5 and 198, read back as 198),
- bit 6 of the queue's port B BIST address inverted, seen with a fault on port B alone (154 read back as 218),
- at the top's draw, channel 1's list B compare stuck at "no mismatch", which the earlier pass left open.

``crossing_resets`` ends with seventeen discarded flit runs on node 0, and BAD_PACKETS must read 17. The
mutant with bit 4 stuck at 0 read 1.

``resets_traffic`` ends with three ``rst_n`` pulses in test mode with ``clk`` stopped through each pulse,
while channel 0 closes a series of 100 rectangles, and then reads the counters. The mutant whose
closed-rectangle pulse register has no reset read RECTS as 1.

Still surviving, with the reason:

- The merge engine's list B write select with its buffer term stuck: it writes list B's SRAM at addresses 0 to
  2 whenever one of the first three entries goes into the buffer. The engine reads list entries from address 3
  on, and no read of list B falls in the same cycle, so no output changes.
- The BIST engine's state after its answer: it passes one cycle through the hold state on its way to idle.
  That shows only if ``bist_req`` rose in the cycle after ``bist_ack`` fell, which the top's four-phase
  handshake never does.
- ``take_end`` stuck at 1: dropped words then wait behind a word with more than ``LANES`` fragments instead
  of passing during its extra cycle. Rows of 19 words with nine fragments in word 15 took 19 cycles a row in
  the design and 20 with the mutant. The interface note charges the extra cycle and gives dropped words no
  credit, so the mutant meets it, and a test needs a throughput rule for dropped words first.
- The clear of the flush marker count after four idle cycles: it matters only for a marker removed by the
  restart after BIST, that is, a flush taken within a few cycles of the restart. A flush taken in the middle
  of the test passes the merge engine before the restart. Hitting the window from the ports takes a sweep over
  several BIST runs of about 10,400 cycles each.
- The interval queue's idle flag stuck at 1: the queue holds intervals only for a row whose descriptor is still
  in its FIFO or whose merge pass is under way, so the channel's idle flag is low anyway.

The top's draw still leaves the four survivors of the earlier pass that no port sequence shows: the row
descriptor FIFO's ready register and the merge engine's refusal flag without reset, the BIST clear of an
in-flight flag, and the compaction FIFO's empty flag stuck at 1.

The row ``fre_channel:mutants:all`` in ``signoff/pending`` now fails as a row under which nothing fails, and
must be removed.

Third pass: flush at the restart and dropped words
--------------------------------------------------

Runs: ``signoff run signoff/fre_channel.toml --only bench,mutants -j 4`` and
``signoff run signoff/swingle_fre.toml --only lock,design,bench,coverage,mutants -j 4``, each before and after
the change, and ``python3 -m pytest -q tests/test_model.py`` (39 passed). The RTL was that of 4623fe8, which the
commits up to 1a17873 leave unchanged. Both sign-off runs said PARTIAL, with every check that ran passing.

========================= ============ ============ ============ ============
bench                     partition    partition    top          top
                          all draw     control      all draw     control
========================= ============ ============ ============ ============
before                    28 of 30     17 of 20     29 of 30     17 of 20
after                     28 of 30     19 of 20     29 of 30     17 of 20
bar                       26 of 30     14 of 20     26 of 30     14 of 20
========================= ============ ============ ============ ============

The bench still has twelve runs. Two of them grow at their ends, which adds 172 us of simulated time (lane_stalls
from 159 to 207 us, tap_latency from 527 to 651 us, with its watchdog raised from 600 to 750 us). Sign-off's
simulation time went from 19.9 to 19.1 s at the partition and from 18.9 to 18.7 s at the top, so the change is
below the machine's run-to-run spread.

``tap_latency`` ends with a fourth BIST from idle and a flush to channel 0 taken in the four cycles before that
channel's restart. The restart clears the channel 5,147 cycles after the start, and only the four cycles before
it leave a marker in flight that the restart removes. The ring write lands on one clk cycle in about four, so the
wait (5,105 cycles) was found by a sweep on the bench with probes, which hit for waits of 5,104 to 5,107. The
bench then reads STATUS.flush_done as 0, which shows that the marker was removed and so fails if the timing
moves, and after a further flush as 1. The mutant that never drops the count after four idle cycles kept the
removed marker counted, and read:

::

   BENCH FAIL ... ring read node 0 address 10: node 0 register 10 reads 0009, expected 0003 (mask 0003)

The interface note now gives the throughput of dropped words behind a word with more than ``LANES`` fragments
(Fail input): the extra cycles hold back kept words only, and a dropped word is taken in each of them. The model
counts input cycles with the same rule (``Channel.cycles``), and its unit tests cover rows of 19 and 16 words with
the heavy word in several places and at four and eight lanes. ``lane_stalls`` ends with 24 rows of 19 words on
each channel, nine fragments in word 15 on channels 0 and 1, 14 on channel 2 and 13 on channel 3. The bench
holds the measured cycles a row to the model's, 19 for the first three channels and 20 for the last. The design
gave 19.000 and 20.000. The mutant with ``take_end`` stuck at 1 gave 20.000 on all four and failed with
``lane_drop_cycles_per_row is 20.000, over 19.00``.

For every other survivor we looked again for a sequence at the ports and found none. The reasons:

- The merge engine's list B write select with its buffer term stuck (partition, all draw). It writes list B's
  SRAM at addresses 0 to 2 when one of the first three entries of a list goes into the buffer. The engine reads
  the SRAM from address 3 on, BIST writes every address before it reads, and the extra write never meets a read
  of list B, because a list shorter than four entries has no SRAM reads. No output changes.
- The BIST engine's state after its answer (partition, all draw). The engine passes one cycle through the hold
  state, with hold low, on its way to idle. It would stay there only if ``bist_req`` rose again in the cycle after
  the engine saw it low. The top raises it only after it has seen ``bist_ack`` low through its own input
  register, and ``bist_ack`` falls in that same cycle, so the request returns two cycles too late at the
  earliest. At the partition's own ports the bench can't drive ``bist_req``, since it stands under the top.
- The interval queue's idle flag stuck at 1 (partition, control draw), and the compaction FIFO's empty flag stuck
  at 1 (top, control draw). Both hold intervals only of a row whose descriptor has already been pushed, which is
  then in the descriptor stage or FIFO, or whose merge pass is under way. The pass ends only when it has taken the
  row's end from the queue, so the channel's idle flag is low whenever either holds an entry.
- The row descriptor FIFO's ready register without reset (top, all draw). It takes ``count_next != 8`` at every
  clk edge, reset or not, and the count is reset, so it reads 1 after the first edge. That edge comes before any
  descriptor can be offered, also in test mode with clk stopped through the reset, because a row-start word
  needs at least two edges to pass the input FIFO and the framing.
- The merge engine's refusal flag without reset (top, control draw). It holds its value through a reset, and the
  first pass after the reset copies it into the refusal flag of the old list. That flag is read only in a pass
  that continues the previous pass's open group, which the first pass after a reset never does, and the second
  pass overwrites it.
- The BIST clear of the merge engine's in-flight flag for list A (top, control draw). The flag follows a read of
  the old list, and the list is empty from the drain before the test until the restart: the marker that the drain
  pushes closes every rectangle, and a flush during the test finds the list empty too. The flag is therefore
  already 0 in the cycle of the clear.

Nothing failed in these runs. The sweep for the flush timing used a copy of the bench with probes inside the
design, built under the build folder and not kept, and so did two hand-made copies of the two mutants, which
failed as above before the sign-off runs confirmed them. Gate-level simulation was not run.

Release 1.1
-----------

The ECO'd top's configuration draws its mutants from the patched RTL with the bench's ECO runs. Its record run
(runs/eco-release-1.1.rst) drew the same four survivors as the top's draw above, the row descriptor FIFO's ready
register, the refusal flag, the BIST clear of list A's in-flight flag and the compaction FIFO's empty flag, with
29 of 30 and 17 of 20 caught, so their reasons stand. None of the draws fell in the output stage; the bench's
ready runs were seen to fail on hand-made faults of the stage instead (missing ``ready_seen`` in the select, a
shown entry that is not refreshed, a next entry never freed while a word is shown, ``shown_valid`` without reset,
an idle cycle after each taken word).
