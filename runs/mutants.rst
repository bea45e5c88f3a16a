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
