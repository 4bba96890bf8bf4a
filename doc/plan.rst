Beaminster-SF plan
==================

Beaminster-SF is one of the eight snoop filter slices of a compute chiplet. A slice receives the lines whose address
bits 8 to 6 select it and records which cores of the four clusters hold each of them. Each cluster has a private tier
that tracks its cores. Entries that the private tier evicts are spilled to a global tier shared by the clusters,
which tracks clusters only. Only evictions from the global tier snoop the clusters. The block is implemented flat as
``beaminster_sf`` in ASAP7 at 900 MHz. Revision B is a timing ECO on the routed database of revision A.

What you see at the pins and registers is specified in the interface specification. This document is the
implementation plan: units, pipelines, sizes and margins, clocking, floorplan and power.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Contents
   * - ``sf_cluster_port``
     - 4
     - Two-entry request skid buffer, two-entry snoop queue fed by two sources, snoop response input
   * - ``sf_private_pipe``
     - 4
     - Issue, read, compare and update stages, NRU victim choice, parity, row bypass, replay register,
       eight-entry crossbar queue, two ``sf_sram_256x64``
   * - ``sf_global_bank``
     - 4
     - Four-entry input queue, read, compare and update stages, pseudo-LRU victim choice, row bypass, two
       ``sf_sram_256x128``
   * - ``sf_xbar``
     - 1
     - Per-bank arbitration and credits from the pipes and the snoop controller, registered return paths
   * - ``sf_tracker``
     - 1
     - ``TRACKER_ENTRIES`` moves in four partitions, one per pipeline; four issue compare ports and one for the
       snoop controller
   * - ``sf_snoop_ctrl``
     - 1
     - Eight-entry home snoop table, lookup issue, result and response collection, in-order answers
   * - ``sf_biq``
     - 1
     - Sixteen-entry back-invalidation queue, snoop issue, response collection, two line compare ports
   * - ``sf_home_link``
     - 1
     - Eight answer queues of eight entries, slot packing, transmit credits, eight-flit receive buffer, receive
       credits
   * - ``sf_apb_regs``
     - 1
     - APB completer in the ``pclk`` domain, four-phase crossing, control, status, counters and parity log
   * - Wrappers
     -
     - ``sf_sram_256x64``, ``sf_sram_256x128``, ``sf_clock_gate`` (ICG), ``sf_sync``, ``sf_reset_sync``

Pipelines
---------

The private pipelines and the global banks share one structure. Each has a single-port SRAM pair that does one read
or one write a cycle. An operation issues in one cycle (its address is captured by the SRAM at the next edge), its
compare result is registered one edge later, its new row and messages another edge later, and the row is written at
the edge after that. An operation may issue in any cycle in which no write is due, so operations that write nothing
leave their write slot to the next read. A read of a set whose write is still in flight takes the row from the
operation ahead of it, from its update stage registers or from the logic that computes them. Only the whole row is
written, because the macros have no write mask.

At each private SRAM port, refetch updates come first, then home snoop lookups, then cluster requests. A cluster
request issues only when the tracker holds no move of its line, and when the crossbar queue, the tracker partition and
the answer queue can take all that it may produce, so no stage ever waits on another unit.

.. list-table:: Latency of a request without contention
   :header-rows: 1

   * - Edge
     - Private hit
     - READ miss
   * - 0
     - Accepted into the skid buffer
     - Accepted into the skid buffer
   * - 1
     - Private read
     - Private read
   * - 2
     - Tag compare
     - Tag compare, victim choice
   * - 3
     - Answer formed
     - Tracker entries allocated, lookup (and spill) queued
   * - 4
     - Answer queued at the home link, row written
     - Crossbar register, row written
   * - 5
     - Flit register
     - Bank read
   * - 6
     - Sampled by the home node
     - Bank compare
   * - 7 to 10
     -
     - Answer formed, queued, flit register, sampled at edge 10

Ordering
--------

