# Beaminster-SF

Beaminster-SF is one slice of the two-tier snoop filter of a chiplet server processor. It takes READ and EVICT
requests from four clusters, tracks each core's copy in a private tier per cluster (four pipelines on eight 256x64
SRAMs), spills evicted entries to a global tier shared by the clusters (four banks on eight 256x128 SRAMs), orders
moves between the tiers in a tracker, back-invalidates the clusters when the global tier evicts, and answers the home
node over a credit-based 128-bit link. It is implemented flat as `beaminster_sf` in ASAP7 at 900 MHz.

<img src="doc/images/routed.png" width="360" alt="Routed revision A: SRAMs along the west, north and south edges, logic and wiring in the centre">

The picture is the routed revision A of run F4, made by `make routed-picture` from the flow's own report, with the
power grid hidden. `make picture` gives the placed design.

**Revision A is not signed off, and revision B is not built to GDS.** The last routed layout is run F4, built by the
flow of 0a52994 (RTL of 16ed8ff, the same as F3's) without its ECO. The whole `signoff` run on it (run S8, with
`--record`) ends in SIGNOFF OPEN, which is not a sign-off. Two checks miss, both open in `signoff/pending`: setup
by 10.8 ps on 4 endpoints behind the private pipelines' issue decision and hold by 0.6 ps at FF on one endpoint
(slack), and 6 data pins over 120 ps, worst 127.7 ps, all on one 110 um net (electrical). Every other check of the
command passes, among them DRC in the deck's judged rules, routing, LVS, equivalence, gate-level simulation, IR
drop and the record. Only SIGNOFF PASS is a sign-off.

