# Beaminster-SF

Beaminster-SF is one slice of the two-tier snoop filter of a chiplet server processor. It takes READ and EVICT
requests from four clusters, tracks each core's copy in a private tier per cluster (four pipelines on eight 256x64
SRAMs), spills evicted entries to a global tier shared by the clusters (four banks on eight 256x128 SRAMs), orders
moves between the tiers in a tracker, back-invalidates the clusters when the global tier evicts, and answers the
home node over a credit-based 128-bit link. It is implemented flat as `beaminster_sf` in ASAP7 at 900 MHz.

<img src="doc/images/routed.png" width="360" alt="Routed revision A: SRAMs along the west, north and south edges, logic and wiring in the centre">

The picture is the routed revision A of run F17, drawn from its final database with the power grid hidden, as `make
routed-picture` draws it from the flow's own report. `make picture` gives the placed design.

## Status

The design is the RTL of 35d2ee3: four cluster ports, a private pipeline per cluster on two 256x64 SRAMs, four
global banks on two 256x128 SRAMs each, the crossbar, the ordering tracker, the back-invalidation queue, the
credit-based home link and the APB block of [doc/plan.rst](doc/plan.rst), with the behaviour at the ports that
[doc/interface.rst](doc/interface.rst) gives. On it the bench passes 16 of 16 items, gate-level simulation passes,
the mutants 30 of 30 and 19 of 20 in control, and coverage reaches 99.8% of lines and 99.4% of branches (S34 on
revision A).

Revision A is run F17: the RTL of 35d2ee3 laid out by the flow of cfdd4c8. Its whole sign-off (run S34) ended in
SIGNOFF PASS, so revision A is signed off, with setup at +7.5 ps at SS and hold at +2.1 ps at FF. Its clock tree
meets the clock transition target (73.5 ps at SS) and misses the insertion delay and skew targets (394.7 ps and 93.7
ps at SS).