A move is a spill, or a READ miss from its lookup until the bank answers that there is no copy or the refetch is
written. The tracker holds the line of every move from the update stage that creates it until it completes. A
cluster request whose line is held waits in its port's buffer. Requests of one pipeline to one set in consecutive
cycles are ordered by the row bypass, and the spill and lookup of one pipeline reach a bank in the order in which they
were sent, because each pipeline's crossbar queue is served in order. A home snoop issues in all four pipelines in
one cycle, only when no move of its line is live and the back-invalidation queue does not hold it. The snoop
controller checks the waiting snoop's line against the tracker and the back-invalidation queue in every cycle, in a
register. Once a check shows a live move or back-invalidation of the line, no pipeline takes a new cluster request of
the snoop's private set (line bits 7:0) until the snoop issues, so the snoop waits only for moves of its line that
come from requests issued before that check, and no new one starts while it then waits for its bank. Requests of
other sets keep flowing. A snoop whose line has no move and no back-invalidation holds no set. Once its line has no
move and no back-invalidation and its bank's input queue can take the lookup, no pipeline takes any new cluster
request until the snoop issues, so every write in flight drains within three cycles and the snoop finds a free read
slot everywhere. An invalidating snoop clears presence at its lookup.

The protocol was checked with two Murphi models before the tracker and pipeline RTL were written (``make model``).
The message model covers clusters, both tiers, moves, home snoops and back-invalidations at the smallest size at
which requests collide. The pipeline model covers one private pipeline cycle by cycle with its tracker entries.

Sizes and margins
-----------------

Size
~~~~

The plan assumed about 56,000 cells at synthesis. The first complete synthesis gives 103,849 cells with
``TRACKER_ENTRIES`` at 32, about twice the plan, because the flow maps for delay at 1.111 ns and the queues and
pipeline registers hold about 12,600 flip-flops. The planned size is corrected to about 104,000 cells. The
requirements ask for ``TRACKER_ENTRIES`` between 24 and 48, set nearest the planned size, which is 24. At 24 the
tracker partitions of six entries hold misses at issue and the workload reached 1979 requests per thousand cycles,
below the required 2000, so the tracker keeps 32 entries.

.. list-table:: Cells by unit at synthesis (run P3)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - ``sf_private_pipe``
     - 4
     - 23,476
   * - ``sf_global_bank``
     - 4
     - 26,291
   * - ``sf_tracker``
     - 1
     - 21,249
   * - ``sf_home_link``
     - 1
     - 10,784
   * - ``sf_biq``
     - 1
     - 8,808
   * - ``sf_snoop_ctrl``
     - 1
     - 6,190
   * - ``sf_xbar``
     - 1
     - 2,819
   * - ``sf_cluster_port``
     - 4
     - 2,132
   * - ``sf_apb_regs``
     - 1
     - 1,837
   * - Top level
     -
     - 261
   * - Total
     -
     - 103,847

Tracker
~~~~~~~

Without contention a move holds its entry for at most 16 cycles: about 11 for a refetch and 7 for a spill, with the
rest left for a bank that is busy with the other request of the same miss. At two moves a cycle the block needs 32
entries, which is the planned ``TRACKER_ENTRIES``. The entries are split into four partitions of eight, one per
pipeline, so that allocation is local. A pipeline issues at most one request every cycle and each request makes at
most two moves, so eight entries carry one miss with a spill every two cycles per pipeline.

Bank and link slots
~~~~~~~~~~~~~~~~~~~

A request costs its private pipeline one slot if it writes nothing and two if it writes. A global lookup that finds
nothing costs one bank slot, and a spill or a lookup that refetches costs two. The four banks give four slots a
cycle. The home link carries two request answers and one snoop answer in each 128-bit flit, so it carries exactly
two requests a cycle. The sustained workload therefore mixes requests that write nothing with requests that write, so
that the pipelines keep ahead of the link.

A pipeline issues a request only when its answer queue, its crossbar queue and its tracker partition can take the
most that the request and the two ahead of it may still produce. With four entries in each queue that rule held the
pipelines below the link: on the workload run the rate was 1681 requests per thousand cycles. The answer and crossbar
queues hold eight entries, so a credit is free again before the pipeline needs it, and the rate is 2000. A home snoop
stops new requests of its own set for the whole of its wait, and new requests in every pipeline for about three cycles
while their writes drain, which the workload counts in its slots.

Stage budget
~~~~~~~~~~~~

At the slow corner a stage has 1111 ps, less 33 ps of setup uncertainty, about 50 ps of derate and about 110 ps of
clock-to-output and setup of an LVT scan flip-flop, which leaves about 910 ps of logic and wire. The SRAMs have a
typical view only, so their 218 ps clock-to-output and 50 ps setup are derated by 10%. The private tag compare
(SRAM output, row bypass, four 26-bit compares, way and victim select) and the bank compare (eight 24-bit compares)
are the longest paths in the pipelines. The tracker compare (four lines against every entry, reduced to a hold that
drives the SRAM address) is the longest path into them.

