Release 2.1: metal-only change on the 125 MHz grade's top
==========================================================

Release 2.1 takes fourteen spare cells of release 2.0's routed top into use for IDCODE 0x2F4E1001 and top STATUS
bit 2 (the plan, Release 2.1). This record gives the rebuild of release 2.0 that the change starts from, the
change itself, the checks on the 2.1 top and the release run.

Release 2.0 rebuilt
-------------------

Release 2.0's release run (``e9cd35e``) reused the working build's layouts, so its layout was rebuilt from an empty
build folder with four threads (``make GRADE=125 gds views pictures``, 7 minutes) on a clean clone of ``c75af17``,
whose layout inputs are those of ``e9cd35e``, and compared with the files of that release run's hand-off manifest,
which the build cache still held.

- Both levels' DEF, netlists (routed and synthesized), chain lists and the partition's views were the same byte for
  byte.
- Both GDS differed, and only in the dates of the stream's library and structure headers: with those records
  zeroed, each had the same digest as the released file. The stream writer put the time of writing there.

The fix: ``flow/gds_pins.py``, which writes every level's final GDS, now writes no dates (``36cad95``). A second
rebuild from another empty build folder then gave the same bytes as the first in every file, GDS included.
Release 2.0's layout is the released one; its two GDS files of the release run differ from a rebuild in their
dates alone, and the rebuilt files are the ones that release 2.1 starts from. Their digests are in
``eco/release_2_0.digests`` (written by ``make GRADE=125 REV=21 release-2.0-digests`` in that second rebuild), and
``make GRADE=125 REV=21 compare-2.0`` compares any rebuild with them:

.. code-block:: text

   same build/g125/fre_channel/final.gds
   ...
   same build/g125/swingle_fre/final.gds
   layout compare: 16 same, 0 differ or missing, of 16

The check fails on copies with one byte of the top's DEF changed, another date in the partition's stream and the
top's chain list missing (``make GRADE=125 REV=21 compare-2.0-fails``).

The change
----------

``flow/metal_eco.tcl`` on the rebuilt 2.0 top, four threads, 40 seconds. Its report (``eco_report.txt``):

