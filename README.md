# Swingle-FRE

Swingle-FRE is the four-channel fail-rectangle encoder of a memory-tester fail-capture ASIC. Each channel takes a
64-bit fail word per cycle at 115 MHz, turns the fail bitmap of its DUT into rectangles of fails, and the top
sends the closed rectangles of all four channels on one 64-bit AXI4-Stream. It is built in IHP SG13G2 as four
copies of the channel partition `fre_channel` and the top level `swingle_fre`, with 14 SRAMs, full scan and
memory BIST over an IEEE 1149.1 TAP.

![Routed top level: four partitions west to east, the top region with its two queue banks at the east end](doc/img/swingle_fre.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst). The Python model in `model/` executes the rectangle rule.

## Status

Figures below come from commits `a3d20f6` (bench, placement) and `eafefcd` (routed layout), with `LANES` = 8,
from the runs named in the last column; `runs/` holds the records. The design is **not signed off**: no whole
`signoff` run has passed at either level.

Closed:
- RTL of both levels, complete and at full size, with the twelve-run self-checking testbench passing, and the
  coverage and mutant bars met.
- Synthesis of both levels; each netlist and the placed partition proved equal to the RTL.
- Constraints in four modes (`func`, `shift`, `capture`, `bist`); early sign-off passes on both levels.
- Both levels routed to GDS. Sign-off's timing and layout groups pass at both levels in every mode and corner
  (setup, hold, slew, capacitance, clocks, placement, routing, antennas, grid, IR drop). The partition passes the
  kit's DRC and LVS.
- Gate-level simulations on the routed netlists: scan shift through every chain, no unknown control output after
  reset, BIST passing on all 14 macros and reporting an injected fault.

Open:
- The top's hold buffers take 11.7% of its cell area, over the 10% target (runs/routing-first.rst).
- The first whole `signoff` run of the partition (runs/signoff-channel-first.rst) passed 25 checks, DRC and LVS
  among them, and failed crossings (the scan stitch ends a chain group on a synchronizer's first stage), the
  partition's own mutant draw (24 of 30) and gatesim (a bench assumption, since fixed). Its misses stand in
  `signoff/pending`.
- DRC and LVS of the top, and a whole `signoff` run of the top.
- Flat timing across the hierarchy and the own checks of insertion delay and skew along the strip: not written.
- The tree builder's skew is not bounded explicitly; the partition's views use nominal wire RC at every corner.
- Two surviving mutants of the "all" draw and three of control logic have no test from the ports
  (runs/mutants.rst).
- RTL freeze is not declared, so the outline is still sized by the flow from 52% utilization.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock, every mode | 115 MHz (8.695 ns) | worst setup slack +0.629 ns (partition), +0.395 ns (top), slow corner | runs/routing-first.rst |
| placed timing, every mode, both levels | WNS no worse than -0.43 ns | WNS 0, TNS 0 in `func`, `shift`, `capture`, `bist` | runs/placement-lanes8.rst |
| hold, slow and fast corners | no violation | worst +0.076 ns (partition), +0.111 ns (top), fast corner | runs/routing-first.rst |
| throughput | 16 cycles per row per channel | `cycles_per_row` 16.00 (dense workload) | bench `workload` |
| closed-rectangle latency | 11 cycles from the merge step | 2 cycles in the partition and 7 from `rect_valid` to the stream; 16 cycles from the closing row's last word (bench limit 23) | bench `tap_latency` |
| partition cells | about 17,000 | 15,094 logic cells, 15,693 in all (synthesis, before scan) | runs/lanes.rst |
| top's own cells | about 12,000 | 7,603 logic cells, 8,126 in all | runs/lanes.rst |
| partition utilization | 52% | 53.4% placed, 55.8% routed | runs/placement-lanes8.rst, runs/routing-first.rst |
| channel width | 40 um at most | 39.8 um | runs/placement-lanes8.rst |
| scan load | 1,400 shift cycles, chains within 5% | 12 chains of 1,339 to 1,340, shifted on the routed netlist | gate-scan-swingle_fre |
| static IR drop | 0.6% partition, 1.0% top | 0.03%, 0.64% | runs/routing-first.rst |
| hold buffers | under 10% of cell area | 1.6% partition, 11.7% top (missed) | runs/routing-first.rst |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | runs/mutants.rst |
| DRC, LVS | clean | partition clean; top not run | runs/signoff-channel-first.rst |

## Running

The project needs the IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3
with pytest, the machine's `signoff` command, and the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs the model's unit tests, the bench with coverage and mutants under sign-off at both levels, the partition
through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), equivalence of the placed netlist with the RTL, early sign-off of both levels and
the floorplan check, each check also on a broken input where it is the project's own. It takes about 11 minutes
on 15 cores.

Other targets: `make synth`, `make place`, `make all` (both levels to GDS, views, reports, pictures and the
floorplan check), `make gate` (gate-level simulations), `make synth-lanes`. Results go to `build/`.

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