Resets
~~~~~~

Each reset is synchronized by two flip-flops in its own domain and then resets flip-flops synchronously, so a reset
must last two edges to reach the synchronizer's output and one more to act. The minimum length of 4 cycles of its
clock covers that with one cycle of margin. No handshake has to clear during a reset, because the APB completer waits
for the acknowledge to fall before it starts a new request. After ``rst_n`` the pipelines and banks write zero to
their 256 rows, one a cycle, before any port opens.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - ``func``
   * - ``pclk``
     - ``pclk``
     - 5.0 ns, asynchronous to ``clk``
     - ``func``
   * - both
     - ``clk``, ``pclk``
     - 10.0 ns
     - ``shift``

APB reaches the core domain only through the request and acknowledge of its four-phase handshake. The address, write
data and read data are held in registers while the handshake is up, so each is sampled only after its qualifying
signal has passed a two-flip-flop synchronizer. Every path between the clocks is bounded by a maximum delay.

The core clock enters at the southwest corner. A trunk of BUFx12f buffers, 80 um apart, runs east along the south
edge to the channel of the southern cluster band, north through that channel, and east to the centre of the clock
sinks, where the tree builder starts its tree. The trunk nets are routed at minimum width and double spacing. The
kit allows only the widths of each layer's width table (0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6 and
M7), and the double width that the trunk had in run F2 broke the sign-off deck's width and bend rules. Clock
gates sit on the builder's macro tree and their flip-flops on trees of their own, and the builder delays the root of
the register tree to balance the two. The SRAM clock pins are taken off the net before the tree is built. Each is
then fed from the tree net three levels above the nearest leaf buffer of the register tree, through a chain of
BUFx12f buffers spread between that net's driver and the pin, one for each started 50 um and never fewer than the
three levels climbed, so that no clock stub is long and each SRAM passes as many buffers as the flip-flops below the
same net. An SRAM clock should arrive with the flip-flops that drive its inputs or slightly ahead of them, which
eases the 50 ps of hold at the SRAM inputs and gives the SRAM outputs more of the cycle. Clock buffers are SLVT,
and the clock gates are ICGx4 SLVT cells in place of the RVT ICGx2 that the RTL instantiates. Clock nets are routed
on M4 to M7 only.

The tree builder places the few sinks of a gated clock by its binary topology alone, so a leaf of a tracker entry's
gated tree can reach way registers that sit 80 um or more from its buffer, beside the pipelines that read them, and
a net of the register tree can lie 100 um from its leaf buffers. Once the SRAM clocks hang on the tree, every clock
net whose register or clock gate pins see more than 55 ps at SS on placement parasitics, or whose buffer pins see
more than 75 ps, is mended once, and no mend behind a clock buffer adds a stage, since a stage that only some
branches take is skew. Register or clock gate sinks nearer its farthest sink than its driver move to a sibling of
the driver at their centre, which keeps their arrival. Where those far sinks are buffers of the tree or all of the
net's sinks, the driver itself moves toward them: a sibling of a buffer of the tree would only move the long wire to
the net above it, and a repeater at the far sinks would leave the net's wire to them as it was. Only behind a clock
gate do the far sinks get a repeater. The stage then estimates again and sizes up, by one step up to BUFx16f, the
driver of each clock net still over those limits. The limits stand below the sign-off's 60 ps at TT on register
clock pins and the 80 ps clock transition target, with room for the routed wires.

The targets at the slow corner, on extracted parasitics, are an insertion delay of at most 350 ps and a skew of at
most 80 ps, SRAM clock pins included, and a clock transition of at most 80 ps everywhere.

Clock tree budget
~~~~~~~~~~~~~~~~~

The budget is built from the delay of the buffers at SS and the RC of the layers that the clock uses. A BUFx12f SLVT
buffer takes about 14 ps into a light load and 20 to 23 ps into 13 to 16 fF. A wire of length l adds about
0.5 r c l^2 + r l C_in, with r and c per um of the layer and C_in the 2.34 fF of the next buffer's input.

.. list-table::
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Wire delay over 80 um (ps)
   * - M4
     - 20.3
     - 0.19
     - 16
   * - M5 (estimate of every clock net)
     - 19.3
     - 0.17
     - 14
   * - M6, M7 at minimum width
     - 11.9 to 12.5
     - 0.15 to 0.18
     - 8 to 9

