Placement at eight lanes
========================

Run: ``make all THREADS=4`` on a clean checkout of commit ``a3d20f6`` (``LANES`` = 8), 2 minutes 42 seconds.
Slow corner, scan flops and chains, clock gates, 5% derates, 3% setup uncertainty, before the clock tree.

============ =========== ========= ========= ========= ========= ============================
level        WNS / TNS   func      shift     capture   bist      global-route estimate
============ =========== ========= ========= ========= ========= ============================
fre_channel  WNS, TNS    0, 0      0, 0      0, 0      0, 0      22.6% usage, 62 edges over
fre_channel  worst slack +1.17 ns  +7.70 ns  +1.17 ns  +1.17 ns
swingle_fre  WNS, TNS    0, 0      0, 0      0, 0      0, 0      15.9% usage, no overflow
swingle_fre  worst slack +0.59 ns  +0.61 ns  +0.59 ns  +0.59 ns
============ =========== ========= ========= ========= ========= ============================

The partition's die is 1,459.2 x 747.2 um at 53.4% utilization (target 52%, the cells grew by 2,200 with the
lanes), its three chains hold 1,061 flops each, and the top's twelve chains 1,339 to 1,340 shift cycles. The
floorplan check passed all 34 items.

Against the same flow at four lanes (runs/placement-first.rst), the partition's worst slack rose from +0.97 to
+1.17 ns, since the critical path is in the merge engine and not in the extractor, but the global-route estimate
went from 19 to 62 overflowing edges, with the tightest spot at 95% near (936, 432) um, beside the ingest gap
where the wider extractor sits. That overflow has to be gone before detailed routing.

Not run: clock tree, routing, hold at the fast corner.
