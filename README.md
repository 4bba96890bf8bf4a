# Beaminster-SF

Beaminster-SF is one slice of the two-tier snoop filter of a chiplet server processor. It takes READ and EVICT
requests from four clusters, tracks each core's copy in a private tier per cluster (four pipelines on eight 256x64
SRAMs), spills evicted entries to a global tier shared by the clusters (four banks on eight 256x128 SRAMs), orders
moves between the tiers in a tracker, back-invalidates the clusters when the global tier evicts, and answers the home
node over a credit-based 128-bit link. It is implemented flat as `beaminster_sf` in ASAP7 at 900 MHz.

<img src="doc/images/routed.png" width="360" alt="Routed revision A: SRAMs along the west, north and south edges, logic and wiring in the centre">

The picture is the routed revision A of run F8, drawn from its final database with the power grid hidden, as
`make routed-picture` draws it from the flow's own report. `make picture` gives the placed design.

**Revision A is signed off: the whole `signoff` run on run F8 (run S12, with `--record`) ends in SIGNOFF PASS**, with
28 checks passed and none pending. F8 is the flow of 93da207 (RTL of 16ed8ff) built to GDS with its ECO, which is a
stage of the chain (`make final` builds from the ECO's database). The ECO repaired the last timing and transition
misses of the routed database with 3 Vt swaps in place and 3 buffers, and routed the 27 nets that it changed with
every other wire kept, the 1,718 clock nets among them (run E14). S12 measured setup +3.1 ps at SS, hold +2.5 ps at
FF, no data pin over 120 ps, 0 routing violations, shorts or opens, a clean deck and trace, IR drop 2.29% and port
skew 50.4 ps. A fresh clone of 7ff08c7 with an empty build folder rebuilt revision A to GDS with `make grt` and
`make final` (run F9, 9,417 s of stages): every database, the netlist and the DEF are byte for byte F8's, and the
GDS differs only in the dates of its record headers. Its whole sign-off (run S13) also ends in SIGNOFF PASS.

The ECO's route holds the wires near the nets that it routes as special wires. Until 93da207 it made each held box
with its ends in it and gave it the shape NONE, which the router extends by half its width at both ends, so every
held line end and corner stood outward of the real wire: that left the 13 corner spacing markers of run S9 and
stalled revision B's route. The boxes now take the shape COREWIRE, and a check with the router's checker follows
the route ([runs/f9_held_wire_shapes.rst](runs/f9_held_wire_shapes.rst)). The project's own clock tree check still
misses on F8 with S12's parasitics: insertion 402.3 ps and skew 97.7 ps at SS against 350 ps and 80 ps, and clock
transition 117.3 ps at the inputs of 14 leaf buffers and 2 SRAM clock pins against 80 ps. These are open in
`signoff/pending`; the sign-off's own clock checks pass.

Two RTL changes for the issue decision were tried and not kept. The first (750cee6, reverted in 0c6e6eb) moved the
decision to the last gates and only moved the misses to the cluster port's head register inputs at global route
(run G10). The second gave the check select a register of its own and gained nothing before repair at global route
(run G12: -32.1 ps against -30.1 ps), because the path's time is in the wire from the pipes to the tracker and back
and in the clock gate's early clock; comparing both request sources in the tracker would have added 12,451 cells
and outgrown the outline. The RTL at HEAD is that of F3 to F8.

Revision B has its timing ECO (`make rev-b`), its own limits and sign-off configuration
(`signoff/beaminster_sf_b.toml`) and a size check. B was built from an empty build folder in a fresh clone at
53e31f1 (run B11, 12,472 s of stages). **Revision B's whole sign-off at its own limits (run S19 on run B11, with
`--record`) ends in SIGNOFF OPEN: 27 checks pass (the lock check does not apply in that clone, which has no lock
folder beside it), and the only open item is the electrical check's slew on the
16 clock pins of the frozen clock tree over B's 90 ps** (up to 117.8 ps, revision A's clock transition miss, which
B may not change; `signoff/pending` gives the reason). B is therefore not signed off. S19 measured setup +3.2 ps
at SS and hold +0.8 ps at FF with 10 ps of uncertainty, no routing violation, short or open, a clean trace, IR
drop 2.29%, and B equivalent to A's netlist with its logic, clock tree, pins and outline unchanged. B adds 1,175
instances to A's 124,668 (0.94% of the 3% allowed, `make check-eco-size`).