The farthest sinks, the SRAMs of bank 1 in the north-east, lie about 490 um of clock path from the pin: 237 um of
trunk and about 250 um from the centre of the sinks. The tree builder makes binary trees. The 6,338 free registers
form about 320 leaf clusters and take 7 levels below the root, and the 199 clock gates on their own tree take about
4 levels, then the gate and 2 levels below it.

.. list-table::
   :header-rows: 1

   * - Part
     - Free register (ps)
     - Gated register (ps)
   * - Trunk, 4 buffers over 237 um, estimated as M5
     - 137
     - 137
   * - Tree to the leaf buffer or to the clock gate
     - 7 levels, 165
     - 4 levels, 110
   * - Leaf buffer and leaf wires, or the gate and its 2 levels
     - 35
     - 90
   * - Delay buffers that balance the two trees
     - 30 to 50
     - 0 to 50
   * - Sum
     - 370 to 390
     - 340 to 390

Skew is the spread of the sums, about 50 ps between the two trees and 30 to 40 ps within each, and the SRAM
branches must fall inside it. The builder's tree therefore estimates about 420 ps and 80 to 90 ps at SS (runs C10 and
C12), over the 350 ps and 80 ps targets, and routing added 13 ps to the estimate of run F1. The budget is met only if
the trunk and the upper levels run on M6 and M7, and if the distribution below the centre is built with fewer,
stronger levels than the builder's binary tree. Until then the targets stay open. The tree is judged at the clock
tree stage and at global routing, and detailed routing is to start only when the estimate leaves at least 30 ps on
insertion and on skew.

Three attempts have missed that point. The tuned tree builder estimates 419.9 ps and 92.2 ps (run C17), a
distribution built by the flow 426.6 ps and 117.4 ps (run C21), and the builder's tree with only its trunk and upper
levels on M6 and M7 388.9 ps and 86.6 ps at global route, with data nets on detours (run G7). At 0.6 ps per um on
the M5 estimate, no tree from the southwest pin estimates under about 330 ps. The routed tree of the flow (run F2)
has 400.9 ps and 97.0 ps at SS on the sign-off parasitics. Both targets stay open in the sign-off's pending list.

Scan
----

Every flip-flop is a scan flip-flop. Synthesis maps flip-flops only to DFFHQN cells, which have an SDFH twin of the
same drive, and the floorplan step swaps each for its twin before the core is sized. No scan flip-flop of the kit
has an asynchronous reset, so the RTL resets synchronously. The 16 chains are stitched after global placement by
location. The 14,679 flip-flops on ``clk`` are cut into 15 columns of equal count from west to east, and each
column's chain runs north along its western half and back south along its eastern half, so that it starts and ends
near the south edge where the scan pins are. The flip-flops on ``pclk`` form chain 15. A synchronizer's first
stage is moved to sit directly ahead of its second stage, so that it drives nothing but that stage and never ends a
chain. SDFH has only an inverted output, so a chain inverts at every stage. Clock gates pass the clock when
``test_mode`` or ``scan_en`` is high. The functional constraints leave ``scan_en`` and ``test_mode`` free, so that
repair also closes setup and hold on the shift paths. The shift constraints hold both high by case analysis.

Floorplan
---------

The outline is 1.4 to 1 with its long side north to south, because the west edge abuts the mesh stop and carries the
four cluster ports of 182 pins each. Data flows from the cluster ports in the west to the home link in the east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West
     - Four cluster bands, cluster 0 northmost. In each band one 256x64 SRAM sits on the west edge with its pins
       facing east, the pipeline and port logic lie in a 20 um channel, and the other SRAM faces west into it.
   * - Northeast, southeast
     - Global banks 0 and 1 flush with the north edge, 2 and 3 flush with the south edge. A bank is a pair of 256x128
       SRAMs facing each other across a 20 um channel of bank logic. The two banks of a row stand back to back.
   * - Centre
     - Tracker at the west end, crossbar, snoop controller, back-invalidation queue, home link at the east edge, APB
       block at the southwest