Against F3 (run S7: setup -19.1 ps on 12 endpoints, hold -5.9 ps, 19 pins over 120 ps up to 163.8 ps), F4 gains
from two flow changes at global route (0a52994): setup and hold are repaired again after the second transition
repair, which brought global route to -3.8 ps on one endpoint (run G13, against G9's -14.0 ps), and the scan
inputs' hold is repaired with 15 ps more margin, which closed S7's hold miss at `scan_in[7]`. The replay paths that
F3 missed now meet. The clock tree still misses 350 ps and 80 ps (402.3 ps and 97.7 ps at SS on F4), after three
attempts recorded in [runs/f4_clock_tree_rebuild.rst](runs/f4_clock_tree_rebuild.rst). The ECO that would repair
the last timing misses has no detailed route at full size (runs E3 and E4), so `make final` still builds from the
routed database. The records are in [runs/f7_fourth_routed_layout.rst](runs/f7_fourth_routed_layout.rst).

Two RTL changes for the issue decision were tried and not kept. The first (750cee6, reverted in 0c6e6eb) moved the
decision to the last gates and only moved the misses to the cluster port's head register inputs at global route
(run G10). The second gave the check select a register of its own and gained nothing before repair at global route
(run G12: -32.1 ps against -30.1 ps), because the path's time is in the wire from the pipes to the tracker and back
and in the clock gate's early clock; comparing both request sources in the tracker would have added 12,451 cells
and outgrown the outline. The RTL at HEAD is that of F3 and F4.

Revision B has its timing ECO (`make rev-b`), its own limits and sign-off configuration
(`signoff/beaminster_sf_b.toml`) and a size check. Its placement step on F4 adds 964 instances (0.73% of the 3%
allowed) and ends at setup -11.8 ps, hold +2.0 ps and 18 pins over 90 ps on estimated parasitics, and on F4 it is
estimated to need 319 instances (0.26%) to reach its limits (`make report-rev-b-sizing`). B's detailed routing has
not completed on any layout (runs B1 and B2 on F1), so B has no routed timing, GDS or sign-off yet
([runs/b1_revision_b.rst](runs/b1_revision_b.rst)).

The RTL was frozen at 16ed8ff. From that commit on, RTL changes only for a reason from a report, a review or a failing
test, and the commit names it. 750cee6 was such a change, for the setup misses of runs S6 and G9, and 0c6e6eb
reverts it on the report of G10.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests per 1000 cycles, sustained workload | at least 2000 | 2000 | S8 (bench `workload`) |
| Private hit latency | at most 6 cycles | 6 | S8 (bench `latency`) |
| Global lookup latency | at most 10 cycles | 10 | S8 (bench `latency`) |
| Setup WNS at SS with 5% OCV | 0 ps or better | not met: -10.8 ps on 4 endpoints, extracted | S8 on F4 |
| Hold at SS and FF, 5 ps uncertainty | 0 ps or better | not met: -0.6 ps at FF on 1 endpoint, extracted | S8 on F4 |
| Data transition | at most 120 ps | not met: 6 pins over at SS on one 110 um net, worst 127.7 ps | S8 on F4 |
| Clock transition | at most 80 ps | clock pins within the sign-off's 60 ps at TT; SS and FF not read | S8 on F4 |
| Clock insertion delay at SS | at most 350 ps | not met: 402.3 ps, extracted (`make check-clock-tree`) | F4 with the parasitics of S8 |
| Clock skew at SS | at most 80 ps | not met: 97.7 ps, extracted (`make check-clock-tree`) | F4 with the parasitics of S8 |
| Port skew | within 5% of the period of the mean | met | S8 on F4 |
| SLVT share of cells | at most 28% | 14.2% (`make check-cells`) | F4 |
| Hold buffers, share of cell area | under 10% | 3.57%, 7,937 buffers (`make check-cells`) | F4 |
| Static IR drop per rail | within 3% | 2.29% on VDD, 1.99% on VSS | S8 on F4 |
| Starting utilization | 53% | 53% at floorplan, 57% routed | S8 on F4 |
| Cells at synthesis | about 50,000 planned | 103,358 (the plan's size is corrected) | S4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (`make mutants`) | b604aaf |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | S4 |
| Scan chains shift | every chain | 16 of 16 on the final netlist (`make check-scan`) | F4 |
| Revision B, instances added | at most 3% | 319, 0.26%, counted before repair (`make report-rev-b-sizing`); 964, 0.73%, placed by `make rev-b`'s first step on F4 | F4 with the parasitics of S8 |
| Revision B, data pins over 90 ps | none | 1,484 on F4 before B's repair; 18 after B's placement step on F4, estimated | F4 with the parasitics of S8 |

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
rebuilt from the committed files. CI took 15.4 minutes (922 s) from a fresh clone of 899947d with an empty home folder, with
no other run on the machine. Do not run a `check-*` target while flow stages are being rebuilt, because
make then starts the changed stages again beside them. Its placement is not timing-driven and skips repair, so
the full flow's placement (41 minutes in run P11) runs only outside CI.

## Open items

- The clock tree misses its targets: 402.3 ps of insertion delay and 97.7 ps of skew at SS on F4's sign-off
  parasitics (F3: 399.4 ps and 95.5 ps). Three attempts (the tuned tree builder, a distribution built by the flow,
  and the upper levels alone on M6 and M7) estimate 388.9 to 426.6 ps. At the 0.6 ps per um that the trunk takes at
  SS, no tree from the southwest clock pin estimates under about 330 ps (runs/f4_clock_tree_rebuild.rst).
- Setup misses by 10.8 ps on 4 endpoints (S8): `answer_credits` of pipeline 2 from cluster port 2's head register
  through the tracker compare and the issue decision, and the snoop issue line into an SRAM enable of pipeline 3.
  Hold misses by 0.6 ps at FF on `s1_op[9]` of pipeline 0. The path of the issue decision spends about 270 ps on the
  wire from a pipe to the tracker and about 240 ps coming back, and ends at a clock gate whose clock is about 150 ps
  earlier than the registers' (run G12). Two RTL attempts that kept the tracker where it is did not shorten it.
- 6 data pins exceed 120 ps at SS (worst 127.7 ps), all on one 110 um net (S8). The flow's last transition repair
  left none over the limit at global route (G13); routing added the rest, which only the ECO could repair.
- The ECO stage has no detailed route at full size. Its held-wire route left 82,431 violations after iteration 0
  (run E3), and a plain detailed route of the ECO database grew to 43.6 GB at a fifth of iteration 0 and was stopped
  by the kernel (run E4). `make final` therefore builds from the routed database without the ECO.
- Detailed routing of the whole block peaks at 41.0 GB at 10 threads (run R5; R4: 41.8 GB), against the aim of
  about 32 GB. About 37 GB of it does not depend on the thread count, fixing glibc's mmap threshold did not change it
  (run E4), and it grows with the share of iteration 0 that is routed, before any violation appears (R5). Iteration
  0's 33,443 violations are spacing, end-of-line and short markers in the lower layers, 63% of them on M2, none of
  a macro pin class. Routing took 6,646 s on R5 and ended with no violation at iteration 7.
- The drc check ran the deck on 126 of the die's 630 windows, as the sign-off does by default, and does not judge
  17 rules that stock blocks also break (51,438 markers on F4).
- Revision B is not routed, timed on routed wires, filled, streamed or signed off. Its placement step completes on
  F2 and F4, and its route has the same memory limit as the ECO's. Its checks have been run only on their
  broken cases.
- The hand-off views of F4 agree with flat timing within 5 ps or 3% at SS, TT and FF on every port group, 83 of 83
  comparisons (`make check-views` on F4 with the parasitics of S8; F3 also passed). On F2 `apb_prdata[22]` was 19.5 ps early at SS because
  `scan_out[15]` hung on the same flip-flop output and a Liberty arc cannot carry another port's load
  (doc/integration.rst); F3 drives each scan output from a buffer of its own. The views carry no derate and only the late clock-to-output, because `write_timing_model` writes no early
  arc, so a receiver's hold check on them is optimistic by up to 269.5 ps at SS. They turn the reset bounds into
  setup arcs. doc/integration.rst gives the figures to use instead. Revision B has no views, and no shift-mode
  Liberty is written.
- Two control mutants survive: cluster port 1 giving home snoops priority over back-invalidations (the specification
  sets no order there), and bank 1's initialization counter bit 5, whose change writes every row in another order and
  cannot be seen at the pins. The sign-off's proof of it ran out of time.
- The sign-off extraction gives the same parasitics at every corner, because the kit's extraction rules hold one RC
  corner, so FF timing differs from SS only by the cells.
- CI's placement is not timing-driven and skips repair, so the flow's placement repair runs only outside CI.
- The home snoop in the workload comes every 64 cycles. At one every 16 cycles the rate is 1957 (run W6).
- The message model leaves out replay and the global replacement order, and the completion check is shown only by
  its fault run (model/README.rst).