.. code-block:: text

   spare spare_c5_0_inv0 (sg13g2_inv_4) becomes inverter, shift input of IDCODE bit 12
   spare spare_c5_0_nand0 (sg13g2_nand2_2) becomes inverter (B tied high), IDCODE bit 12 to bit 11
   spare spare_c5_0_nand1 (sg13g2_nand2_2) becomes inverter (B tied high), shift input of IDCODE bit 29
   spare spare_c5_0_nor0 (sg13g2_nor2_2) becomes inverter (B tied low), IDCODE bit 28 to bit 27
   spare spare_c15_2_flop0 (sg13g2_sdfrbpq_1) becomes register u_top_regs.queue_full_seen
   chain: u_datapath.u_queue.write_count\[0\]$_DFFE_PN0P_ -> spare_c15_2_flop0 -> u_datapath.u_queue.pending_bank$_DFFE_PN0P_ (clk)
   spare spare_c16_2_flop0 (sg13g2_sdfrbpq_1) becomes register u_top_regs.snap_hold[33]
   chain: u_bist_ctrl.u_march.check_addr\[7\]$_DFF_PN0_ -> spare_c16_2_flop0 -> u_top_regs.snap_hold\[9\]$_DFFE_PP_ (clk)
   spare spare_c15_0_flop0 (sg13g2_sdfrbpq_1) becomes register u_top_regs.snap_copy[33]
   chain: u_top_regs.u_node.run_length\[2\]$_DFFE_PN0P_ -> spare_c15_0_flop0 -> u_top_regs.u_node.out_step\[0\]$_DFFE_PN0P_ (ring_clk)
   ... (two multiplexers, three NAND gates, the a21oi and the inverter of the plan's table)
   nets routed again: 44 (14 of them new)
   metal ECO: 14 spare cells used, no cell added, removed, moved or resized

Thirty nets of release 2.0 changed pins (21 design nets and nine of the clusters' tie nets) and fourteen are new,
as the plan counted. Detailed routing ended with no violation and the antenna check with none.

Three tries decided how the router keeps to the held masks:

============================================= ============================================= =========================
try                                           result                                        cause
============================================= ============================================= =========================
``set_routing_layers -signal Metal2-Metal4``  77,915 violations, 5,033 nets routed anew     the detailed router routes
                                                                                            anew every net with wire
                                                                                            above its top layer
flow's layers, Metal5 and TopMetal1 given no  routed clean; 15 of the 44 nets on Via4 and  the detailed router left
room in global routing                        Metal5                                        the guides' layers
flow's layers, the 44 nets held to Metal2 to  routed clean; no net on a held layer; only   kept (flow/metal_eco.tcl,
Metal4 by the router's own command            the 44 nets changed                           tools/hooks)
============================================= ============================================= =========================

Layers that changed, from ``flow/mask_changes.py`` on the start and final DEF (``masks.txt``): Metal1 to Metal4 and
Via1 to Via3, in the 44 nets alone (Metal1 through the Via1 landings at pins). Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 are held, and so are the power grid on every layer, every cell and the fill. No layer below
Via4 could be held as well.

Sign-off's frozen check against the rebuilt 2.0 top:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
         ports, pins, pin_order, outline, base_layers: 0 changes
         layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44 (at most 44)

Paths of the change
~~~~~~~~~~~~~~~~~~~

Slack into every register that the change touches, flat with the partitions, on 2.0 and 2.1
(``make GRADE=125 REV=21 change-paths``, ns; "-" where 2.0 had no path, since the spare's pins were tied). The 2.1
figures come from the working build's sign-off parasitics of the layout before ``4c5dd63`` renamed two of the new
nets; the wiring is the release run's:

======================= ====== =============== =============== =============== ===============
endpoint                mode   setup slow 2.0  setup slow 2.1  hold fast 2.0   hold fast 2.1
======================= ====== =============== =============== =============== ===============
IDCODE bit 11           func   61.940          61.942          0.142           0.153
IDCODE bit 12           func   61.933          61.934          0.144           0.161
IDCODE bit 27           func   62.065          62.068          0.144           0.154
IDCODE bit 28           func   61.603          61.603          0.143           0.144
IDCODE bit 29           func   62.018          62.019          0.144           0.159
queue_full_seen         func   -               6.209           -               0.316
snap_hold[33]           func   -               3.533           -               0.303
snap_copy[33]           func   -               6.085           -               0.624
STATUS read bit 2       func   28.920          27.997          0.291           0.294
chain 7 link (new flop) shift  -               37.954          -               0.216
chain 10 link           shift  -               38.005          -               0.202
chain 5 link            shift  -               37.664          -               0.276
after each new flop     shift  38.1 to 38.5    37.2 to 37.7    0.175 to 0.203  0.279 to 0.408
======================= ====== =============== =============== =============== ===============

The ``tck`` paths of the ID register run at 66.7 ns. The worst new ``clk`` path, ``queue_full_seen`` to
``snap_hold[33]`` over 420 um, keeps 3.5 ns at the slow corner. The least new hold is ``snap_copy[33]``'s data in
the shift mode at the fast corner, 0.024 ns, a path that shift never uses (its scan enable selects SCD) and that
sign-off times all the same.

Sign-off runs before the release
--------------------------------

A whole sign-off run of the 2.1 top in the working build (``signoff run signoff/swingle_fre_125_eco.toml``) passed
every check up to and including mutants: equivalence and the RTL check against the patched RTL's synthesis,
bench (17 of 17) and coverage, gate-level simulation (24 of 24), crossings (the new ``snap_hold[33]`` to
``snap_copy[33]`` path listed as qualified), frozen (11 of 11), timing (setup +0.318 ns, hold +0.016 ns) and
power. It was stopped in its DRC after 110 minutes: the partition's GDS in the working build had been rewritten
without dates after the partition's own sign-off run, so its record no longer matched, the top's DRC took the
partition's contents in (a merged GDS of 195 MB against 162 MB for release 2.0) and its LVS ended in error on
the partition's record. The release run signs the partition off first, which removes both.

The top's recorded figures (runs/signoff.csv, rows ``swingle_fre_125_eco``), which sign-off's record check
compares with, were written by two runs with ``--record`` on the 2.1 layout in the working build: bench, size,
placement, routing, power, slack, exceptions, constrained, sdc and clocks; then levels and power, with the
partition's GDS of release 2.0's hand-off (the file that its recorded run read) in place, so that the top's
power includes the partitions' as in a whole run (80.30 mW; the top alone 7.75 mW).

Release runs
------------

Each is ``make signoff-2.1`` and then ``make handoff-2.1`` on a clean clone of the commit with an empty build
folder of its own, not linked to the working build, and four threads.

- ``865734f``: release 2.0 was rebuilt and compared (16 of 16 the same), and the change applied; the partition's
  sign-off then failed its frozen check alone (``frozen.start: there is no file build/fre_channel/final.def``),
  since the 2.1 target did not build release 1.1's layout, which the partition's frozen check reads. Stopped;
  ``1c2f47f`` builds it.
- ``1c2f47f``: stopped in the partition's sign-off once a check of the record found that runs/signoff.csv held
  no row for the 2.1 top, so the top's sign-off would fail its record check; ``1a9d819`` adds the rows.
- ``1a9d819``: stopped after two minutes, when the scan input check's fail test on the working build found the
  2.1 netlist holding the fill and antenna cells (309,144 instances against 18,627), which the stage wrote with
  ``write_verilog`` from the database; ``4c5dd63`` leaves the cells without a signal pin out, as the finish step
  does, and names the new bit nets with escaped brackets (design review M8). The DEF is the same but for those
  two names; equivalence, the gate-level runs, the spare check and the scan input check and its fail test passed
  again on it.
- ``4c5dd63``: stopped after the builds, since ``release-top`` called make with ``GRADE=`` but kept ``REV=21``
  from the command line (``REV=21 needs GRADE=125``); ``8e0da8c`` clears both.
- ``8e0da8c``, the release run of 2.1: ``make signoff-2.1`` from 21:31 to 23:40 (129 minutes), every step passed,
  23 of 23, and ``make handoff-2.1`` wrote the hand-off (116 files, ``MANIFEST.json`` naming ``8e0da8c``, tree
  clean, the top as the variant ``swingle_fre_125_eco``, the change's records in ``swingle_fre/metal_change/``).
  The 2.1 DEF and netlist are those of the working build byte for byte. Excerpts of the logs in
  ``build/g125/signoff``:

  .. code-block:: text

     pass compare-2.0                layout compare: 16 same, 0 differ or missing, of 16
     SIGNOFF PASS fre_channel_125: 31 passed; not applicable: rebuilt, levels, faults
        setup_slack_ns=0.63596 hold_slack_ns=0.054763 power_mw=18.136
     SIGNOFF PASS swingle_fre_125_eco: 32 passed; not applicable: rebuilt, faults
        PASS  frozen       11 of 11 items passed
        PASS  goals        7 of 7 items passed
        PASS  levels       1 of 1 items passed
        PASS  record       26 of 26 items passed
        PASS  lvs          11 of 11 items passed, 1265 s
        PASS  drc          3 of 3 items passed, 3294 s
        setup_slack_ns=0.31794 hold_slack_ns=0.015913 power_mw=80.297 ir VDD 0.367%, VSS 0.246%
     flat timing: 72 passed, 0 failed            (setup +0.320 ns slow, hold +0.016 ns fast)
     clock tree: 60 passed, 0 failed             (top mean 3.441 ns slow, group means within 0.058 ns)
     PASS hold_buffers swingle_fre: 965 cells, 3.13% (limit 10%)
     PASS spares swingle_fre: 202 cells in 18 clusters, 1.06% of 19122 other cells, 14 used cells apart
     STREAM READY CHECK PASSED; SCAN INPUTS PASS; floorplan 34 passed, 0 failed
     gate-routed: SCAN PASS 12 chains and 3 chains, XCHECK PASS, BIST PASS (and with the injected fault)

  The fail tests of every own check passed: compare-2.0, floorplan, hold buffers, flat timing, gate level,
  triage, stream ready, clock tree, spares and scan inputs. The top's timing, power and clock figures equal
  release 2.0's but for the new registers: the change moved neither the worst setup path (a lane FIFO path,
  +0.318 ns) nor the worst hold path (+0.016 ns, shift, fast).