Revision B is not signed off on the current design. Run B14, `make rev-b` at cfdd4c8 (6b872bc from its first swap
stage on) on F17's final database, is built to GDS (8,632 s of stages) and has no sign-off yet. B14 adds 1,248
instances (1.00% of the 3% allowed) and keeps A's clock drivers, clock nets and SRAMs unchanged (`make
check-eco-size`); cells and scan pass. On the flow's own extraction four data pins stay at 90.2 to 92.2 ps, over B's
90 ps. B's sign-off, its clock tree and data transition checks and its views have not run on it. The last signed-off
revision B, run B12 on F15 (sign-off S32), has the RTL of ea26811, which starves cluster requests under a stream of
home snoops of one private set, and F15's clock tree, so it is not a layout of the current design.

Release 1.0 was the design and flow of commit 2bb2677, with the RTL of 16ed8ff. `make signoff` ran there in one call
(run M1, [runs/r2_release_1_0.rst](runs/r2_release_1_0.rst)), and run M2 rebuilt its revision A from an empty build
folder with `make signoff-a` ([runs/r3_revision_a_from_empty.rst](runs/r3_revision_a_from_empty.rst)).

| Revision | Sign-off | Project checks | Hand-off views |
|---|---|---|---|
| A (F17) | **Signed off.** SIGNOFF PASS (run S34), 28 checks passed | Four-state, floorplan, cells and scan pass. The clock tree check meets the clock transition target and fails on insertion delay and skew (pending): see [Open items](#open-items) | `build/flow/handoff`, of F17 with S34's parasitics, 113 of 113 comparison rules |
| B (B14, on F17) | **Not signed off.** Run B14 is built to GDS; its sign-off has not run | Added instances, cells and scan pass; clock tree and data transition not run | Not written for B14 |

`make handoff` and `make handoff-b` build each revision's views in the folders above: the GDS, the netlist, the
abstract LEF, the Liberty of the `func` and `shift` modes and the SPEF at SS, TT and FF, and a resolved SDC for each
mode. [doc/integration.rst](doc/integration.rst) gives the integrator the clock insertion delay at each corner, the
port budgets, the reset order, the supplies and the scan chains. The open items, each with its figures and cause,
are in [Open items](#open-items).

## Revision A

Revision A is run F17, `make final` at cfdd4c8 in the build folder of F16, which reran every stage from the clock
tree on; synthesis, floorplan and placement kept their inputs, so F17 has F16's placement of the RTL of 35d2ee3
(2,191 s, WNS -188.7 ps on the scan enable's paths before the tree). Its stages took 7,801 s at 8 threads: clock
tree 433 s, global route 1,006 s, detailed route 5,040 s (42,764 MB at its peak), the two ECO rounds 1,059 s, Vt
swaps 150 s, finish and stream 113 s. The record is [runs/r8_clock_tree_mend.rst](runs/r8_clock_tree_mend.rst).

- The floorplan keeps the core outline of RTL freeze, 203.688 um by 287.280 um, whatever the cell area, so the die is
  60,655 um2 within the goal of 60,700 um2.
- The clock tree stage mends each clock net whose register or clock gate pins see more than 55 ps at SS on placement
  parasitics, or whose buffer pins see more than 75 ps, and adds no stage behind a clock buffer: register groups get a
  sibling of their driver, and far buffers or whole nets move their driver toward them; only a clock gate's net gets a
  repeater. It then estimates again and sizes up the drivers of the nets still over. Each SRAM clock pin hangs on the
  register tree three levels above its nearest leaf buffer, through a chain of BUFx12f with a buffer for each started
  50 um and at least three, so that an SRAM passes as many buffers as the registers below the same net.
- The ECO is a stage of the chain (`make final` builds from its database) in two rounds. The first repairs the routed
  database on its own extraction with Vt swaps in place and new cells, and routes the changed nets with every other
  wire held. The second (`flow/eco_size.tcl`) only sizes drivers up, within their family and Vt, on the first round's
  routed and extracted wires, routes them the same way, and ends with Vt swaps in place on its own extraction. On F17
  the first round started at WNS -15.9 ps and made 25 Vt swaps and one buffer, for the `scan_en` port, and the second
  made one resize and 29 Vt swaps.

Its sign-off (run S34) measured setup +7.5 ps at SS, hold +2.1 ps at FF (at an SRAM write data input) and +23.6 ps
at SS, no pin over 120 ps, clock slew at register clock pins 50.9 ps at TT against 60 ps, port skew 45.5 ps, 0
routing violations, shorts or opens, a clean deck and trace, IR drop 2.30% and 106.5 mW, and passed.

The ECO's route holds the wires near the nets that it routes as special wires, as boxes of the shape COREWIRE, and a
check with the router's checker follows the route ([runs/f9_held_wire_shapes.rst](runs/f9_held_wire_shapes.rst)).

The RTL was frozen at 16ed8ff. From that commit on, RTL changes only for a reason from a report, a review or a
failing test, and the commit names it: ea26811 mends four pipeline defects, and 35d2ee3 the hold of a private set
while a home snoop waits ([runs/r4_pipeline_mends.rst](runs/r4_pipeline_mends.rst),
[runs/r7_set_stream_snoops.rst](runs/r7_set_stream_snoops.rst)). Two RTL changes for the issue decision were tried
and not kept (750cee6, reverted in 0c6e6eb, and a check select with a register of its own, run G12).

Two trial scripts stand outside the build and CI, because the layout no longer needs them:
`scripts/trial_clock_tree.tcl` (the distribution trials C17 to C21, as of 4028209) and
`scripts/trial_clock_layers.tcl` (run G7, as of c4fcba8).

## Revision B

Revision B is the timing ECO at B's limits (a 90 ps transition limit on every pin, clock pins included, and more
clock uncertainty) on revision A's final database, which keeps A's clock tree, its cells and its wires, A's logic,
pins and outline, and adds at most 3% of instances. Run B14 builds it on F17, whose clock network has no pin over 80
ps at SS ([runs/r8_clock_tree_mend.rst](runs/r8_clock_tree_mend.rst)). B12, the revision B signed off on F15, and
its figures are recorded in [runs/r6_revision_b_on_f15.rst](runs/r6_revision_b_on_f15.rst); F15's tree put two SRAM
clock pins at 88.8 ps at SS, 1.2 ps under B's limit, and F16's at 104.0 ps, over it, which is why B's run on F16
(B13) was stopped.

B's chain: its placement step repairs at B's limits on A's final database, keeps the clocked registers and clock
gates at their size and moves new cells off the frozen clock wires; its route runs in four regions at 8 threads;
revision A's ECO then runs twice on B's routed database with the tree frozen, each round followed by a stage that
repairs on the extraction of its routed wires by Vt swaps in place, which keep every wire. That stage swaps the
driver of each net over the limit to SLVT, which the ECO's repair passes over when the net holds a constant, and
repairs setup again with any undone change held. Ahead of the second round's route, each output port whose wire from
its port buffer leaves it over 90 ps in either mode gets a repeater halfway along the wire. The route's check keeps
a marker only if the checker finds it again on the router's own grid in a box centred on it, and B's route stages
drop the copies of the port pins' access points that each routing session adds
([runs/r6_revision_b_on_f15.rst](runs/r6_revision_b_on_f15.rst), and for the chain's earlier runs
[runs/b4_revision_b_rebuild.rst](runs/b4_revision_b_rebuild.rst),
[runs/b3_revision_b_closure.rst](runs/b3_revision_b_closure.rst) and
[runs/b2_revision_b_route.rst](runs/b2_revision_b_route.rst)).

## Targets

Revision A's figures come from run F17 at cfdd4c8, its sign-off S34 and the project's checks on F17 with S34's
parasitics, unless the table names another run. Revision B has no sign-off figures on F17 yet; B14's own check
figures are in its status above. Sign-off figures are extracted; figures from placement and global route rest on
estimated parasitics, and every figure that touches an SRAM rests on the SRAMs' typical-only Liberty, so those are
estimates.

### Revision A

| Target | Limit | Measured | Run |
|---|---|---|---|
| Requests per 1000 cycles, sustained workload | at least 2000 | 2000 | S34 (bench `workload`) |
| Private hit latency | at most 6 cycles | 6 | S34 (bench `latency`) |
| Global lookup latency | at most 10 cycles | 10 | S34 (bench `latency`) |
| Setup WNS at SS with 5% OCV | 0 ps or better | met: worst slack +7.5 ps | S34 |
| Hold at SS and FF, 5 ps uncertainty | 0 ps or better | met: worst slack +2.1 ps at FF, +23.6 ps at SS | S34 |
| Data transition | at most 120 ps | met: no pin over; worst 112.9 ps at SS in `func`, and 0.12 ns as the sign-off reports it at the port `clu0_snp_data[12]` at SS in `shift` | S34 |
| Clock transition | at most 80 ps | met: 73.5 ps at SS, 70.0 ps at TT, 70.3 ps at FF, none of 17,314 clock network pins over (`make check-clock-tree`) | F17 with the parasitics of S34 |
| Clock insertion delay at SS | at most 350 ps | not met: 394.7 ps (`make check-clock-tree`, pending) | F17 with the parasitics of S34 |
| Clock skew at SS | at most 80 ps | not met: 93.7 ps (`make check-clock-tree`, pending) | F17 with the parasitics of S34 |
| Port skew | within 5% of the period of the mean | met: 45.5 ps | S34 |
| Clock slew at register clock pins, the sign-off's bar | at most 60 ps at TT | met: 50.9 ps, none of 14,750 pins over | S34 |
| Die area, goal of the specification | at most 60,700 um2 | met: 60,655 um2 | S34 |
| SLVT share of cells | at most 28% | 13.9% (`make check-cells`) | F17 |
| Hold buffers, share of cell area | under 10% | 3.27%, 7,312 buffers (`make check-cells`) | F17 |
| Static IR drop per rail | within 3% | 2.30% on VDD, 2.00% on VSS, 106.5 mW | S34 |
| Starting utilization | 53% | 55.3% after placement, within the floorplan check's 53% +- 3% (`make check-floorplan`); 57% routed (final stage) | F17 |
| Cells at synthesis | about 50,000 planned | 104,566 (the plan's size is corrected) | S34 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | S34 |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | S34 |
| Scan chains shift | every chain | 16 of 16 on the final netlist (`make check-scan`) | F17 |
| Views against flat timing | within 5 ps or 3% | 113 of 113 rules (`make check-views`) | F17 with the parasitics of S34 |

### Revision B

Revision B's limits differ from A's in a transition of at most 90 ps on every pin, clock pins included, hold with 10
ps and setup with 33 ps of clock uncertainty, at most 3% of instances added, and A's clock tree, cells and wires
kept. No layout of revision B on the current design has been signed off, so this table has no figures yet; B12's on
F15 are in [runs/r6_revision_b_on_f15.rst](runs/r6_revision_b_on_f15.rst).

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

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off; only its SIGNOFF
PASS is a sign-off), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA, KLayout with its Python module (GDS
stream-out), Verilator, Icarus Verilog, ImageMagick for the picture, and rumur for the protocol models. The ASAP7
platform, its fakeram macros and the flow's `def2stream.py` and `generate_klayout_tech.py` are used where they lie
under `$FLOW_HOME`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Two lanes side by side: the four-state reset check, the testbench and the mutants through `signoff`; and synthesis, floorplan, a short placement without timing-driven repair in `build/ci/flow`, the floorplan and scan chain check, `signoff --early` on it, and coverage |
| `make bench`, `make coverage`, `make mutants` | The twelve testbench runs, their line and branch coverage, or the mutant runs, through `signoff` (`SIGNOFF_JOBS=N` sets its thread count) |
| `make fourstate` | Icarus simulation in which no control output may be unknown after reset |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | Flow stages; each restarts from the saved database of the stage before and reruns only when its inputs change. `final` writes the filled database, DEF, netlist, SPEF and GDS of the ECO's last database |
| `make eco` | The timing ECO on the routed database, part of the chain to GDS, in two rounds. The first: extraction in its own session, Vt swaps in place, then buffers for what is left, incremental global route, and detailed routing of the changed nets only, with every other wire held as fixed shapes, then the router's checker on the routed window and a route again of the nets of any marker. The second, on the first's routed and extracted wires (`flow/eco_size.tcl`): drivers sized up for transition and setup with no new cell, routed the same way, then Vt swaps in place on the extraction of its result, which keep every wire |
| `make rev-b` | Revision B, the timing ECO at B's limits on A's final database, through its own routing, two rounds of a timing ECO on its routed wires, each followed by Vt swaps in place for transition and setup on their extraction, with repeaters on long output port wires ahead of the second round's route, then fill and GDS in `build/rev_b` |
| `make rev-b-checks`, `make signoff-b`, `make handoff-b`, `make check-views-b` | B's own checks (added instances, cell shares, clock tree, data transition against 90 ps in the `func` and `shift` modes at SS, TT and FF, scan), each after its broken case, B's sign-off, and B's views and their comparison with flat timing, on B's sign-off parasitics |
| `make report-hold-cells`, `make report-rev-b-sizing` | Hold cells by endpoint class, and what revision B would have to add, on a routed database |
| `make handoff` | The hand-off views of a revision in `<build>/handoff`: GDS, netlist, abstract LEF, Liberty of the `func` and `shift` modes and SPEF at SS, TT and FF, and a resolved SDC for each mode (`HANDOFF_BUILD=build/rev_b` for revision B) |
| `make check-views` | Compares each Liberty view with flat timing of the same database on every port group, and the shift-mode views on the scan ports, within 5 ps or 3%, after its broken case |
| `make integration-tables INTEGRATION_RUN=...` | Writes the figure tables of doc/integration.rst from the hand-off views and their comparison, after its broken cases |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets, after showing that it fails on a broken case |
| `make check-route-markers` | Plants a short and a spacing fault beside nets that the ECO routed and requires the ECO route's check to keep both |
| `make check-cells`, `make check-clock-tree` | SLVT share and hold buffer area, and insertion delay, skew and clock transition at SS, FF and TT, each after its broken case |
| `make check-scan` | Shifts a pattern through every chain of the final netlist, after a broken case |
| `make signoff-a` | Builds revision A to GDS, runs its whole sign-off, its views and their comparison and its own checks, and counts the steps that failed (run M2: 3 h 47 min from an empty build folder) |
| `make signoff` | Builds revision A to GDS, runs its whole sign-off, its hand-off views and their comparison, and all the project's own checks, then revision B's sign-off, checks and views, and counts the steps that failed. A sign-off step passes only on SIGNOFF PASS. Outside CI, since it takes hours (run M1: 3 h 12 min with every stage built) |
| `make routed-picture`, `make routed-picture-b` | The routed pictures of revisions A and B above, from each final stage's report |
| `make model` | Both Murphi models and their fault runs (outside CI) |

Make `build/` a link to a folder outside the checkout if you want results to survive a clean clone. Everything is
rebuilt from the committed files. CI took 9 minutes (534 s) from a fresh clone of 4798307 with an empty home folder.
Its placement is not timing-driven and skips repair, so the full flow's placement (41 minutes in run P11) runs only
outside CI. Do not run a `check-*` target while flow stages are being rebuilt, because make then starts the changed
stages again beside them.

## Open items

- Revision B is not signed off on the current design. Run B14 on F17 is built to GDS, and `make check-eco-size`, `make
  check-cells-b` (SLVT 14.3%, hold buffers 3.30%) and `make check-scan-b` (16 of 16) pass on it, but B's sign-off,
  `make check-clock-tree-b`, `make check-data-transition-b` and B's views have not run on it. Its last swap stage left
  four data pins at 90.2 to 92.2 ps on the flow's own extraction, whose drivers it did not swap. The signed-off B12
  stands on F15, with the RTL of ea26811. The Vt swap stage's script changed after F17 (6b872bc) to mend a lookup that
  stopped B14, and it is also an input of A's swap stage, which made no swap on F17, so `make final` reruns A's last
  three stages, and their result was not compared with F17's.
- The clock tree misses its insertion delay and skew targets: 394.7 ps and 93.7 ps at SS on F17's sign-off parasitics
  (S34; F15: 392.9 ps and 97.6 ps; F16: 399.8 ps and 109.8 ps), against 350 ps and 80 ps. Three attempts (the tuned
  tree builder, a distribution built by the flow, and the upper levels alone on M6 and M7) estimate 388.9 to 426.6 ps.
  At the 0.6 ps per um that the trunk takes at SS, no tree from the southwest clock pin estimates under about 330 ps
  ([runs/f4_clock_tree_rebuild.rst](runs/f4_clock_tree_rebuild.rst)). On F17 the latest sink is a register of a
  back-invalidation queue entry's gated tree (`u_biq.g_entry[3]`); in trials T24 and T26 the tree builder reached that
  entry's clock gate through three delay buffers on the clock gates' tree.
- Revision A's hold at FF has +2.1 ps, at an SRAM write data input (S34). F17's SRAM clocks arrive with the registers
  below the same tree net, later than F16's, which were the earliest sinks. In the `shift` mode the worst data pin,
  the port `clu0_snp_data[12]` at SS, is at the 120 ps limit as the sign-off reports it (0.12 ns).
- The clock tree stage judges its mends on placement parasitics, once after they are made, and no later stage acts on
  the clock tree. Its limits of 55 and 75 ps were chosen from F14's tree alone
  ([runs/r5_clock_slew.rst](runs/r5_clock_slew.rst)); on F17 they left the routed clock network at 73.5 ps at SS and
  the register clock pins at 50.9 ps at TT (S34).
- Revision B's margins on B12 were thin: the worst data pin saw 89.9 ps at SS against 90 ps, setup +3.0 ps at SS and
  hold +1.1 ps at FF (S32). B's setup stage's SLVT swaps took the five tie-driven buffers' loads to 79.1 to 89.9 ps in
  trial T19; such a net holds a constant, so it does not switch in use, but the timer and the sign-off judge its slew,
  and a buffer of another size or a tie cell at each load would give margin, which B's flow does not do.
- B's ECO runs in two rounds because its route lengthens some of the nets that it changes or strips: on B12 the first
  round's routed result put 82 pins over 90 ps, up to 117.3 ps, and setup at -9.8 ps, which the Vt swaps and the
  second round repaired. Nothing bounds the number of rounds that a layout may need; a third would need a stage of its
  own in `flow/rev_b.mk`. A's ECO has two rounds for the same reason: on F16 the first round's route left setup at
  -18.1 ps.
- The repeaters on the west-edge port wires of revision B mend a placement of their port buffers 50 to 56 um from the
  ports (B12), which A's flow leaves there (A's limit is 120 ps). A's flow does not place port buffers at their ports.
- Revision A's ECO (`flow/eco.tcl`) buffers a port that has no buffer of its own. For an output port it moves the port
  to the new net, which in the netlist gives the port's net, whose name is the port's, two drivers through a loop, as
  the first build of B's port repeaters did (trial sign-off S30). It has buffered only input ports so far (`scan_en`),
  and it was not changed.
- No run of `make signoff` has built both revisions from an empty build folder. Run M1 ran it in one call at 2bb2677
  on stages built earlier in the same clone ([runs/r2_release_1_0.rst](runs/r2_release_1_0.rst)), and M2 built and
  signed off revision A of release 1.0 from an empty folder with `make signoff-a`. F17 was built by one `make final`
  from the clock tree stage on, on F16's placement, and signed off by `signoff run` and the checks' own make targets.
  Both revisions in one run would take about 7 hours with B's route at 8 threads.
- Detailed routing of the whole block peaks at 41.0 to 42.8 GB (runs R5, M2, F14 and F15 at 10 threads; F16 and F17 at
  8 threads, 42.2 and 42.8 GB), against the aim of about 32 GB. About 37 GB of it does not depend on the thread count,
  fixing glibc's mmap threshold did not change it (run E4), nor did jemalloc in place of glibc's allocator (trial
  T15), and it grows with the share of iteration 0 that is routed, before any violation appears (R5).
- The drc check ran the deck on 126 of the die's 630 windows, as the sign-off does by default, and does not judge 17
  rules that stock blocks also break.
- Placement of F16, which F17 keeps, took 2,191 s and left WNS -188.7 ps on the scan enable's paths, and the repairs
  after it can leave the `scan_en` port without a buffer of its own. The ECO buffers such a port in time for its net
  to be routed (fc0de2b).
- The repair's Vt swaps lose the wires of the nets that they touch (trial T11). B's setup stage therefore makes its
  swaps on a fresh copy of the database; revision A's ECO and B's timing ECO route those nets again, so their results
  are routed with more nets than the swaps needed.
- The flow's route check reported false markers along lines of its checker's coarse grid, which the sign-off does not
  flag and which vanish on the router's own grid. Since 53e31f1 the check keeps a marker only if the checker finds it
  again on the router's grid in a 10 um box centred on it: on B9's first route that dropped 15 of 16 markers and kept
  the one real short (trial T13, [runs/b4_revision_b_rebuild.rst](runs/b4_revision_b_rebuild.rst)). On A's ECO
  database of F8 with a short and a spacing fault planted on M2, it kept both (trial T14, `make check-route-markers`);
  no other kind of fault was planted, and it has not run on a later layout.
- The hand-off views carry no derate and only the late clock-to-output, because `write_timing_model` writes no early
  arc, so a receiver's hold check on them is optimistic; doc/integration.rst gives the margins to add, from tables
  that `make integration-tables` writes from the views. The `shift` sessions hold SE of every clock gate low, because
  OpenSTA passes no clock through a gate whose SE is held high, and so they also time the gates' enable checks, which
  do not exist in shift. F17's views, written with S34's parasitics, pass 113 of 113 rules of `make check-views` after
  its broken case failed on its listed rules, and the figure tables of doc/integration.rst are written from them.
- One control mutant survives: bank 1's initialization counter bit 5 inverted, which writes every row in another
  order, reaches the last row in the same cycle and cannot be seen at the pins. The sign-off's proof of it ran out of
  time. Tracker entry 7 of a partition never holds a refetch, because a READ issues only with two free entries, so a
  fault in the refetch cancel bit of entry 7 cannot be seen at the pins either.
- The bench's cases for the mends have limits. The moving-line case requires an answer within 100 cycles, a bound
  derived from the 16-cycle hold of a move with room for contention, not one that the specification gives, and its
  rate check catches a pipeline that holds every request while a snoop waits, not a hold of a few extra cycles. The
  set-stream case fails when the request answers under snoops of one set fall below three quarters of those under
  snoops of random sets, in total, at any cluster or for the set's own requests, so a smaller loss passes. The
  cancelled-refetch cases rely on the pipe taking the lowest free tracker entry and on the gaps of 1 to 8 cycles
  falling inside the refetch's wait, which only the failures of the RTL before the mend show. The snoop turn check
  waits a fixed 64 cycles for each kind to reach the ports and starts at the first snoop of the second kind; only the
  `snoops` run checks that order.
- The sign-off extraction gives the same parasitics at every corner, because the kit's extraction rules hold one RC
  corner, so FF timing differs from SS only by the cells.
- CI's placement is not timing-driven and skips repair, so the flow's placement repair runs only outside CI.
- The home snoop in the workload comes every 64 cycles. At one every 16 cycles the rate is 1957 (run W6).
- The message model leaves out replay, the global replacement order and the hold of a waiting snoop's set, and the
  completion check is shown only by its fault run (model/README.rst).
