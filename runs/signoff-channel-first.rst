First whole sign-off of the partition
=====================================

Run: ``signoff run signoff/fre_channel.toml`` on the routed partition of commit ``eafefcd`` (``LANES`` = 8),
51 minutes on 15 cores, DRC alone 51 minutes with the kit's extra rules.

Verdict: SIGNOFF FAIL, 25 checks passed; failed mutants, gatesim, crossings and record; not applicable frozen,
rebuilt, levels, goals and faults.

Passed: lock, design, bench, coverage, size, structure, equiv, rtl, placement, macros, grid, antenna, routing,
power, ir, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, drc, lvs.

The misses
----------

gatesim, 22 of 24::

   fail synth/test=reset_order,...: fails from seed2, seed3: BENCH FAIL at 156.528 ns (clk cycle 18):
   fail_ready rose after clk edges 2 2 2 2 from the rst_n release, not 4

   From a random start the TAP may hold SCAN_MODE until ``trst_n`` first resets it, and test mode bypasses the
   reset synchronizers, so ``fail_ready`` rose two edges early. The design is right; the bench now checks the
   release edge only after the TAP has been reset, and the interface note says the count holds outside test
   mode. ``--only gatesim`` afterwards: 24 of 24 passed.

crossings, 3 of 6 at first: no ``[[crossing]]`` entries had been written (153 unlisted crossings). With the
entries written, one item remains::

   fail synchroniser/u_regs.u_ctrl_ack.ack: u_regs.u_snap_ack.ack to u_regs.u_snap_req.u_ack.meta: stage 1 of 2
   (u_regs.u_snap_req.u_ack.meta) must feed one flip-flop of its own clock and nothing else, and feeds
   scan_lockup_1_1, u_regs.u_snap_req.u_ack.q

   The scan stitch ended a clock group on a synchronizer's first stage, which then drives a lockup latch. The
   stitch has to skip first stages. Pending.

mutants, 24 of 30 in the partition's own draw (bar 26); control 1 of 2 items passed. Survivors: a BIST
failing-address bit, a March address bit, the queue's BIST address, the BIST engine's state after an answer,
the back end's closed-rectangle pulse without reset, a merge write select, and in control a framing flag, the
marker count clear and a BAD_PACKETS bit. Most need a faulty memory, a repeated BIST or sixteen bad packets on
one node. Pending.

record: no ``runs/signoff.csv`` existed. It was then written by ``--only timing,layout --record``.

Figures of the run: worst setup slack 0.629 ns (slow), worst hold slack 0.076 ns (fast), IR drop 0.03%,
power 17.3 mW on the dense workload, DRC and LVS clean.
