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
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The Python model in `model/` executes the rectangle rule.

## Status

The RTL is **frozen** at commit `dff0f05`: its last change put the reset bypass behind one kit mux cell, for the
top's crossings check (runs/closure-second.rst). Later RTL changes need a reason from a report, a review or a
failing test. The outline was fixed at the freeze from the placed scan netlist at 52% utilization: partition
1,459.2 x 769.86 um, strip 7,086.2 x 913.5 um (doc/plan.rst, Sizing).

Figures below come from the layout of commit `0698fbb`, built by `make gds-fre_channel views gds-swingle_fre`,
and its whole sign-off runs, each from the run named in the last column; `runs/` holds the records.
Both levels are **signed off**: the whole `signoff` run ended SIGNOFF PASS on the partition (28 checks, DRC with
the kit's extra rules and LVS among them) and then on the top (30 checks, its DRC on the kit's main decks only),
runs/signoff-second.rst.

Closed:
- RTL of both levels, complete and at full size; the twelve-run self-checking testbench passes, with coverage
  and the mutant bars met at both levels (partition 28 of 30 and 17 of 20, top 29 of 30 and 17 of 20).
- Synthesis of both levels; netlists and the placed partition proved equal to the RTL.
- Both levels routed to GDS with scan (3 chains per partition, 12 at the top, 1,333 to 1,346 shift cycles),
  lockup latches, clock gates and the SRAM clock pins ahead of the register trees.
- Sign-off's timing and layout groups pass at both levels in every mode (`func`, `shift`, `capture`, `bist`)
  and corner; crossings, equivalence, gate-level simulation and power pass at both levels.
- Hold cells take 0.78% (partition) and 2.46% (top) of the cell area.
- Flat timing across the hierarchy (`make flat-timing`) passes setup and hold in every mode and corner, and the
  `clk` latency of the partitions' and the top's registers stays within 0.3 ns along the strip.
- The kit's antenna deck, made stricter so that a driver that only a higher metal joins does not count as a
  diode, found no marker on the top's GDS with the partitions in it (one run, 27 minutes, not part of
  `make signoff`).
- Gate-level simulations of the routed netlists (`make gate-routed`): scan shift through all 15 chains, no
  unknown control output after reset, BIST passing on all 14 macros and reporting an injected fault.

Open:
- The top's DRC ran without the kit's extra rules (the partition's with them), and the density rules were not
  checked at either level (runs/signoff-second.rst).
- The plan's placed Metal5 trunk for `clk` is not built: the trunk is the tree builder's, with buffers ahead of
  each partition's `clk` and `ring_clk` pins balancing them after the tree (doc/plan.rst, Clock structure).
  The tree builder's skew is not bounded by an option (0.37 ns in the partition, 0.67 ns at the top).
- The partition's timing views and the hand-off SPEF use the nominal wire RC at every corner; sign-off scales
  capacitance by 1.12 and 0.88. Flat timing reads sign-off's own parasitics.
- Surviving mutants, each with its reason, are listed in runs/mutants.rst: 2 of 30 and 3 of 20 in the
  partition's draw, 1 of 30 and 3 of 20 at the top.
- The locked cell counts are twice the requirements' estimates (34,000 and 24,000 against 17,000 and 12,000);
  both levels lie within either, and `signoff/pending` lists the two rows.
- The strict antenna check of the top ran once by hand (no marker) and is not part of `make signoff`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, every mode, slow corner | 115 MHz (8.695 ns) | worst setup slack +0.606 ns (partition), +0.397 ns (top) | runs/signoff-second.rst |
| hold, slow and fast corners | no violation | worst +0.019 ns (partition, shift with its 0.4 ns margin across clocks), +0.089 ns (top), fast corner | runs/signoff-second.rst |
| flat timing across the hierarchy | no violation | worst setup +0.397 ns (slow), hold +0.089 ns (fast) | `make flat-timing` on the whole runs |
| `clk` latency along the strip | group means within 0.3 ns | 0.178 ns (slow) | `make flat-timing` on the whole runs |
| throughput | 16 cycles per row per channel | `cycles_per_row` 16.00 (dense workload) | bench `workload` |
| closed-rectangle latency | 11 cycles from the merge step | 2 cycles in the partition and 7 from `rect_valid` to the stream; 16 cycles from the closing row's last word (bench limit 23) | bench `tap_latency` |
| partition cells | about 17,000 | 15,039 logic cells, 15,655 in all (synthesis, before scan) | `make synth` |
| top's own cells | about 12,000 | 7,660 logic cells, 8,181 in all | `make synth` |
| partition utilization | 52% | 51.7% placed (outline fixed at 51.9%) | `make check-floorplan` |
| channel width | 40 um at most | 39.8 um | `make check-floorplan` |
| scan load | 1,400 shift cycles, chains within 5% | 12 chains of 1,333 to 1,346, shifted on the routed netlist | `make check-floorplan`, `make gate-routed` |
| static IR drop | 0.6% partition, 1.0% top | 0.023% partition, 0.744% top | runs/signoff-second.rst |
| hold buffers | under 10% of cell area | 0.78% partition, 2.46% top | `make check-hold-buffers` |
| coverage | 90% lines and branches | passes at both levels | runs/signoff-second.rst |
| mutants | 26 of 30, 14 of 20 | partition 28 of 30 and 17 of 20, top 29 of 30 and 17 of 20 | runs/mutants.rst |
| DRC, LVS | clean | both levels clean (top on the main decks) | runs/signoff-second.rst |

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

The constraints set no clock-path slew limit (`set_max_transition -clock_path`), so no own check measures one;
sign-off holds clock pins to its own 150 ps at the typical corner.

Other targets: `make synth`, `make place`, `make all` (both levels to GDS, views, reports, pictures and the
floorplan check), `make handoff` (GDS, abstract LEF, Liberty and SPEF per corner, netlist, constraints of every
mode and the scan chain order of both levels, in `build/handoff`), `make gate` (gate-level simulations on the
placed netlists), `make synth-lanes`. Results go to `build/`.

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
