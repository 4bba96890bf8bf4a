# Beaminster-SF

Beaminster-SF is one slice of the two-tier snoop filter of a chiplet server processor. It takes READ and EVICT
requests from four clusters, tracks each core's copy in a private tier per cluster (four pipelines on eight 256x64
SRAMs), spills evicted entries to a global tier shared by the clusters (four banks on eight 256x128 SRAMs), orders
moves between the tiers in a tracker, back-invalidates the clusters when the global tier evicts, and answers the home
node over a credit-based 128-bit link. It is implemented flat as `beaminster_sf` in ASAP7 at 900 MHz.

<img src="doc/images/placement.png" width="300" alt="Placed design: cluster bands on the west edge, global banks along the north and south edges">

The picture is the globally placed revision A (run P4), made by `make picture` from the flow's own report.

**Revision A is not signed off.** The flow ends at global placement, and no whole `signoff` run has been made. What
is open is listed below and in `signoff/pending`. Revision B, the timing ECO, has not been started.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests per 1000 cycles, sustained workload | at least 2000 | 2000 | bench `workload`, 1b34251 |
| Private hit latency | at most 6 cycles | 6 | bench `latency`, 1b34251 |
| Global lookup latency | at most 10 cycles | 10 | bench `latency`, 1b34251 |
| Setup WNS at SS with 5% OCV | 0 ps or better | -58.8 ps, legalized placement, ideal clocks | P4, 5862d71 |
| Hold at SS and FF, 5 ps uncertainty | 0 ps or better | not measured (no clock tree) | |
| Data transition | at most 120 ps | not met: 1324 slew, capacitance and fanout violations at placement, before any repair | P4 |
| Clock transition | at most 80 ps | not measured (no clock tree) | |
| Clock insertion delay, skew | at most 350 ps, 80 ps | not measured | |
| SLVT share of cells | at most 28% | 20.4% at synthesis | P3 |
| Hold buffers, share of cell area | under 10% | not measured | |
| Static IR drop per rail | within 3% | not analysed | |
| Starting utilization | 53% | 53% at floorplan, 55% placed | P4 |
| Cells at synthesis | about 50,000 planned | 103,849 (the plan's size is corrected) | P3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 14 of 20 | signoff `mutants`, 1b34251 |
| Coverage | 90% of lines and branches | not run yet | |

The figures of each run are in [runs/index.rst](runs/index.rst). The plan derives the sizes and margins in
[doc/plan.rst](doc/plan.rst).

## Documents

- [doc/interface.rst](doc/interface.rst): what you see at the ports and registers, the outcomes of requests that meet,
  resets and back-pressure. Verify the block from this.
- [doc/plan.rst](doc/plan.rst): units, pipelines, sizes and margins, clocking, floorplan, power grid and revision B.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover
  them.
- [model/README.rst](model/README.rst): the Murphi models of the protocol and the pipeline.
- [runs/index.rst](runs/index.rst): the table of runs and a record of each run that decided something.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS is a sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
ImageMagick for the picture, and rumur for the protocol models. The ASAP7 platform and its fakeram macros are read
where they lie under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Testbench and mutants through `signoff`, the four-state reset check, the flow through global placement, the floorplan check and `signoff --early` on the placed database |
| `make bench` | The twelve testbench runs on the RTL through `signoff` |
| `make fourstate` | Icarus simulation in which no control output may be unknown after reset |
| `make synth`, `make floorplan`, `make place` | Flow stages; each restarts from the saved database of the stage before and reruns only when its inputs change |
| `make check-floorplan` | Holds the placed design to the floorplan targets, after showing that it fails on a broken case |
| `make model` | Both Murphi models and their fault runs (outside CI) |

Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone. Everything is
rebuilt from the committed files.

## Open items

- The flow stops at global placement: scan stitching, clock tree, routing, GDS and a whole sign-off run are not done,
  and neither are the hand-off views of either revision.
- Three drawn mutants survive (a refetch index bit, the pending-way match from tracker entries, the tracker's snoop
  compare); the bench reaches them only for some tracker entries.
- Coverage has not been run. RTL freeze has not been declared.
- The synthesized design has 103,849 cells against the 50,000 first planned. `TRACKER_ENTRIES` is 32 rather than 24,
  which would be nearest that size, because 24 entries hold the workload below two requests a cycle.
- The home snoop in the workload comes every 64 cycles. At one every 16 cycles the rate is 1957 (run W6).
- The message model leaves out replay and the global replacement order, and the completion check is shown only by
  its fault run (model/README.rst).
