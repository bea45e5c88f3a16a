First placement of both levels
==============================

Run: ``make all`` on the first complete RTL (``LANES`` = 4), slow corner, scan flops swapped in after the
floorplan, chains stitched by location, clock gates in the netlist, 5% derates and 3% setup uncertainty from the
mode constraints.

Results
-------

============= ============================= =========== ===================================== =================
level         core                          utilization worst setup slack func/shift/capt/bist global route
============= ============================= =========== ===================================== =================
fre_channel   1449.6 x 706.9 um             53.5%       0.97 / 7.60 / 0.97 / 0.97 ns          23.8%, 19 edges over
swingle_fre   7154.9 x 850.5 um (8.4:1)     79% (1)     0.57 ns in every mode                 16.0%, 11 edges over
============= ============================= =========== ===================================== =================

(1) With the four partitions counted as macros.

Scan: three chains of 1,044 and 1,045 flops in the partition with three lockup latches; twelve chains of 1,322 to
1,324 shift cycles at the top (limit 1,400) with 16 lockup latches.

What decided it
---------------

- Without setup repair after the resize step, the top missed by 0.25 ns on the path from an input FIFO to the
  queue. Repair after the resize step is part of the flow now.
- Without a region for the TAP, ``tdo`` missed by 1.03 ns: the 45% output budget on a falling-edge launch leaves
  1.33 ns. The TDO and state flops are now held at the west end of the south channel.
- Fencing every top register into the top region pushed all combinational logic into the south channel
  (-2.23 ns, 73% routing usage), and a soft blockage over the south channel spilled logic into the north band
  (-2.39 ns). Both were dropped.
- The west pins moved into the south channel's height, because ``u_channel0`` fills the west edge above it.

Worst paths: the packer's ``rect_data`` register to its port in the partition, ``m_axis_tready`` to the stream's
stall register at the top. The top is timed through the partition's view from the placed partition, so paths
inside the partitions are not in its figure.

Not run: clock tree, routing, hold at the fast corner, IR drop.
