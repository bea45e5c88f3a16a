# Swingle-FRE

Swingle-FRE is the four-channel fail-rectangle encoder of a memory-tester fail-capture ASIC. Each channel takes a
64-bit fail word per cycle at 115 MHz, turns the fail bitmap of its DUT into rectangles of fails, and the top
sends the closed rectangles of all four channels on one 64-bit AXI4-Stream. It is built in IHP SG13G2 as four
copies of the channel partition `fre_channel` and the top level `swingle_fre`, with 14 SRAMs, full scan and
memory BIST over an IEEE 1149.1 TAP.

![Routed top level: four partitions west to east, the top region with its two queue banks at the east end](doc/img/swingle_fre.png)

The pictures in `doc/img/` (this one and [the partition](doc/img/fre_channel.png)) are written by
`make doc-images` from the routed layouts.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The Python model in `model/` executes the rectangle rule.

## Release 1.0

Release 1.0 is commit `c736246`. One `make signoff` of it on a clean clone with an empty build folder rebuilt both
levels from the committed files, and the whole `signoff` run ended SIGNOFF PASS on the partition (30 checks)
and then on the top (31 checks), with the die-area goals and the recorded figures of runs/signoff.csv compared.
Every own step of `make signoff` and then `make handoff` passed (runs/signoff-release.rst, run 2, the release
run). The figures below and in doc/ come from that run.

Signed off at both levels: function and coverage, mutants, synthesis and equivalence, timing in the four modes
and three corners, DRC, LVS, antenna, power and static IR drop, and the project's own checks (floorplan, hold
cells, flat timing across the hierarchy, gate-level scan, reset and BIST on the routed netlists). Still open:
the top's DRC with the kit's extra rules (`signoff/pending`), fill and density (left to chip integration), and
the items listed under Status.

## Status

The RTL is **frozen** at commit `dff0f05`: its last change put the reset bypass behind one kit mux cell, for the
top's crossings check (runs/closure-second.rst). Later RTL changes need a reason from a report, a review or a
failing test. The outline was fixed at the freeze from the placed scan netlist at 52% utilization: partition
1,459.2 x 769.86 um, strip 7,086.2 x 913.5 um (doc/plan.rst, Sizing), and the specification's limits now hold
both dies to it as a goal.

Both levels are **signed off** in the release run of `c736246` (above). It rebuilt the routed DEFs, netlists and
views of the layout first signed off on `7319821` (runs/signoff-third.rst) unchanged, as did an earlier
`make signoff` of `8cbbf39` (run 1 of the same record), and its reports carry the same figures.

Closed:
- RTL of both levels, complete and at full size; the twelve-run self-checking testbench passes, with coverage
  and the mutant bars met at both levels (partition 28 of 30 and 19 of 20, top 29 of 30 and 17 of 20, in the whole
  release run).
- Synthesis of both levels; netlists and the placed partition proved equal to the RTL.
- Both levels routed to GDS with scan (3 chains per partition, 12 at the top, 1,333 to 1,346 shift cycles),
  lockup latches, clock gates and the SRAM clock pins ahead of the register trees.
- Sign-off's timing and layout groups pass at both levels in every mode (`func`, `shift`, `capture`, `bist`)
  and corner; crossings, equivalence, gate-level simulation and power pass at both levels.
- Hold cells take 0.96% (partition) and 3.15% (top) of the cell area.
- Flat timing across the hierarchy (`make flat-timing`) passes setup and hold in every mode and corner, and the
  `clk` latency of the partitions' and the top's registers stays within 0.3 ns along the strip.
- The partition's and the top's timing views and SPEF carry each corner's own capacitance and the kit's via
  resistance; on paths out of a partition they agree with flat timing within 0.02 ns (`make boundary-timing`).
- Gate-level simulations of the routed netlists (`make gate-routed`): scan shift through all 15 chains, no
  unknown control output after reset, BIST passing on all 14 macros and reporting an injected fault.

Open:
- The top's DRC runs the kit's main decks only. A run with the extra rules on the top's GDS ended four of six
  parts with no marker and was stopped after 4 h 11 min with two parts unfinished, and a second run on the
  release layout with a seven-hour time-out had the same two parts running after 3 h 54 min
  (runs/signoff-release.rst); `signoff/pending` lists it.
  Density is not checked at either level and is left to chip integration, which fills the die.
- The plan's placed Metal5 trunk for `clk` is not built: the trunk is the tree builder's, with buffers ahead of
  each partition's `clk` and `ring_clk` pins balancing them after the tree (doc/plan.rst, Clock structure).
  The partition's tree is bounded to 0.2 ns at the tree stage, but its routed registers still spread over
  0.36 ns; the top's tree is unbounded (0.6 to 0.8 ns), since the bound was out of reach there.