<img src="doc/images/routed_b.png" width="360" alt="Routed revision B: the same floorplan and clock tree as revision A, with B's added cells and rerouted nets">

The picture is the routed revision B of run B11, drawn from its final database with the power grid hidden, as
`make routed-picture-b` draws it from B's final stage's report.

B's chain: its placement step repairs at B's limits on A's final database, keeps the clocked registers and clock
gates at their size and moves new cells off the frozen clock wires; its route runs in four regions; revision A's
ECO then runs on B's routed database with the tree frozen; and a last stage repairs setup by Vt swaps in place on
the extraction of the routed wires, which keep every wire (9 swaps on B11). The route's check keeps a marker only
if the checker finds it again on the router's own grid in a box centred on it, and strips, with each marker's nets,
the signal nets beside it, which cleared the short of run S14; B's route stages drop the copies of the port pins'
access points that each routing session adds, which had grown B's database to 3.8 GB
([runs/b4_revision_b_rebuild.rst](runs/b4_revision_b_rebuild.rst),
[runs/b3_revision_b_closure.rst](runs/b3_revision_b_closure.rst), and for B's first route
[runs/b2_revision_b_route.rst](runs/b2_revision_b_route.rst)).

The RTL was frozen at 16ed8ff. From that commit on, RTL changes only for a reason from a report, a review or a failing
test, and the commit names it. 750cee6 was such a change, for the setup misses of runs S6 and G9, and 0c6e6eb
reverts it on the report of G10.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests per 1000 cycles, sustained workload | at least 2000 | 2000 | S12 (bench `workload`) |
| Private hit latency | at most 6 cycles | 6 | S12 (bench `latency`) |
| Global lookup latency | at most 10 cycles | 10 | S12 (bench `latency`) |
| Setup WNS at SS with 5% OCV | 0 ps or better | met: worst slack +3.1 ps, extracted | S12 on F8 |
| Hold at SS and FF, 5 ps uncertainty | 0 ps or better | met: worst slack +2.5 ps at FF, +20.0 ps at SS, extracted | S12 on F8 |
| Data transition | at most 120 ps | met: no pin over | S12 on F8 |
| Clock transition | at most 80 ps | not met: 117.3 ps at SS and FF, 115.2 ps at TT, 16 of 17,251 clock network pins over (`make check-clock-tree`) | F8 with the parasitics of S12 |
| Clock insertion delay at SS | at most 350 ps | not met: 402.3 ps, extracted (`make check-clock-tree`) | F8 with the parasitics of S12 |
| Clock skew at SS | at most 80 ps | not met: 97.7 ps, extracted (`make check-clock-tree`) | F8 with the parasitics of S12 |
| Port skew | within 5% of the period of the mean | met: 50.4 ps | S12 on F8 |
| SLVT share of cells | at most 28% | 14.2% (`make check-cells`) | F8 |
| Hold buffers, share of cell area | under 10% | 3.58%, 7,939 buffers (`make check-cells`) | F8 |
| Static IR drop per rail | within 3% | 2.29% on the worse rail, 106.0 mW | S12 on F8 |
| Starting utilization | 53% | 53% at floorplan, 57% routed (33,273 um2 of cells and macros) | P6; F8 |
| Cells at synthesis | about 50,000 planned | 103,358 (the plan's size is corrected) | S4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (`make mutants`) | S12 |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.1% of branches | S12 |
| Scan chains shift | every chain | 16 of 16 on the final netlist (`make check-scan`) | F8 |
| Revision B, instances added | at most 3% | 1,175, 0.94% of 124,668 (`make check-eco-size`) | B11 |
| Revision B, setup at SS, 33 ps uncertainty | 0 ps or better | met: worst slack +3.2 ps, extracted | S19 on B11 |
| Revision B, hold at SS and FF, 10 ps uncertainty | 0 ps or better | met: worst slack +0.8 ps at FF, +14.8 ps at SS, extracted | S19 on B11 |
| Revision B, data transition at most 90 ps | none over | met: no data pin over | S19 on B11 |
| Revision B, clock transition at most 80 ps | none over | not met: the frozen tree's 16 clock pins, up to 117.8 ps, which the sign-off also holds to 90 ps (pending) | S19 on B11 |
| Revision B, routing and LVS | no violation, short or open | met | S19 on B11 |
| Revision B, clock tree and cells frozen, equivalence to A | unchanged | met: 0 of 1,716 clock drivers and 0 of 1,718 clock nets changed; equivalent | S19 on B11, `make check-eco-size` |
| Revision B, SLVT share and hold buffers | at most 28%, under 10% | 14.4%; 3.58% of cell area (`make check-cells-b`) | B11 with the parasitics of S19 |
| Revision B, insertion and skew at SS | unchanged from A | 403.6 ps and 96.2 ps, A's within 1.5 ps (`make check-clock-tree-b`) | B11 with the parasitics of S19 |
| Revision B, scan chains shift | every chain | 16 of 16 on B's final netlist (`make check-scan-b`) | B11 |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | Flow stages; each restarts from the saved database of the stage before and reruns only when its inputs change. `final` writes the filled database, DEF, netlist, SPEF and GDS of the ECO's database |
| `make eco` | The timing ECO on the routed database, part of the chain to GDS: extraction in its own session, Vt swaps in place, then buffers for what is left, incremental global route, and detailed routing of the changed nets only, with every other wire held as fixed shapes, then the router's checker on the routed window and a route again of the nets of any marker |
| `make rev-b` | Revision B, the timing ECO at B's limits on A's final database, through its own routing, a timing ECO on its routed wires, a setup stage of Vt swaps in place on their extraction, fill and GDS in `build/rev_b` |
| `make rev-b-checks`, `make signoff-b`, `make handoff-b`, `make check-views-b` | B's own checks (added instances, cell shares, clock tree, scan), B's sign-off, and B's views and their comparison with flat timing, on B's sign-off parasitics |
| `make report-hold-cells`, `make report-rev-b-sizing` | Hold cells by endpoint class, and what revision B would have to add, on a routed database |
| `make handoff` | The hand-off views of a revision in `<build>/handoff`: GDS, netlist, abstract LEF, Liberty of the `func` and `shift` modes and SPEF at SS, TT and FF, and a resolved SDC for each mode (`HANDOFF_BUILD=build/rev_b` for revision B) |
| `make check-views` | Compares each Liberty view with flat timing of the same database on every port group, and the shift-mode views on the scan ports, within 5 ps or 3%, after its broken case |
| `make integration-tables INTEGRATION_RUN=...` | Writes the figure tables of doc/integration.rst from the hand-off views and their comparison, after its broken cases |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets, after showing that it fails on a broken case |
| `make check-route-markers` | Plants a short and a spacing fault beside nets that the ECO routed and requires the ECO route's check to keep both |
| `make check-cells`, `make check-clock-tree` | SLVT share and hold buffer area, and insertion delay, skew and clock transition at SS, FF and TT, each after its broken case |
| `make check-scan` | Shifts a pattern through every chain of the final netlist, after a broken case |
| `make signoff` | Builds revision A to GDS, runs its whole sign-off, its hand-off views and their comparison, and all the project's own checks, then revision B's sign-off, checks and views (hours, outside CI; not yet run end to end) |
| `make routed-picture`, `make routed-picture-b` | The routed pictures of revisions A and B above, from each final stage's report |
| `make model` | Both Murphi models and their fault runs (outside CI) |

Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone. Everything is
rebuilt from the committed files. CI took 10 minutes (603 s) from a fresh clone of 93ec665 with an empty home folder. Do not run a `check-*` target while flow stages are being rebuilt, because
make then starts the changed stages again beside them. Its placement is not timing-driven and skips repair, so
the full flow's placement (41 minutes in run P11) runs only outside CI.

## Open items

- The clock tree misses its targets: 402.3 ps of insertion delay and 97.7 ps of skew at SS on F8's sign-off
  parasitics (S12; F3: 399.4 ps and 95.5 ps), and 117.3 ps of clock transition at the inputs of 14 leaf buffers on
  one distribution net and at 2 SRAM clock pins. Three attempts (the tuned tree builder, a distribution built by the
  flow, and the upper levels alone on M6 and M7) estimate 388.9 to 426.6 ps. At the 0.6 ps per um that the trunk
  takes at SS, no tree from the southwest clock pin estimates under about 330 ps (runs/f4_clock_tree_rebuild.rst).
- `make signoff` from a clean checkout has not been run end to end in one call, so release 1.0 is not stated. In a
  fresh clone, revision A was rebuilt to F8's layout (run F9) and brought forward to the same final database at each
  later commit that changed its scripts (runs F10 to F13, the last at 53e31f1), and each step of `make signoff` ran
  there on its own: A's at d2ec18d (A's whole sign-off SIGNOFF PASS with S12's figures, run S18; A's views 113 of
  113 rules; every project check passes but the clock tree's, pending), B's at 53e31f1 (B built from its placement,
  run B11; its whole sign-off SIGNOFF OPEN on the pending slew item, run S19; B's checks pass but the clock tree's;
  B's views 113 of 113 rules) ([runs/r1_release_progress.rst](runs/r1_release_progress.rst)).
- Detailed routing of the whole block peaks at 41.0 GB at 10 threads (run R5; R4: 41.8 GB), against the aim of
  about 32 GB. About 37 GB of it does not depend on the thread count, fixing glibc's mmap threshold did not change it
  (run E4), and it grows with the share of iteration 0 that is routed, before any violation appears (R5). Iteration
  0's 33,443 violations are spacing, end-of-line and short markers in the lower layers, 63% of them on M2, none of
  a macro pin class. Routing took 6,646 s on R5 and ended with no violation at iteration 7.
- The drc check ran the deck on 126 of the die's 630 windows, as the sign-off does by default, and does not judge
  17 rules that stock blocks also break (51,451 markers on F8, run S12).
- Revision B is not signed off: its whole sign-off (run S19 on B11) is SIGNOFF OPEN on the electrical check's slew,
  16 clock pins of the frozen tree over 90 ps (up to 117.8 ps), the clock transition miss of A's pending rows,
  which B may not change. B11 was built from an empty build folder at 53e31f1; its first route's repairs, which
  strip the nets beside each confirmed marker, rerouted 933 nets after the first check and peaked at 18.3 GB, under
  the 25.8 GB of its regions ([runs/b4_revision_b_rebuild.rst](runs/b4_revision_b_rebuild.rst)). B's margins are
  thin: setup +3.2 ps at SS and hold +0.8 ps at FF (S19).
- The repair's Vt swaps lose the wires of the nets that they touch (trial T11). B's setup stage therefore makes its
  swaps on a fresh copy of the database; revision A's ECO and B's timing ECO route those nets again, so their
  results are routed with more nets than the swaps needed. `flow/eco.tcl` says so since 2d96165, whose comment
  change reran A's ECO stages (run F12); B's stages ran from B's placement at 53e31f1 (run B11).
- The flow's route check reported false markers along lines of its checker's coarse grid (one M3 track at
  x = 63.18 um and M2 tracks on B), which the sign-off does not flag and which vanish on the router's own grid. Since
  53e31f1 the check keeps a marker only if the checker finds it again on the router's grid in a 10 um box centred on
  it: on B9's first route that dropped 15 of 16 markers and kept the one real short (trial T13,
  [runs/b4_revision_b_rebuild.rst](runs/b4_revision_b_rebuild.rst)). On A's ECO database with a short and a spacing
  fault planted on M2, it kept both (trial T14, `make check-route-markers`); no other kind of fault was planted. A's ECO
  route at 53e31f1 gave F8's databases byte for byte (run F13).
- The hand-off views of F8, with timing models of the `shift` mode, agree with flat timing within 5 ps or 3% at
  SS, TT and FF on every port group and on the scan ports in shift, 113 of 113 rules (`make check-views` on F8 with
  the parasitics of S12, after its broken case failed on its 8 listed rules). The `shift` sessions hold SE of every clock gate low, because OpenSTA passes no clock
  through a gate whose SE is held high, and so they also time the gates' enable checks, which do not exist in shift.
  The views carry no derate and only the late clock-to-output, because `write_timing_model` writes no early arc, so
  a receiver's hold check on them is optimistic; doc/integration.rst gives the margins to add, from tables that
  `make integration-tables` writes from the views. B11's views, built with S19's parasitics
  (`make handoff-b` and `make check-views-b`), pass the same 113 rules; B is not signed off, so they carry its open
  item.
- Two control mutants survive: cluster port 1 giving home snoops priority over back-invalidations (the specification
  sets no order there), and bank 1's initialization counter bit 5, whose change writes every row in another order and
  cannot be seen at the pins. The sign-off's proof of it ran out of time.
- The sign-off extraction gives the same parasitics at every corner, because the kit's extraction rules hold one RC
  corner, so FF timing differs from SS only by the cells.
- CI's placement is not timing-driven and skips repair, so the flow's placement repair runs only outside CI.
- The home snoop in the workload comes every 64 cycles. At one every 16 cycles the rate is 1957 (run W6).
- The message model leaves out replay and the global replacement order, and the completion check is shown only by
  its fault run (model/README.rst).
