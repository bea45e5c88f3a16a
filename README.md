# Swingle-FRE

Swingle-FRE is the four-channel fail-rectangle encoder of a memory-tester fail-capture ASIC. Each channel takes a
64-bit fail word per cycle at 115 MHz, turns the fail bitmap of its DUT into rectangles of fails, and the top
sends the closed rectangles of all four channels on one 64-bit AXI4-Stream. It is built in IHP SG13G2 as four
copies of the channel partition `fre_channel` and the top level `swingle_fre`, with 14 SRAMs, full scan and
memory BIST over an IEEE 1149.1 TAP.

![Routed top level after the release 1.1 ECO: four partitions west to east, the top region with its two queue banks at the east end](doc/img/swingle_fre_eco.png)

The pictures in `doc/img/` (this one, [the east end of the ECO'd top](doc/img/swingle_fre_eco_east.png), where the
ECO's cells lie along the south edge, [the 1.0 top](doc/img/swingle_fre.png) and
[the partition](doc/img/fre_channel.png)) are written by `make doc-images` from the routed layouts.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The Python model in `model/` executes the rectangle rule.

## Releases 1.2 and 2.3: rst_n and the crossings

![Release 2.3's top: four partitions west to east, the top region with its two queue banks at the east end](doc/img/swingle_fre_23.png)

The pictures of releases 1.2 and 2.3 ([1.2's partition](doc/img/fre_channel_12.png), [1.2's top](doc/img/swingle_fre_12_eco.png),
[2.3's partition](doc/img/fre_channel_23.png) and this one) are written by `make REV=12 doc-images` and
`make GRADE=125 REV=23 doc-images`.

Release 1.2 is release 1.1 (the 115 MHz part) and release 2.3 is release 2.2 (the 125 MHz grade), each with two
changes to what `rst_n` does at a crossing, laid out anew at both levels in the same outline, ports, pins and pin
order, with the same IDCODE (doc/plan.rst, Releases 1.2 and 2.3):

- A BIST answer that `rst_n` meets on its way to `tck` is delivered as made, and a request that `rst_n` ends
  before its answer is answered as aborted. The status is an answer register in `fre_bist_ctrl`, loaded in the
  edge that raises `start_ack` and not reset, and offered again after `rst_n` while its request is up. Before,
  the reset could leave BIST_STATUS at done 0 and every field 0 with BIST_CTRL reading 0.
- Rows that start from the first ready cycle after `rst_n` meet CTRL.capture_en as it reads, also when CTRL was
  written during the reset: the `clk` copy follows CTRL through a synchronizer of its own until the first
  transfer after the release. Before, they were kept while CTRL read 0.

The patches are `eco/release_1_2.rtl.patch` (on release 1.1's) and `eco/release_2_3.rtl.patch` (on release
2.2's), with a bench patch each that lets a BIST answer be either the aborted one or the run's own result. Two
bench runs beside the locked cases check the change (`tests/gen_reset_cases.py`, `eco/cases`): `rst_n` at every
`clk` cycle across the answer's crossing into `tck` (70 BIST starts, three macros with a stuck bit), and rows from
the first ready cycle after `rst_n` with CTRL.capture_en 0, 1, written during the reset, and through both resets.
Both fail on the RTL of releases 1.1 and 2.2 as the faults predict and pass on 1.2 and 2.3 (`make
reset-runs-before`; runs/release-1.2-2.3.rst). A review of the change's first form found a CTRL write during
`rst_n` reaching `clk` late and an answer that a slow `tck` could lose, both mended in the second form
(doc/design_review.rst, Releases 1.2 and 2.3 review).

Layout: release 1.2's levels by release 1.0's scripts and its top's stream stage by release 1.1's ECO (`make
rev12`, `build/r12`); release 2.3's by release 2.2's scripts (`make rev23`, `build/g125r23`). Seven settings follow
from the first layouts, each for one miss that sign-off or an own check read (doc/plan.rst, Releases 1.2 and 2.3,
Layout): release 1.1's strip for 1.2's top (die area); the ready port's input buffer made a delay cell in its place
by the ECO and held there (1.2, the port's hold and skew); a buffer ahead of `u_channel0`'s `clk` pin in the ECO
(1.2, flat timing's budget of 0.3 ns between group means, 0.318 ns before); a load margin in 1.2's partition;
two delay cells per scan input (2.3's partition, shift hold); in 2.3's balance stage the partitions' ring
clocks raised together, without the setup bound of the first layouts; and a sizing stage after it,
`flow/setup_repair.tcl`, which closes release 2.2's open item of no repair after the balance stage. Releases 1.1,
2.0 and 2.1 still rebuild byte for byte with the changed scripts.

Release runs (runs/release-1.2-2.3.rst, Sign-off runs), each `make rev12` or `make rev23` and then `make
signoff-1.2` or `make signoff-2.3` on a clean clone with an empty build folder of its own, four threads; the
clones' layout files are byte for byte the working build's:

- Release 2.3, `7c7ee74`: **SIGNOFF PASS** on `fre_channel_23` (31 checks: the kit's extra DRC rules in 2,420 s,
  LVS, frozen 4 of 4 against release 2.0's partition, goals 3 of 3 with 15.52 mW and +0.312 ns, record 26 of 26)
  and on `swingle_fre_23` (32 checks: extra DRC rules in 2,151 s, LVS, gate-level simulation 24 of 24, frozen 4 of
  4 against release 2.0's top, goals 4 of 4 with the block at 67.61 mW and +0.337 ns, levels, record 26 of 26),
  and all 24 own steps after them: flat timing 72 of 72 with the 0.2 ns floor (+0.311 ns), clock targets 60 of 60
  (top `clk` spread 0.521 ns at the slow corner, 0.254 ns fast, 0.355 ns typical; `u_channel3`'s `ring_clk` +0.228
  ns from its `clk`), hold cells 1.14% and 3.54%, gate-level runs, triage, boundary timing, stream ready, spares,
  scan inputs, gate test enables, power breakdown, `reset-runs-before` and every fail test. Hold +0.075 ns and
  +0.042 ns, IR drop 0.028% and 0.313%. `make handoff-2.3` wrote the hand-off (114 files, manifest naming
  `7c7ee74`).
- Release 1.2, `111f4e5` (the layout of `151e5af`): **SIGNOFF PASS** on `fre_channel_12` (31 checks: the kit's
  extra DRC rules in 2,012 s, LVS, frozen 4 of 4 against release 1.1's partition, goals, record 26 of 26; +0.519 ns,
  hold +0.037 ns, 16.89 mW) and on `swingle_fre_12` (32 checks: extra DRC rules in 2,034 s, LVS, gate-level
  simulation 24 of 24, mutants, frozen 5 of 5 against its own top before the ECO, goals 6 of 6 with 270 cells
  added, none moved and one resized (the ready delay cell), levels, record 26 of 26; +0.507 ns, hold +0.013 ns,
  the block 75.14 mW), and all 14 own steps after them: flat timing 72 of 72 (group means within 0.254 ns at the
  slow corner), floorplan and scan, hold cells 0.98% and 4.48%, gate-level runs, triage, boundary timing, stream
  ready, `reset-runs-before` and every fail test. IR drop 0.024% and 0.717%. `make handoff-1.2` wrote the
  hand-off (110 files, manifest naming `111f4e5`).

Commits after `7c7ee74` change documents, comments (the balance stage's among them), release 1.2's ECO and its
settings, and the run table's rows of release 1.2; release 2.3's layout files built at `HEAD` are its release
run's, compared byte for byte. Commits after `111f4e5` change documents and one comment in the Makefile.

Open in releases 1.2 and 2.3:
- The TAP tells release 1.2 from 1.1, and 2.3 from 2.2, by nothing: each keeps the IDCODE of the release it
  replaces.
- The bench does not run `tck` periods other than 66.666 ns, a refused answer that `rst_n` meets, or a restart right
  after such an answer; the answer's safety at a slow `tck` rests on the design (an answer made is never loaded
  anew while its request is up), not on a run. No four-state power-up run is in the flow's simulations.
- The sizing stage after release 2.3's balance stage times with its own extraction, which read the one path that
  it mended on the first 2.3 top 0.15 ns more optimistic than sign-off; its 0.45 ns target carries that.
- The buffer ahead of `u_channel0`'s `clk` in release 1.2's ECO is a setting read from one flat timing run, not
  measured by the ECO; it takes 0.020 ns of the hold into `u_channel0` at the fast corner (0.059 ns left in flat
  timing). The balance stage's setup bound (`SETUP_KEEP`) stays in its script, set by no build.

## Release 2.2: power recovery on the 125 MHz grade

![Release 2.2's top: four partitions west to east, the top region with its two queue banks at the east end](doc/img/swingle_fre_22.png)

The pictures of release 2.2 (this one and [the partition](doc/img/fre_channel_22.png)) are written by
`make GRADE=125 REV=22 doc-images` from its layouts.

Release 2.2 is release 2.1's function laid out anew at both levels with clock gates added in the RTL, for the grade
die's second base-layer revision: 10% less power at the dense workload, in release 2.0's outline, ports, pins and
pin order (doc/plan.rst, Release 2.2: power recovery). It reads IDCODE 0x3F4E1001 (version 3, part number 0xF4E1).

- Where the power went in release 2.1: `flow/power_breakdown.py` reads a level's sign-off power run and its
  netlist and sums the power by group, unit of the hierarchy and cell class, with each SRAM's enabled, write and
  read cycles and the flops on free clocks (`make GRADE=125 REV=22 power-breakdown`, with a fail test). The BIST
  engine, idle in the workload, took 11% of the partition on 261 free flops (160 of them the compares' capture
  registers loading the SRAMs' outputs every cycle); the status snapshot and counters took most of the registers
  unit; every SRAM access was one the workload uses.
- The change (`eco/release_2_2.rtl.patch`, on releases 1.1's and 2.1's patches): 15 clock gates in the partition
  (the BIST compares' capture and result registers, the March sequencer, the four status counters, the snapshot in
  `clk` and `ring_clk`) and 8 at the top (the BIST controller's drain count and channel results, its sequencer and
  bank results, the two counters, the snapshot), each of the kit's `sg13g2_slgcp_1` with its test enable on
  `scan_en`, open in reset where its registers have one. Two further gates in the merge were built, judged on the
  routed partition, and dropped for the merge's timing.
- Proof: each changed module against its release 2.1 source from reset, clock gates read as enables
  (`make GRADE=125 REV=22 prove-2.2`, with a fail test); the 2.2 bench patch changes only the expected IDCODE and
  adds checks (counters against the ports, the snapshot following a counter, BIST back to back, and
  `queue_full_seen` read across a memory BIST, which closes release 2.1's open item M5).
- Saved, against release 2.1 (release run of `c743027`, below):

  | | release 2.1 | release 2.2 | goal |
  |---|---|---|---|
  | partition | 18.14 mW | 15.42 mW (-15.0%) | 16.3 mW |
  | top's own cells | 7.75 mW | 5.45 mW | |
  | block with its partitions | 80.30 mW | 67.14 mW (-16.4%) | 72.2 mW |

  In the partition the BIST unit fell by 1.73 mW (estimated 1.21 mW with its share of the tree), the registers
  and ring node by 0.97 mW (estimated 0.70), the clock tree's buffers by 0.84 mW; at the top the BIST
  controller by 1.10 mW, the registers by 0.33 mW and the clock distribution by 0.74 mW (runs/release-2.2.rst).
- Layout: the grade's scripts with four settings of release 2.2's own (the taps 0.5 ns ahead of the partitions,
  repair 15% under each load limit, a delay cell on each partition scan input, 0.4 ns of setup margin in the
  top's repair), each from a fault of an earlier 2.2 layout, and two shapes that the flow scripts now take.
  Releases 2.0 and 2.1 still rebuild byte for byte (`make GRADE=125 REV=21 compare-2.1`, 25 of 25 files).
- Figures of the release run: setup +0.883 ns (partition) and +0.350 ns (top), hold +0.020 ns and +0.082 ns (release
  2.1's top: +0.016 ns); flat timing 72 of 72 with the 0.2 ns setup floor; the top's mean `clk` latency 2.77 ns
  at the slow corner, groups within 0.10 ns, the top's spread 0.53 ns (clock targets 60 of 60); IR drop 0.026%
  (partition) and 0.332% (top).

One `make signoff-2.2` of `c743027` on a clean clone with an empty build folder of its own (not linked to the
working build), four threads, 03:10 to 05:04, rebuilt release 2.0's levels and release 1.1's top from the
committed files, built both 2.2 levels (the same layout files as the working build's), and ended with
**SIGNOFF PASS** on `fre_channel_125lp` (31 checks: the kit's extra DRC rules in 2,794 s, LVS, frozen 4 of 4
against release 2.0's partition, goals 3 of 3, record 26 of 26) and on `swingle_fre_125lp` (32 checks: extra DRC
rules in 2,768 s, LVS, gate-level simulation 24 of 24, frozen 4 of 4, goals 4 of 4 with 67.14 mW and +0.350 ns,
levels, record 26 of 26). Of the 28 own steps, 27 passed (the change's proof, floorplan and scan, hold cells 0.78%
and 4.23%, flat timing 72 of 72, gate-level runs of both routed netlists, triage, boundary timing, stream ready,
clock targets 60 of 60, spares, scan inputs, gate test enables, power breakdown, and their fail tests); the
proof's fail test stopped at its own guard, since its edit of the BIST engine no longer matched the RTL after the
gates were opened in reset. Its edit is mended in `558a023`, where `make GRADE=125 REV=22 prove-2.2
prove-2.2-fails` passes on a clean clone; a release run of that commit is still to be made. `make handoff-2.2`
wrote the hand-off (114 files, manifest naming `c743027`, each level's power by unit). Figures are in
runs/release-2.2.rst, Release run.

Open in release 2.2:
- The release run above must be repeated on a commit with the mended fail test, for the whole target to pass on
  one clean checkout; until then release 2.2 is the layout of `c743027`, signed off at both levels.
- The partition's layout swung widely with small changes: setup from -0.64 to +0.88 ns and the clock tree's
  insertion from 1.40 to 1.92 ns (0.8 mW) across its 2.2 layouts (runs/release-2.2.rst, Layout runs). The
  release's layout met every bar; nothing holds the tree builder's depth.
- No repair follows the top's balance stage, which raises early registers' clocks after routing; the top's setup
  rests on a 0.4 ns margin in its repair (+0.350 ns at sign-off).
- The partition's shift hold is +0.020 ns at the fast corner, from `scan_in[1]` through its delay cell into
  `u_regs.snap_copy[2]`.
- The bench bounds FULL_ROWS only to 0 from the ports; exact values stay with `columns_lists`' model reads. Its
  comparison of STATUS across back-to-back BIST runs was not seen failing alone.
- The change's proof holds `test_en` low; scan of the gated registers is covered by the gate-level shift of every
  chain and by the check that every gate's test enable comes from `scan_en`.
- From release 2.1's bench: its read with STATUS.valid 0 after `ring_rst_n` stops `clk`. Release 2.1's M5 is closed
  by the 2.2 bench (queue_full_seen read across a memory BIST in three runs).

## Release 2.1: metal-only revision of the 125 MHz grade's top

![East end of release 2.1's top: the top region, where the change took its spares in clusters c15_2 and c16_2 above the banks, and c15_0 in the south channel](doc/img/swingle_fre_21_east.png)

The pictures of release 2.1's top (this one and [the whole top](doc/img/swingle_fre_21.png)) are written by
`make GRADE=125 REV=21 doc-images-2.1` from its layout, which the release run made byte for byte the same.

Release 2.1 is commit `8e0da8c`: release 2.0 with a metal-only change of its top, made from the top's spare cells,
for two things the test program needs (doc/plan.rst, Release 2.1):

- IDCODE 0x2F4E1001 (version 2, part number 0xF4E1 for the 125 MHz grade), at `trst_n` and at Capture-DR.
  Releases 1.1 and 2.0 keep 0x1F4E0001; the integration notes give every release's IDCODE.
- Top STATUS bit 2, `queue_full_seen`: set in any `clk` cycle in which the top's rectangle queue is full, held
  until `rst_n`, carried in the status snapshot as idle is, and 0 while STATUS.valid is 0 (doc/interface.rst,
  Queue full flag).

Fourteen spares became four inverters of the ID register, three registers (`queue_full_seen`, `snap_hold[33]`,
`snap_copy[33]`, stitched into scan chains 5, 7 and 10) and seven gates (`flow/metal_eco.tcl`). No cell was added,
removed, moved or resized, fill included; 44 nets were routed again, on Metal2 to Metal4. Metal1 to Metal4 and
Via1 to Via3 change; Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are held, which
sign-off's frozen check against release 2.0's top confirms. The partition is release 2.0's. The RTL and bench
changes are patches (`eco/release_2_1.*.patch`) on top of release 1.1's, applied to copies; the frozen RTL, bench
and the scripts of releases 1.1 and 2.0 stay, and `make signoff` and `make signoff-grade` still rebuild them.

Release 2.0 is rebuilt first and compared with the digests of its layout files: a rebuild from an empty build
folder matched the release in every file but its two GDS streams, which differed only in their dates; the stream
now carries no dates, and 2.0 rebuilds byte for byte (runs/release-2.1.rst, Release 2.0 rebuilt).

One `make signoff-2.1` of `8e0da8c` on a clean clone with an empty build folder of its own rebuilt release 2.0 and
release 1.1 from the committed files, compared 2.0 with its digests (16 of 16 the same), applied the change, and
ended with SIGNOFF PASS on `fre_channel_125` (31 checks, its frozen check against release 1.1's partition) and on
`swingle_fre_125_eco` (32 checks: the kit's extra DRC rules, LVS, equivalence and the RTL check against
the patched RTL, the frozen check against release 2.0's top with goals of no cell added, removed, moved or resized
and 44 nets routed again, levels and the recorded figures), and every own step with its fail test passing,
23 of 23 steps, from 21:31 to 23:40; `make handoff-2.1` then wrote the hand-off with the top as release 2.1's variant
(runs/release-2.1.rst, Release runs).

Open in release 2.1:
- No bench run reads STATUS bit 2 across a memory BIST run with the flag set; equivalence of its next state covers
  it (doc/design_review.rst, M5). Scan capture of the new registers is covered by capture timing alone (M6).
- The used flops' data pin of `snap_copy[33]` has 0.024 ns of hold in the shift mode at the fast corner, a path
  that shift does not use (M2).
- The names of the flops of IDCODE bits 12, 28 and 29 keep the suffix of their old reset value (M9).
- The bench requires bit 2 to be 1 only in the run whose queue it can prove full from the ports (`ready_full`);
  in `backpressure` and `stream_capacity`, which also fill the queue, it checks only that a 1 once read stays.
  Its read with STATUS.valid 0 after `ring_rst_n` stops `clk` while the datapath is idle, which the interface
  note does not state as allowed in normal operation.
- Release 2.0's open items stand: the top's mean `clk` latency 0.06 ns under its target, views against flat on
  paths into a partition, the partition bench's start from random, density left to chip integration.

Release 2.0 below is unchanged, and `make signoff-grade` still rebuilds it.

## Release 2.0: the 125 MHz grade

![Routed top level of the 125 MHz grade: the four partitions west to east, the top region with the banks at the east edge](doc/img/swingle_fre_125.png)

The grade's pictures (this one and [the partition](doc/img/fre_channel_125.png)) are written by `make GRADE=125
doc-images` from the layouts of its release run.

Release 2.0 is commit `e9cd35e`: a new layout of release 1.1's function at `clk` = 8.000 ns (125 MHz, the
tester's 1,000 MT/s after the 8:1 deserializer) in release 1.1's outline and pins, for the same gap in the chip
(doc/plan.rst, 125 MHz grade). Its RTL is release 1.1's; the constraints (`flow/constraints/*_125*.sdc`), router
settings (`flow/*/config_125.mk`), design files (`designs/*_125.json`) and sign-off configurations
(`signoff/fre_channel_125.toml`, `signoff/swingle_fre_125.toml`, held to the locked 125 MHz limits) are the
grade's own, and `make GRADE=125 TARGET` runs any target in `build/g125`. What changed from 1.1, at the cause:

- the top's clock: trunks of `sg13g2_buf_16` repeaters along the south channel from the `clk` and `ring_clk` pins,
  with a tap at each partition pin and taps for the top's registers, and a balance stage on the routed top
  (`flow/clock_balance.tcl`) that adds delay ahead of the early sinks on extracted latencies. Mean latency at the
  slow corner 3.38 to 3.44 ns in every group, within 0.06 ns of each other, against 4.80 to 5.01 ns in release 1.1;
- the top datapath placed by its data flow: the lane FIFOs' storage, the arbiter, the queue and the banks' BIST
  controller between and beside the banks (now at the east edge), the SRAM read registers at the banks' pins, and
  the stream stage over its pins, which removes release 1.1's 7 mm round trip (-0.37 ns at 8.000 ns);
- `m_axis_tready` reaches `ready_seen` through one input cell, now a delay cell that gives the port its hold;
- spare cells in both levels (about 1%, `spare_*`, listed by `make check-spares`), fill breaks at the top for the
  kit's extra DRC rules, and a false path from the scan inputs to `clk` outside shift, with its structural proof.

One `make signoff-grade` of `e9cd35e` on a clean clone ended with SIGNOFF PASS on `fre_channel_125` (30 checks)
and on `swingle_fre_125` (31 checks: the kit's extra DRC rules, the frozen check against release 1.1's top, the
check of levels and the recorded figures compared), and every own step and its fail test passing, 21 of 21
(runs/grade-125.rst, Release runs, run 2); `make handoff-grade` then wrote the grade's hand-off from that run.
The trials that decided the grade are in runs/grade-125.rst, its review in doc/design_review.rst (125 MHz grade),
and its integration figures in doc/integration.rst (125 MHz grade).

Open in release 2.0:
- The top's mean `clk` latency stands 0.06 ns under the 3.5 ns target at the slow corner, and the balance stage
  only adds delay: the latest gated subtree (a lane FIFO entry six levels deep) sets the aim.
- Hold into a partition reads 0.02 ns more optimistic through the views than flat (the views carry no derate inside
  the partition); flat timing is the check of those paths, and passes.
- The grade partition's bench is release 1.1's partition bench: with the ECO'd top's RTL around the partition,
  its gate-level runs from a random start flag a stream word at the first clock edge under reset, where the
  simulator's RTL flops take no reset edge at time zero (runs/grade-125.rst).
- Density is left to chip integration, as in release 1.1.

Release 1.1 below is unchanged, and `make signoff` still rebuilds it.

## Release 1.1

Release 1.1 is commit `19c33bf`: release 1.0 with one functional ECO on the routed top, which lands
`m_axis_tready` on a register (`ready_seen`) through its input buffer alone, so every data input of the block is now
registered (doc/interface.rst, Registered ready; doc/plan.rst, Release 1.1 ECO). The stage keeps a copy of the word
it showed and repeats it until the sampled ready says it was taken, so the port trace, latency and throughput are
those of 1.0. The ports, pins, layers and outline are unchanged, and the partitions are release 1.0's.

The change is made as an ECO: the frozen RTL and bench stay, `eco/` holds the RTL and bench patches that make
applies to copies, and `flow/eco_place.tcl` adds 264 cells to the routed 1.0 top with no 1.0 cell moved or resized.
The ECO'd top has its own sign-off configuration (`signoff/swingle_fre_eco.toml`) with the top's locked limits, a
frozen check against the routed 1.0 top and goals on the cells added and nets rerouted. Its fill also breaks the
top's rows every 100 um, which lets the kit's extra DRC rules end on the top (runs/eco-release-1.1.rst).

One `make signoff` of `19c33bf` on a clean clone with an empty build folder rebuilt release 1.0 from the
committed files, applied the ECO, and ended SIGNOFF PASS on the partition (30 checks) and on the ECO'd top
(32 checks, with the kit's extra DRC rules, the frozen check, goals and the recorded figures compared);
every own step passed, and `make handoff` wrote the hand-off of both levels (runs/signoff-release.rst, run 3, the
1.1 release run). The figures below come from that run where they name it.

Signed off at both levels: function and coverage, mutants, synthesis and equivalence, timing in the four modes
and three corners, DRC with the kit's extra rules, LVS, antenna, power and static IR drop, and the project's own
checks. Still open: fill and density (left to chip integration) and the items listed under Status.

Release 1.0 is commit `c736246`, signed off in run 2 of runs/signoff-release.rst with the top on the kit's main
DRC decks only. `make signoff-swingle_fre` still signs off its top.

## Status

The RTL is **frozen** at commit `dff0f05`: its last change put the reset bypass behind one kit mux cell, for the
top's crossings check (runs/closure-second.rst). Later RTL changes need a reason from a report, a review or a
failing test. Release 1.1 changes the top's output stage by a patch in `eco/` applied to a copy, and the
frozen RTL stays as it was. The outline was fixed at the freeze from the placed scan netlist at 52% utilization: partition
1,459.2 x 769.86 um, strip 7,086.2 x 913.5 um (doc/plan.rst, Sizing), and the specification's limits now hold
both dies to it as a goal.

Releases 1.2 and 2.3 mend what `rst_n` does at two crossings (above). Both are **signed off** at both levels in
their release runs (1.2: `111f4e5`, 2.3: `7c7ee74`), with every own step passing, and their hand-offs are written.
They are the releases of the 115 MHz part and the 125 MHz grade that carry the mend; `make signoff` and `make
signoff-2.2` still build releases 1.1 and 2.2, whose records below stand as they were.

Release 2.2, the grade's power recovery, is **signed off** at both levels in the release run of `c743027`
(above), with 27 of its 28 own steps passing; the proof's fail test is mended in `558a023`, whose release run is
still to be made.

Release 2.1, the metal-only revision of the grade's top, is **signed off** in its release run of `8e0da8c`
(above), with the partition of release 2.0.

The 125 MHz grade, release 2.0, is **signed off** at both levels in its own release run of `e9cd35e` (above);
the Closed and Open lists below are release 1.1's.

Both levels are **signed off** in the 1.1 release run of `19c33bf` (above). Its partition is the layout
first signed off on `7319821` (runs/signoff-third.rst), rebuilt unchanged, and its top is that layout's top with
the ECO.

Closed:
- RTL of both levels, complete and at full size, with the ECO's patch at the top; the twelve-run self-checking
  testbench passes, four of its runs followed by the ECO's ready runs (ready low after each word, alternating
  ready, long stalls with the queue full, ready low across each reset), with coverage and the mutant bars met at
  both levels (partition 28 of 30 and 19 of 20, top 29 of 30 and 17 of 20, in the 1.1 release run).
- Synthesis of both levels; netlists and the placed partition proved equal to the RTL, and the ECO'd top to the
  patched RTL's synthesis.
- `m_axis_tready` reaches only `ready_seen` and its clone, through its input buffer, in every mode and corner
  (`make stream-ready`, which fails on release 1.0's top).
- Both levels routed to GDS with scan (3 chains per partition, 12 at the top, 1,333 to 1,379 shift cycles),
  lockup latches, clock gates and the SRAM clock pins ahead of the register trees.
- Sign-off's timing and layout groups pass at both levels in every mode (`func`, `shift`, `capture`, `bist`)
  and corner; crossings, equivalence, gate-level simulation and power pass at both levels.
- Hold cells take 0.96% (partition) and 3.12% (top) of the cell area.
- Flat timing across the hierarchy (`make flat-timing`) passes setup and hold in every mode and corner, and the
  `clk` latency of the partitions' and the top's registers stays within 0.3 ns along the strip.
- The partition's and the top's timing views and SPEF carry each corner's own capacitance and the kit's via
  resistance; on paths out of a partition they agree with flat timing within 0.02 ns (`make boundary-timing`).
- Gate-level simulations of the routed netlists (`make gate-routed`): scan shift through all 15 chains, no
  unknown control output after reset, BIST passing on all 14 macros and reporting an injected fault.

Open:
- Density is not checked at either level and is left to chip integration, which fills the die.
- The plan's placed Metal5 trunk for `clk` is not built: the trunk is the tree builder's, with buffers ahead of
  each partition's `clk` and `ring_clk` pins balancing them after the tree (doc/plan.rst, Clock structure).
  The partition's tree is bounded to 0.2 ns at the tree stage, but its routed registers still spread over
  0.36 ns; the top's tree is unbounded (0.6 to 0.8 ns), since the bound was out of reach there.
- On paths into a partition the views differ from flat timing by up to 0.15 ns at the slow corner and 0.03 ns
  at the fast one; flat timing is the check of those paths.
- Surviving mutants, each with its reason, are listed in runs/mutants.rst: 2 of 30 and 1 of 20 in the
  partition's draw, 1 of 30 and 3 of 20 at the top.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, every mode, slow corner | 115 MHz (8.695 ns) | worst setup slack +0.572 ns (partition), +0.284 ns (top, `ready_seen` to `m_axis_tdata[30]`) | runs/signoff-release.rst, run 3 |
| hold, slow and fast corners | no violation | worst +0.060 ns (partition, shift with its 0.4 ns margin across clocks), +0.049 ns (top, `m_axis_tready` to `ready_seen`), fast corner | runs/signoff-release.rst, run 3 |
| flat timing across the hierarchy | no violation | worst setup +0.307 ns (slow), hold +0.075 ns (fast) | `make flat-timing` in runs/signoff-release.rst, run 3 |
| `clk` latency along the strip | group means within 0.3 ns | 0.207 ns (slow), 0.033 ns (fast) | `make flat-timing` in runs/signoff-release.rst, run 3 |
| throughput | 16 cycles per row per channel | `cycles_per_row` 16.00 (dense workload) | bench `workload` |
| closed-rectangle latency | 11 cycles from the merge step | 2 cycles in the partition and 7 from `rect_valid` to the stream; 16 cycles from the closing row's last word (bench limit 23) | bench `tap_latency` |
| partition cells | about 17,000 (ceiling 34,000) | 15,039 logic cells synthesized; 19,425 placed | `make synth`; runs/signoff-release.rst |
| top's own cells | about 12,000 (ceiling 24,000) | 7,925 logic cells synthesized (7,660 in 1.0); 17,531 placed | ECO synthesis; runs/signoff-release.rst, run 3 |
| whole block | about 80,000 cells as placed | 95,231 placed (top and four partitions), 68,081 logic cells | runs/signoff-release.rst, run 3 (doc/plan.rst, Size) |
| die area (goal) | 1,123,500 um2 partition, 6,474,000 um2 top | 1,123,380 um2, 6,473,280 um2 | runs/signoff-release.rst, run 3 |
| partition utilization | 52% | 51.7% placed (outline fixed at 51.9%) | `make check-floorplan` |
| channel width | 40 um at most | 39.8 um | `make check-floorplan` |
| scan load | 1,400 shift cycles, chains within 5% | 12 chains of 1,333 to 1,379, shifted on the routed netlist | `make check-floorplan`, `make gate-routed` |
| static IR drop | 2% per rail at 1.25 x dense-workload power (locked: 0.6% partition, 1.0% top at the workload) | at the workload: partition VDD 0.028%, VSS 0.027%; top VDD 0.814%, VSS 0.276%; both levels together x 1.25: VDD 1.05%, VSS 0.38% | runs/signoff-release.rst, run 3 |
| hold buffers | under 10% of cell area | 0.96% partition, 3.12% top | `make check-hold-buffers` in runs/signoff-release.rst, run 3 |
| coverage | 90% lines and branches | passes at both levels | runs/signoff-release.rst, run 3 |
| mutants | 26 of 30, 14 of 20 | partition 28 of 30 and 19 of 20, top 29 of 30 and 17 of 20 | runs/signoff-release.rst, run 3; runs/mutants.rst |
| DRC, LVS | clean | both levels clean, the kit's extra rules included | runs/signoff-release.rst, run 3; runs/eco-release-1.1.rst |
| stream ready | registered like every data input | `m_axis_tready` reaches only `ready_seen` and its clone through its input buffer, every mode and corner | `make stream-ready` in runs/signoff-release.rst, run 3 |
| grade: clock, every mode, slow corner | 125 MHz (8.000 ns) | worst setup +0.636 ns (partition), +0.318 ns (top) | runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: hold, slow and fast corners | no violation | +0.055 ns (partition), +0.016 ns (top, a shift path between two lanes' FIFO registers, fast) | runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: flat timing | no violation; group means within 0.3 ns | worst setup +0.319 ns (slow), hold +0.015 ns (fast); means within 0.058 ns | `make flat-timing` in runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: clock structure (plan) | mean latency at most 3.5 ns, groups within 0.15 ns, top spread 0.6 ns (slow) | 3.38 to 3.44 ns; 0.058 ns; 0.517 ns (60 of 60 targets met at every corner) | `make check-clock-tree` in runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: stream ready | registered like every data input | `m_axis_tready` reaches only `ready_seen` through its one input cell, every mode and corner | `make stream-ready` in runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: power, IR drop | locked IR limits 0.6% and 1.0% | 18.14 mW, 0.024% (partition); 80.70 mW, VDD 0.375% and VSS 0.241% (top) | runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: cells placed | spares counted apart | 19,300 + 216 spares (partition), 19,122 + 216 spares (top) | `make check-spares` in runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: hold cells | under 10% of cell area | 0.73% partition, 3.13% top (delay cells counted) | `make check-hold-buffers` in runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: DRC, LVS, frozen footprint | clean; release 1.1's ports, pins, pin order and outline | both levels clean, the kit's extra rules included (top 3,182 s); frozen 4 of 4 at both levels | runs/grade-125.rst, release run 2 (`e9cd35e`) |
| grade: spare cells | about 1% per level | 216 in 18 clusters per level (1.12%, 1.13%) | `make check-spares` in runs/grade-125.rst, release run 2 (`e9cd35e`) |
| 2.1: metal-only change | spare cells only; Via4 and above and every base layer held | 14 spares used, no cell added, removed, moved or resized, 44 nets routed again on Metal2 to Metal4; frozen 11 of 11, goals 7 of 7 | runs/release-2.1.rst, release run (`8e0da8c`) |
| 2.1: release 2.0 rebuilt | byte for byte | 16 of 16 layout files the same as the digests | `make GRADE=125 REV=21 compare-2.0` in the release run (`8e0da8c`) |
| 2.1: clock, every mode, slow corner | 125 MHz (8.000 ns) | worst setup +0.318 ns (top), +0.636 ns (partition); the change's worst new path +3.53 ns (`make change-paths`) | release run (`8e0da8c`); change paths in runs/release-2.1.rst |
| 2.1: hold, slow and fast corners | no violation | +0.016 ns (top, release 2.0's path), +0.055 ns (partition); the change's least +0.024 ns (`make change-paths`) | release run (`8e0da8c`); change paths in runs/release-2.1.rst |
| 2.1: flat timing and clock structure | as 2.0 | 72 of 72 (setup +0.320 ns, hold +0.016 ns); clock targets 60 of 60 | `make flat-timing`, `make check-clock-tree` in the release run (`8e0da8c`) |
| 2.1: power, IR drop | locked IR limits | 80.30 mW; VDD 0.367%, VSS 0.246% (top) | runs/release-2.1.rst, release run (`8e0da8c`) |
| 2.1: scan | 1,400 shift cycles, chains within 5% | chains 5, 7 and 10 at 285 flops, the rest at 284; every chain shifted on the 2.1 netlist | `make check-floorplan`, `make gate-routed` in the release run (`8e0da8c`) |
| 2.1: spare cells left | on their grid and share | 202 in 18 clusters (1.06%), 14 used listed by name | `make check-spares` in the release run (`8e0da8c`) |
| 2.2: power at the dense workload (goal) | partition 16.3 mW, block 72.2 mW | 15.42 mW (-15.0%), 67.14 mW (-16.4%) | release run of `c743027`; runs/release-2.2.rst |
| 2.2: setup (goal), every mode, slow corner | at least 0.2 ns at each level | +0.883 ns (partition), +0.350 ns (top) | release run of `c743027` |
| 2.2: hold, slow and fast corners | no violation; the top's +0.016 ns not thinner | +0.020 ns (partition), +0.082 ns (top) | release run of `c743027` |
| 2.2: flat timing and clock structure | 0.2 ns setup floor; clock targets of the plan | 72 of 72 (setup +0.352 ns); top mean 2.77 ns, groups within 0.10 ns, top spread 0.53 ns (60 of 60) | `make flat-timing`, `make check-clock-tree` in the release run of `c743027` |
| 2.2: IR drop | locked: 0.6% partition, 1.0% top | 0.026% (partition), 0.332% (top) | release run of `c743027` |
| 2.2: the change proved | equal to release 2.1 from reset | 4 of 4 modules | `make GRADE=125 REV=22 prove-2.2` |
| 2.2: release 2.1 rebuilt | byte for byte | 25 of 25 layout files the same as the release run's | runs/release-2.2.rst, Release 2.1 rebuilt |
| 2.3: the mend | the runs fail on 2.2's RTL and pass | `bist_answer_reset` and `capture_reset` pass; on 2.2's RTL done 0 and rows kept with CTRL 0 | `make GRADE=125 REV=23 reset-runs-before`; runs/release-1.2-2.3.rst |
| 2.3: power (goal) | partition 16.3 mW, block 72.2 mW | 15.52 mW, 67.61 mW | release run of `7c7ee74`; runs/release-1.2-2.3.rst |
| 2.3: setup (goal), hold | at least 0.2 ns; no violation | +0.312 ns and +0.337 ns; hold +0.075 ns and +0.042 ns | release run of `7c7ee74` |
| 2.3: flat timing, clock structure | 0.2 ns setup floor; clock targets of the plan | 72 of 72 (setup +0.311 ns); clock targets 60 of 60 (top spread 0.521 ns slow, `u_channel3`'s `ring_clk` +0.228 ns) | release run of `7c7ee74` |
| 2.3: IR drop | locked: 0.6% partition, 1.0% top | 0.028%, 0.313% | release run of `7c7ee74` |
| 1.2: the mend | the runs fail on 1.1's RTL and pass | as 2.3's; on 1.1's RTL done 0 from offset 10,302 and rows 0 to 8 kept with CTRL 0 | `make REV=12 reset-runs-before` in the release run of `111f4e5` |
| 1.2: clock, hold | 115 MHz (8.695 ns); no violation | setup +0.519 ns (partition), +0.507 ns (top); hold +0.037 ns and +0.013 ns; die 7,086.24 x 913.5 um | release run of `111f4e5` |
| 1.2: flat timing, ECO | group means within 0.3 ns; the ECO's frozen goals | 72 of 72, means within 0.254 ns; 270 cells added, 0 moved, 1 resized, 372 nets routed again | release run of `111f4e5` |
| 1.2: power, IR drop | locked IR limits | 16.89 mW, block 75.14 mW; 0.024%, 0.717% | release run of `111f4e5` |

## Running

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3
with pytest, the machine's `signoff` command, and the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs the model's unit tests (with the stream stage's), the bench with coverage and mutants under sign-off at
both levels, the ECO's patched RTL and bench with coverage under the ECO'd top's configuration, release 2.1's
patched RTL and bench with coverage under its own configuration, the partition
through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), equivalence of the placed netlist with the RTL, early sign-off of both levels and
the floorplan check, each check also on a broken input where it is the project's own. It took 13 min 57 s on 15
cores with an empty home folder for commit `865734f` ("ci: 15 passed, 0 failed").

Sign-off is the machine's `signoff` command, configured in `signoff/` for each level; only its SIGNOFF PASS
signs a level off. `make signoff` rebuilds both levels of release 1.0 from the committed files to GDS, applies the
ECO to the top (`make eco`: the patched RTL, its synthesis, the ECO stage and the ECO'd top's GDS in
`build/eco`), runs `signoff` on the partition and then on the ECO'd top (whose check of levels reads the
partition's run), and then the project's own checks of what `signoff` does not measure, each also on a broken
input:

- `make check-floorplan`: utilization, keep-outs, pin sides, macro orientation, channel widths (40 um at most),
  routing layers, and the scan chains' count, lengths (1,400 at most) and balance (within 5%);
- `make check-hold-buffers`: hold cells under 10% of each level's cell area;
- `make flat-timing`: both levels' final netlists and sign-off parasitics timed together in every mode and
  corner, and the `clk` latency of the partitions' and the top's registers along the strip;
- `make gate-routed`: scan shift through every chain, the four-state reset check and BIST with and without an
  injected SRAM fault, on the routed netlists.
- `make triage` (flow/timing_triage.py): the worst paths of every mode and corner of both sign-off runs,
  grouped by unit, port, crossing, SRAM pin, scan and reset class, with their hold cells and repeaters;
- `make boundary-timing`: the top timed with the partition's views against flat timing on every path through
  the partitions' pins (a report, not a pass or fail);
- `make stream-ready`: every endpoint and cell that `m_axis_tready` reaches, in every mode and corner of the top's
  sign-off, must be `ready_seen` or its clone and the port's input buffer, with the timer's path lines kept.

`make drc-extra` runs sign-off's DRC alone with the kit's extra rules on the ECO'd top, as a run of its own.

The 125 MHz grade: `make grade` builds both levels in `build/g125`, `make signoff-grade` runs sign-off on
`fre_channel_125` and `swingle_fre_125` and every own step in grade mode (with the grade's own `make
check-clock-tree`, `make check-spares` and `make check-scan-inputs`, each also on a broken input), after building
release 1.1's top for the frozen check, and `make handoff-grade` writes the grade's hand-off; `make GRADE=125
TARGET` runs any other target there. The grade's top passes through the clock balance stage
(`flow/clock_balance.tcl`, `build/g125/swingle_fre/balance.odb`) between detailed routing and the finish step. CI also runs the grade's lock and design checks and its early sign-off of
both levels.

Release 2.1: `make signoff-2.1` (`make GRADE=125 REV=21 signoff`) rebuilds release 2.0 and compares it with the
digests in `eco/release_2_0.digests` (`make GRADE=125 REV=21 compare-2.0`, with its fail test), applies the
metal-only change (`make rev21`: `flow/metal_eco.tcl` on the rebuilt 2.0 top, its GDS and views, and the patched
RTL's synthesis in `build/g125/rev21`), signs off `fre_channel_125` and `swingle_fre_125_eco`, and runs every own
check of the grade on the 2.1 top in `build/g125/rev21`; the spare check then lists the used spares with what
each became. `make handoff-2.1` writes the hand-off with the top as release 2.1's variant and the change's records
(`metal_change/`: spares used and left, layers changed and held, nets routed again, the 2.0 comparison).
`make GRADE=125 REV=21 change-paths` gives the slack into every register the change touches, on 2.0 and 2.1.

Releases 1.2 and 2.3: `make signoff-1.2` (`make REV=12 signoff`, in `build/r12`) builds release 1.1's levels in the
release folder for the partition's frozen check, both levels of release 1.2 and the ECO of its top, signs off
`fre_channel_12` and `swingle_fre_12` under the locked limits of the 115 MHz part and runs every own check of
release 1.1, with `make reset-runs-before` (the two runs that check the change, on release 1.1's RTL, must fail).
`make signoff-2.3` (`make GRADE=125 REV=23 signoff`, in `build/g125r23`) does the same for `fre_channel_23` and
`swingle_fre_23` under the locked 125lp limits, with every own check of release 2.2 but its proof, and release
2.0's levels and release 1.1's top built for the frozen check and the stream-ready fail test. `make handoff-1.2`
and `make handoff-2.3` write their hand-offs.

The constraints set no clock-path slew limit (`set_max_transition -clock_path`), so no own check measures one;
sign-off holds clock pins to its own 150 ps at the typical corner.

Other targets: `make synth`, `make place`, `make all` (both levels to GDS, views, reports, pictures and the
floorplan check), `make gate` (gate-level simulations on the placed netlists), `make synth-lanes`,
`make synth-units` (cells per first-level unit). `make handoff`, after `make signoff`, writes what chip
integration receives into `build/handoff`: for each level the GDS, abstract LEF, Liberty and SPEF per corner,
netlist, constraints of every mode, scan chain order, and the reports of the whole sign-off runs (timing per
mode and corner, power, IR drop per rail with the feed points and the current through each) and of the routed gate-level simulations, with
a manifest naming each file's run and commit. It fails and writes nothing if a report is missing or was made
from another layout. Results go to `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers (frozen at release 1.0) |
| `eco/` | the RTL and bench patches of releases 1.1 to 2.3, the bench runs of releases 1.1 and 1.2/2.3 that follow a locked run, the 1.1 runs' generator, the ECO'd top's design file, and the digests of releases 2.0 and 2.1 |
| `designs/` | design files of the grade's levels and of releases 2.1 to 2.3 and 1.2 |
| `tb/`, `tests/` | the top-level testbench, its vector generator, the vectors, the generator of the runs of releases 1.2 and 2.3, the model's unit tests |
| `model/` | the reference model |
| `flow/` | floorplan generator, power grids, scan scripts, flow settings by level, constraints by mode |
| `signoff/` | sign-off configuration of both levels with the specification's limits |
| `tools/` | everything that names the tools, with their versions |
| `doc/` | specification, interface, review |
| `runs/` | the run table and the records of runs that decided something |