- On paths into a partition the views differ from flat timing by up to 0.15 ns at the slow corner and 0.03 ns
  at the fast one; flat timing is the check of those paths.
- `m_axis_tready` is the one data input that is not registered: it reaches the stream's output register and
  the queue's output buffer in the same cycle, as in a plain AXI4-Stream register slice, within its 50% budget
  (doc/integration.rst, Port timing).
- Surviving mutants, each with its reason, are listed in runs/mutants.rst: 2 of 30 and 1 of 20 in the
  partition's draw, 1 of 30 and 3 of 20 at the top.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, every mode, slow corner | 115 MHz (8.695 ns) | worst setup slack +0.572 ns (partition), +0.307 ns (top) | runs/signoff-release.rst |
| hold, slow and fast corners | no violation | worst +0.060 ns (partition, shift with its 0.4 ns margin across clocks), +0.083 ns (top), fast corner | runs/signoff-release.rst |
| flat timing across the hierarchy | no violation | worst setup +0.307 ns (slow), hold +0.083 ns (fast) | `make flat-timing` in runs/signoff-release.rst |
| `clk` latency along the strip | group means within 0.3 ns | 0.212 ns (slow), 0.034 ns (fast) | `make flat-timing` in runs/signoff-release.rst |
| throughput | 16 cycles per row per channel | `cycles_per_row` 16.00 (dense workload) | bench `workload` |
| closed-rectangle latency | 11 cycles from the merge step | 2 cycles in the partition and 7 from `rect_valid` to the stream; 16 cycles from the closing row's last word (bench limit 23) | bench `tap_latency` |
| partition cells | about 17,000 (ceiling 34,000) | 15,039 logic cells synthesized; 19,425 placed | `make synth`; runs/signoff-release.rst |
| top's own cells | about 12,000 (ceiling 24,000) | 7,660 logic cells synthesized; 17,267 placed | `make synth`; runs/signoff-release.rst |
| whole block | about 80,000 cells as placed | 94,967 placed (top and four partitions), 67,816 logic cells | runs/signoff-release.rst (doc/plan.rst, Size) |
| die area (goal) | 1,123,500 um2 partition, 6,474,000 um2 top | 1,123,380 um2, 6,473,280 um2 | runs/signoff-release.rst |
| partition utilization | 52% | 51.7% placed (outline fixed at 51.9%) | `make check-floorplan` |
| channel width | 40 um at most | 39.8 um | `make check-floorplan` |
| scan load | 1,400 shift cycles, chains within 5% | 12 chains of 1,333 to 1,346, shifted on the routed netlist | `make check-floorplan`, `make gate-routed` |
| static IR drop | 2% per rail at 1.25 x dense-workload power (locked: 0.6% partition, 1.0% top at the workload) | at the workload: partition VDD 0.028%, VSS 0.027%; top VDD 0.812%, VSS 0.275%; both levels together x 1.25: VDD 1.05%, VSS 0.38% | runs/signoff-release.rst |
| hold buffers | under 10% of cell area | 0.96% partition, 3.15% top | `make check-hold-buffers` in runs/signoff-release.rst |
| coverage | 90% lines and branches | passes at both levels | runs/signoff-release.rst |
| mutants | 26 of 30, 14 of 20 | partition 28 of 30 and 19 of 20, top 29 of 30 and 17 of 20 | runs/signoff-release.rst, runs/mutants.rst |
| DRC, LVS | clean | both levels clean (top on the main decks) | runs/signoff-release.rst |

## Running

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3
with pytest, the machine's `signoff` command, and the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs the model's unit tests, the bench with coverage and mutants under sign-off at both levels, the partition
through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), equivalence of the placed netlist with the RTL, early sign-off of both levels and
the floorplan check, each check also on a broken input where it is the project's own. It takes about 10 minutes
on 15 cores.

Sign-off is the machine's `signoff` command, configured in `signoff/` for each level; only its SIGNOFF PASS
signs a level off. `make signoff` rebuilds both levels from the committed files to GDS, runs `signoff` on the
partition and then on the top (whose check of levels reads the partition's run), and then the project's own
checks of what `signoff` does not measure, each also on a broken input:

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
  the partitions' pins (a report, not a pass or fail).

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
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/`, `tests/` | the top-level testbench, its vector generator, the vectors, the model's unit tests |
| `model/` | the reference model |
| `flow/` | floorplan generator, power grids, scan scripts, flow settings by level, constraints by mode |
| `signoff/` | sign-off configuration of both levels with the specification's limits |
| `tools/` | everything that names the tools, with their versions |
| `doc/` | specification, interface, review |
| `runs/` | the run table and the records of runs that decided something |
