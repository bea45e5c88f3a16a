First routed layout of both levels
==================================

Runs: ``make gds-fre_channel views gds-swingle_fre`` (4 threads), then ``signoff run signoff/LEVEL.toml --only
timing,layout`` in rounds, and ``--only drc,lvs`` on the partition. ``LANES`` = 8.

Rounds and what each found
--------------------------

- Partition, shift mode: hold missed by 0.82 ns, because ``ring_clk``'s tree was about 1.2 ns earlier than
  ``clk``'s and the chains cross between them. A delay at the earlier root brings the two mean latencies within
  0.1 ns, and a later step repairs hold under the shift mode's own constraints (3 cells in the partition, 81 at
  the top). A further 0.05 ns miss on ``scan_in`` into each chain's first ``ring_clk`` flop was cured by a
  ``ring_clk`` hold delay on the scan inputs in the flow's constraints.
- Partition: scan ports reached flops with no buffer; every bare signal port now gets a buffer after the tree.
- Top, capacitance: two nets at 323 and 309 fF against 300 fF. Sign-off extracts the slow corner with 12% more
  capacitance than the flow estimates, so the flow repairs to 0.255 pF.
- Top, setup in ``func``, ``capture`` and ``bist``: -1.43 ns from ``scan_in`` into the partitions. The port delay
  counts from the top's mean latency (about 5 ns), which the one-period crossing bound ignored. Outside shift
  ``scan_en`` keeps every scan input out of use, so that crossing now has a two-period bound with its reason.
- Top, global route: crowding at the mouths of the 40 um channels; soft placement blockages now fill them.
- Top scan stitching stopped when a chain's last clock group held only synchronizer first stages; such groups
  join a neighbouring chain.

Results
-------

Sign-off WNS in ns; TNS is 0 everywhere. ``func``, ``capture`` and ``bist`` agree at each corner.

============ ==================== ======================== =======================
level        mode                 setup slow / typ / fast  hold slow / typ / fast
============ ==================== ======================== =======================
fre_channel  func, capture, bist  0.629 / 1.177 / 1.443    0.231 / 0.151 / 0.076
fre_channel  shift                7.478 / 7.975 / 8.254    0.231 / 0.151 / 0.076
swingle_fre  func, capture, bist  0.395 / 1.050 / 1.150    0.290 / 0.183 / 0.111
swingle_fre  shift                0.821 / 1.050 / 1.150    0.290 / 0.183 / 0.111
============ ==================== ======================== =======================

============================ ======================= =======================
figure                       fre_channel             swingle_fre
============================ ======================= =======================
die                          1459.2 x 747.2 um       7117.9 x 890.8 um
utilization                  55.8%                   80.8% (partitions as macros)
cell area                    355,383 um2             376,158 um2
router DRC                   0                       0
antenna                      0                       0 (688 diodes beside the partitions' pins)
SRAM clock lead              0.53 to 0.57 ns         0.64 ns
clock latency / skew         2.42 / 0.48 ns          5.14 / 0.84 ns
port skew                    0.11 ns                 0.31 ns
static IR drop               0.03% (limit 0.6%)      0.64% (limit 1.0%)
power (workload)             17.3 mW                 7.5 mW (partitions by their Liberty)
hold buffers                 1.6% of cell area       11.7% of cell area (limit 10%)
kit DRC, LVS                 pass (DRC 48 minutes)   not run
============================ ======================= =======================

Open: the top's hold buffers sit almost all on the input FIFOs' paths from the entry register to the
clock-gated entries; a 0.05 ns hold margin (11.8%) and hold repair only at global route (12.5%) did not help and
were reverted. The tree builder's skew is not bounded explicitly. The partition's views use nominal wire RC at
every corner, against sign-off's 12% on either side.