The core is sized from the cell area of the scan netlist and the sixteen macros at 53% utilization with the 1.4 to 1
aspect ratio, which gives 203.7 um by 287.3 um (run P6), larger than the 180 um by 252 um that the plan assumed from
its cell estimate. That outline is fixed from RTL freeze on, as the die area goal of at most 60,700 um2 requires, so
later RTL changes the utilization instead: the RTL of ea26811 fills 52.8% of it at the floorplan. The core starts
2.16 um inside the die, a common multiple of the row height and the M4 track pitch, because the macros are placed on
a grid that counts from the core origin and their M4 pins must lie on tracks. The floorplan script finds every SRAM
by its instance path, places the cluster bands and bank rows from the core size, and keeps every channel at 20 um
and a 2 um halo around each macro. All fakeram pins are on one edge of the macro, so the orientation of each macro
turns its pins toward its channel.

Pins are placed by edge: cluster ports on the west edge in four groups with cluster 0 northmost, the home link on the
east edge between the two macro rows, and APB, clocks, resets and test pins on the south edge, with ``clk`` at the
southwest corner and the test pins in the west half. Signals use M1 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - Rails on the rows
     - Row pitch
   * - M5
     - Straps, and straps over each SRAM's M4 supply pins
     - 0.12 at 5.4, over macros 0.12 at 2.16
   * - M6
     - Straps
     - 0.288 at 10.8
   * - M7
     - Straps
     - 0.544 at 21.6
   * - M8, M9
     - Power straps only; M9 carries the block's supply pins
     - 1.6 at 32.0

The via arrays between M6 and M7 and between M8 and M9 use a wider cut pitch than the default, because the default
arrays break the via spacing rules. Static IR drop is to stay within 3% per rail with 2.0 mW for each 256x64 macro
and 3.0 mW for each 256x128 macro. Run S4 measured 2.88% on VDD and 2.83% on VSS.

Run S6 measured 3.72% on VDD and 3.67% on VSS. The worst points lay at the east ends of the rows in the channels west
of the SRAMs, where the SRAM clock buffers sit next to the macros' clock pins. The core grid drops every M5 strap that
falls inside a macro's halo, so with a 10.8 um pitch a channel row was fed from one strap up to 10 um from its end,
through M1 and M2 rails 18 nm wide. The M5 pitch is therefore 5.4 um, which puts a strap within about 5 um of every
channel row's end. Doubling the strap count takes about 3% more of the M5 tracks. Run S7 measured 2.29% on VDD and
1.99% on VSS with the denser grid.

Revision B
----------

Revision B is a timing ECO on the routed database of revision A. RTL, pins, SRAM placement and the clock tree are
frozen, and at most 3% of instances may be added. Its sign-off configuration uses the same limits with 10 ps of hold
uncertainty and a 90 ps data transition limit, and a ``[frozen]`` table that names the start database. The ECO script
will read A's routed database and extracted parasitics, repair hold with delay cells placed in the SRAM pin channels
and near the crossbar endpoints, resize for the tighter transition limit, legalize only new and resized cells, and
reroute the changed nets. Revision A must therefore leave free rows in the SRAM pin channels and setup margin on the
tag compares, which share endpoints with those hold paths. Revision A already ends with an ECO stage of the same form
(``make eco``), which repairs the last transition, setup and hold misses on its own extraction of the routed wires, by
Vt swaps in place first and buffers for what is left, and routes only the nets that it changed with every other wire
held and no clock wire changed (run E14). Revision B's script starts from revision A's final database with its own
limits and uses the same route, in four regions. The clock tree being frozen, B keeps the clock gates and the
registers that they clock at their size, so that their clock pins stay at the ends of the frozen clock wires, and
moves any new or resized cell that lies under a clock wire on M1 or M2 to a clear place. B then runs revision A's ECO
on its own routed database at its own limits, with the same freeze (runs B9 and S14). That ECO times the nets that it
adds without parasitics, so a last stage extracts its routed result and repairs setup by Vt swaps in place only, which
keep every wire, and B's GDS is built from that (run B10). Since run B12 that ECO runs twice, the second time on the
first round's routed and extracted wires. Ahead of the second route, each output port whose wire leaves it over the
limit in either mode gets a repeater halfway along the wire, and the last stage also swaps the drivers of nets over
the limit to SLVT and repairs setup again with any undone cell held. B's route stages drop the copies of the port
pins' access points that each routing session adds, which otherwise double with every session, and the check after
each route keeps a marker only if the checker finds it again on the router's own grid in a box centred on it (run B11,
B built from its placement). At global route (run G1) the cells fill 58% of the core, and the worst setup paths are
the scan enable and one clock gate enable, not the tag compares.
