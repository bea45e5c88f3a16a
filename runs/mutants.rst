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
