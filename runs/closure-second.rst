Second layout pass: hold cells, clocks along the strip, flat timing
===================================================================

Runs: ``make gds-fre_channel views gds-swingle_fre`` (8 threads, about 4 to 6 minutes for both levels), then
``signoff run signoff/LEVEL.toml --only timing,layout`` at each level and ``make flat-timing`` on their outputs.
Each round below is one such run; the commits are those that held its inputs.

Rounds and what each found
--------------------------

1. Scan order by clock gate (``061dd5c``). The top's 3,783 hold cells sat almost all on the scan paths into the
   input FIFOs' clock-gated entries: placement order interleaves the eight entries of a FIFO, so neighbours in a
   chain hung on different gated branches. The stitch now keeps the flops of one clock gate together and puts
   the ungated ones last. The same round ends every clock group on a flop that is not a synchronizer's first
   stage, which the partition's crossings check had failed.

   Sign-off then failed the top's setup by 0.166 ns (``u_channel0/bist_ack`` to ``u_bist_ctrl.channel_ack[0]``):
   the partition output crossed 5.5 mm through ``inv_1`` repeaters with 1.2 ns slews, which the flow had timed
   as met with nominal wires. The first flat timing (on the layout of ``eafefcd``) showed more:

   ::

      setup func/slow:  -1.127 ns  scan_in[10] to u_channel3/u_regs.u_node.flit_data[3]/SCD (7.6 ns of top wire)
      setup capture/slow: -1.300 ns  ring_rst_n to 127 RESET_B pins in u_channel3 (7.4 ns in the top)
      hold shift/slow:  -1.080 ns  ring_clk reached u_channel0 1.16 ns before clk

2. Liberty, slew and clock pins (``17ef21f``). The flow read the kit's newer standard-cell Liberty while sign-off
   reads the router platform's copy; the flow now reads sign-off's. The top's flow constraints limit slew to
   0.5 ns, and its repairs keep 0.2 ns of setup margin. The partition's views state its register latency per
   clock, and after the tree the top puts delay cells ahead of each partition's ``clk`` pin (to the top's own
   mean) and ``ring_clk`` pin (to its ``clk``). Flat timing then passed setup everywhere (+0.318 ns) and missed
   shift hold by 0.044 ns on the partitions' ``u_snap_req.req`` to ``u_snap_ack.u_req.meta`` crossings, whose
   two trees routing had moved 0.23 ns apart.

3. Outline and shift margin (``724c21e``). The partition's outline was fixed from the placed scan netlist (doc:
   Swingle-FRE plan, Sizing), and its shift constraints keep 0.25 ns of hold across ``clk`` and ``ring_clk``.
   Flat timing passed setup and hold in every mode and corner. The spread of the ``clk`` register latencies
   along the strip rose to 0.401 ns at the slow corner (top's own registers 5.097 ns, ``u_channel0`` 4.696 ns),
   over the 0.3 ns budget, although the estimate at the tree stage put all five groups within 0.1 ns.

4. Test mux and port-fed first stages (``dff0f05``, ``8aff8e8``). The top's crossings check found 89 crossings
   from ``ring_rst_n`` into ``ring_clk`` flops in ``func`` and ``bist``: synthesis had built the reset bypass
   from gates with a consensus term (``ring_rst_n`` AND ``held``), so case analysis on the test mode did not cut
   the port. The bypass is now one kit mux cell behind ``fre_test_mux``. A flop that samples an input port
   through buffers and inverters now counts as a first stage for the stitch (the ``clk`` stage sampling
   ``ring_rst_n`` had fed a lockup latch). Both levels' crossings checks pass.

5. Top shift margin (``0d45329``). The top's sign-off missed shift hold by 0.085 ns at the slow corner on its own
   ``u_top_regs.u_snap_req.req`` to ``u_snap_ack.u_req.meta`` crossing; the top's shift constraints now keep the
   same 0.25 ns as the partition's. The tree stage also reruns when its constraints change, which it had not.

6. Resets, buffers and shift margin (``0698fbb``). Flat timing on round 5 failed three ways. In ``capture``,
   ``rst_n`` reached ``u_channel0``'s flops 0.041 ns late, because the partition fed its test-mode reset
   through a chain of 16 ``buf_1`` (6.2 ns) that its one-period bound allowed; the partition now takes half
   the period. The delay cells ahead of the partitions' clock pins scale between corners unlike the tree, so
   ``ring_clk`` stood 0.30 ns early at the slow corner and 0.27 ns late at the fast one at ``u_channel0``;
   buffers alone balance now. With buffers the skew fell to 0.2 ns either way, and shift hold from
   ``u_regs.snap_hold`` to ``u_regs.snap_copy`` still missed by 0.036 ns at the fast corner, so the partition's
   shift hold across the two clocks keeps 0.4 ns. Flat timing then passed every mode and corner.

   The flat check was also corrected in this round: it had judged port paths against a mean latency that
   takes in the partitions' registers, which put ``m_axis_tdata``'s output hold 0.014 ns short although the
   top's own sign-off, which judges port budgets, passes them; and in shift it had applied the mode's 0.25 ns
   skew budget on top of the skew that it measures.

Figures
-------

Slack in ns at the slow corner for setup and the worst corner for hold; flat figures are over all four modes.

======================= ========== ========== ========== ========== ========== ==========
figure                  eafefcd    round 1    round 2    round 3    round 5    round 6
======================= ========== ========== ========== ========== ========== ==========
partition setup         0.629      0.620      0.876      0.435      0.435      0.606
partition hold          0.076      0.062      0.068      0.055      0.055      0.019
top setup               0.395      -0.166     0.318      0.226      0.279      0.397
top hold                0.111      0.097      0.076      0.061      0.096      0.089
flat setup              -1.300     not run    0.318      0.080      -0.041     0.397
flat hold               -1.080     not run    -0.044     0.060      0.068      0.089
clk spread, slow        0.395      not run    0.294      0.401      0.183      0.178
top hold-cell area      11.7%      5.70%      3.44%      not run    not run    2.46%
partition hold cells    1.6%       0.68%      0.43%      not run    0.65%      0.78%
======================= ========== ========== ========== ========== ========== ==========

Round 4 changed RTL and the stitch and was judged by the crossings check alone. Flat figures of round 5 are
from the corrected check. The partition's figures of round 5 are those of round 4's layout, which round 5 did
not change; 0.65% of hold cells was read on round 4. Round 6 is the layout of the whole sign-off runs (runs/signoff-second.rst).

Open
----

- The partition's views use the nominal wire RC at every corner; sign-off scales capacitance by 1.12 and 0.88.
  Flat timing uses sign-off's parasitics, so it is not affected.
- The balance of the partitions' clock pins is made at the tree stage on placement estimates; routed, the
  ``clk`` groups stood 0.178 ns apart at the slow corner, within the 0.3 ns budget.
