# Beaminster-SF

Beaminster-SF is one slice of the two-tier snoop filter of a chiplet server processor. It takes READ and EVICT
requests from four clusters, tracks each core's copy in a private tier per cluster (four pipelines on eight 256x64
SRAMs), spills evicted entries to a global tier shared by the clusters (four banks on eight 256x128 SRAMs), orders
moves between the tiers in a tracker, back-invalidates the clusters when the global tier evicts, and answers the home
node over a credit-based 128-bit link. It is implemented flat as `beaminster_sf` in ASAP7 at 900 MHz.

<img src="doc/images/routed.png" width="360" alt="Routed revision A: SRAMs along the west, north and south edges, logic and wiring in the centre">

The picture is the routed revision A of run F2, made by `make routed-picture` from the flow's own report, with the
power grid hidden. `make picture` gives the placed design.

**Revision A is not signed off, and revision B is not built to GDS.** The last routed layout is run F2, built by the
flow of 4c7e87f without its ECO. The whole `signoff` run on it (run S6) ends in SIGNOFF FAIL: setup misses by
12.2 ps on six SRAM and clock gate enables and hold by 4.9 ps on two scan input endpoints, 9 pins miss their
transition limit and 3 scan outputs have no buffer, the clock trunk breaks 4 width and bend rules of the deck and
leaves 6 routing markers, and the static IR drop is 3.72% against 3%. The clocks item failed only on a pending row
that no longer had a miss under it (port skew now passes), and the record item on the cell area recorded from S5.
LVS, equivalence, gate-level simulation and the other checks pass. Only SIGNOFF PASS is a sign-off. What is open
is listed below and in `signoff/pending`.

Against F1, F2 has 400.9 ps of insertion delay and 97.0 ps of skew at SS instead of 507.2 ps and 138.4 ps, and
7,753 hold cells (3.50% of the cell area) instead of 16,041 (7.03%). The clock tree still misses 350 ps and 80 ps,
after three attempts recorded in [runs/f4_clock_tree_rebuild.rst](runs/f4_clock_tree_rebuild.rst). The ECO that
would repair the last timing misses did not complete its detailed route at full size (run E3), so `make final`
still builds from the routed database. The flow at this commit also keeps the clock trunk at the minimum width and
drives each scan output from a buffer of its own. These two changes rebuild the flow from placement and have not
been routed. The records are in [runs/f5_second_routed_layout.rst](runs/f5_second_routed_layout.rst).

Revision B has its timing ECO (`make rev-b`), its own limits and sign-off configuration
(`signoff/beaminster_sf_b.toml`) and a size check. On F2 it is estimated to need 376 added instances, 0.30% against
the 3% allowed, to repair to its limits (`make report-rev-b-sizing`), but `make rev-b` stopped in its first step on an assertion in
OpenSTA, and B's detailed routing has not completed on any layout (runs B1 and B2 on F1). B therefore has no routed
timing, GDS or sign-off yet ([runs/b1_revision_b.rst](runs/b1_revision_b.rst)).

The RTL is frozen at 16ed8ff. From that commit on, RTL changes only for a reason from a report, a review or a failing
test, and the commit names it.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests per 1000 cycles, sustained workload | at least 2000 | 2000 | S6 (bench `workload`) |
| Private hit latency | at most 6 cycles | 6 | S6 (bench `latency`) |
| Global lookup latency | at most 10 cycles | 10 | S6 (bench `latency`) |
| Setup WNS at SS with 5% OCV | 0 ps or better | not met: -12.2 ps on 6 endpoints, extracted | S6 on F2 |
| Hold at SS and FF, 5 ps uncertainty | 0 ps or better | not met: -4.9 ps at FF on 2 endpoints, extracted | S6 on F2 |
| Data transition | at most 120 ps | not met: 9 pins over at SS, worst `scan_out[10]` at 157.7 ps | S6 on F2 |
| Clock transition | at most 80 ps | clock pins within the sign-off's 60 ps at TT; SS and FF not read | S6 on F2 |
| Clock insertion delay at SS | at most 350 ps | not met: 400.9 ps, extracted (`make check-clock-tree`) | F2 with the parasitics of S6 |
| Clock skew at SS | at most 80 ps | not met: 97.0 ps, extracted (`make check-clock-tree`) | F2 with the parasitics of S6 |
| Port skew | within 5% of the period of the mean | met | S6 on F2 |
| SLVT share of cells | at most 28% | 14.2% (`make check-cells`) | F2 |
| Hold buffers, share of cell area | under 10% | 3.50%, 7,753 buffers (`make check-cells`) | F2 |
| Static IR drop per rail | within 3% | not met: 3.72% on VDD, 3.67% on VSS | S6 on F2 |
| Starting utilization | 53% | 53% at floorplan, 57% routed | S6 on F2 |
| Cells at synthesis | about 50,000 planned | 103,358 (the plan's size is corrected) | S4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (`make mutants`) | b604aaf |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | S4 |
| Scan chains shift | every chain | 16 of 16 on the final netlist (`make check-scan`) | F1 |
| Revision B, instances added | at most 3% | 376, 0.30%, counted before repair (`make report-rev-b-sizing`) | F2 with the parasitics of S6 |
| Revision B, data pins over 90 ps | none | 1,592 on F2 before B's repair | F2 with the parasitics of S6 |

The figures of each run are in [runs/index.rst](runs/index.rst). Figures from placement and global route rest on
estimated parasitics and on the SRAMs' typical-only Liberty, so they are estimates. The plan derives the sizes and
margins in [doc/plan.rst](doc/plan.rst).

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
SIGNOFF PASS is a sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, KLayout with its Python
module (GDS stream-out), Verilator, Icarus Verilog, ImageMagick for the picture, and rumur for the protocol models.
The ASAP7 platform, its fakeram macros and the flow's `def2stream.py` and `generate_klayout_tech.py` are used where
they lie under `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Two lanes side by side: the four-state reset check, the testbench and the mutants through `signoff`; and synthesis, floorplan, a short placement without timing-driven repair in `build/ci/flow`, the floorplan and scan chain check, `signoff --early` on it, and coverage |
| `make bench`, `make coverage`, `make mutants` | The twelve testbench runs, their line and branch coverage, or the mutant runs, through `signoff` (`SIGNOFF_JOBS=N` sets its thread count) |
| `make fourstate` | Icarus simulation in which no control output may be unknown after reset |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | Flow stages; each restarts from the saved database of the stage before and reruns only when its inputs change. `final` writes the filled database, DEF, netlist, SPEF and GDS of the routed database |
| `make eco` | The timing ECO on the routed database: repair and incremental global route, then detailed routing of the changed nets only, with every other wire held as fixed shapes; not yet part of the chain to GDS |
| `make rev-b` | Revision B, the timing ECO at B's limits on A's final database, through its own routing, fill and GDS in `build/rev_b` |
| `make rev-b-checks`, `make signoff-b` | B's own checks (added instances, cell shares, clock tree, scan) and B's sign-off |
| `make report-hold-cells`, `make report-rev-b-sizing` | Hold cells by endpoint class, and what revision B would have to add, on a routed database |
| `make handoff` | The hand-off views of a revision in `<build>/handoff`: GDS, netlist, abstract LEF, Liberty and SPEF at SS, TT and FF, and a resolved SDC for each mode (`HANDOFF_BUILD=build/rev_b` for revision B) |
| `make check-views` | Compares each Liberty view with flat timing of the same database on every port group, within 5 ps or 3%, after its broken case |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets, after showing that it fails on a broken case |
| `make check-cells`, `make check-clock-tree` | SLVT share and hold buffer area, and insertion delay and skew at SS, FF and TT, each after its broken case |
| `make check-scan` | Shifts a pattern through every chain of the final netlist, after a broken case |
| `make signoff` | Builds revision A to GDS, runs its whole sign-off, its hand-off views and their comparison, and all the project's own checks, then revision B's sign-off and checks (hours, outside CI; not yet run end to end) |
| `make routed-picture` | The routed picture above, from the final stage's report |
| `make model` | Both Murphi models and their fault runs (outside CI) |

Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone. Everything is
rebuilt from the committed files. CI took 13.8 minutes from a fresh clone of 9ff783e with an empty home folder, on a
machine that was running other work. Do not run a `check-*` target while flow stages are being rebuilt, because
make then starts the changed stages again beside them. Its placement is not timing-driven and skips repair, so
the full flow's placement (37 minutes) runs only outside CI.

## Open items

- The clock tree misses its targets: 400.9 ps of insertion delay and 97.0 ps of skew at SS on F2's sign-off
  parasitics. Three attempts (the tuned tree builder, a distribution built by the flow, and the upper levels alone
  on M6 and M7) estimate 388.9 to 426.6 ps. At the 0.6 ps per um that the trunk takes at SS, no tree from the
  southwest clock pin estimates under about 330 ps (runs/f4_clock_tree_rebuild.rst).
- Setup misses by 12.2 ps on the snoop issue line into cluster 1's SRAM enables and by 5.7 ps on pipeline 3's
  `replay_valid` into its SRAM enables and a clock gate enable; hold misses by 4.9 ps at FF from `scan_in[7]` (S6).
- The record of run S5 (`runs/signoff.csv`) no longer matches the cell area, since F2 has half the hold cells. It is
  to be taken again on the next layout that is signed off whole.
- The ECO stage routes only the nets that it changed and keeps every other wire as fixed shapes. At full size
  (2,150 nets on R3, run E3) its detailed route left 82,431 violations after the first iteration and was stopped, so
  `make final` still builds from the routed database without the ECO.
- The clock trunk's double width broke 4 rules of the deck on F2. The flow now keeps the trunk at the minimum width,
  not yet routed.
- Scan stitching joined three scan outputs to their chains with no buffer, and two long scan output nets reach
  157.7 ps. The flow now drives each scan output from a buffer of its own, not yet routed.
- Static IR drop is 3.72% on VDD and 3.67% on VSS on F2 against 3% (2.88% on F1). The worst point is an SRAM clock
  chain buffer in a west cluster band. The cause is not analysed.
- Detailed routing of the whole block peaked at 42.1 GB at 10 threads (run R3) and 44.2 GB at 14 (run R2). About
  37 GB of it does not depend on the thread count, so only routing in regions can bring it to 32 GB. Routing took
  9,534 s, of which about 70 minutes were 56 iterations that could not remove the 6 trunk markers.
- Revision B is not routed, timed on routed wires, filled, streamed or signed off. `make rev-b` on F2 stopped in its
  first step on an assertion in OpenSTA's `find_timing_paths`, which passed on F1. Its checks have been run only on
  their broken cases.
- The hand-off views of F1 agree with flat timing within 5 ps or 3% at SS, TT and FF on every port group (`make
  check-views` on F1 with the parasitics of S4, doc/integration.rst). The views carry no derate and only the late
  clock-to-output, because `write_timing_model` writes no early arc, so a receiver's hold check on them is optimistic
  by up to 269.5 ps at SS. They turn the reset bounds into setup arcs. doc/integration.rst gives the figures to use
  instead. On F2 (run S6 parasitics) the APB read data views are up to 19.5 ps early at SS, over the 6.6 ps allowed,
  and every other group passes. Revision B has no views, and no shift-mode Liberty is written.
- Two control mutants survive: cluster port 1 giving home snoops priority over back-invalidations (the specification
  sets no order there), and bank 1's initialization counter bit 5, whose change writes every row in another order and
  cannot be seen at the pins. The sign-off's proof of it ran out of time.
- The sign-off extraction gives the same parasitics at every corner, because the kit's extraction rules hold one RC
  corner, so FF timing differs from SS only by the cells.
- CI's placement is not timing-driven and skips repair, so the flow's placement repair runs only outside CI.
- The home snoop in the workload comes every 64 cycles. At one every 16 cycles the rate is 1957 (run W6).
- The message model leaves out replay and the global replacement order, and the completion check is shown only by
  its fault run (model/README.rst).
