Revision B's last misses (runs S15, T8 to T12, F11, B10, S16 and S17)
=====================================================================

Run S14 (``runs/b2_revision_b_route.rst``) left revision B with setup -16.0 ps on 6 endpoints, one M2 short
between ``_052562_`` and a held clock net, and 16 clock pins of the frozen tree over B's 90 ps. This record gives
the causes found, the changes of a1d804f and 1fc03b0, and run B10, which is B's timing ECO route, a new setup
stage and the final stage again on B9's first route.

The routing check alone (run S15)
---------------------------------

S14's routing check lost its rule item to the kernel's memory killer. It was run again alone on B9's final
database (``signoff run signoff/beaminster_sf_b.toml --only routing --out build/signoff/b_routing``, 1,600 s):

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 1600 s
           fail rules/Short/M2: 1 in .../b_routing/routing/violations.txt: _052562_ and clknet_2_0__leaf_u_biq.g_entry[8].u_gate.gated_clk at 104.355 90.945 um
           fail shorts: 1 shorts: _052562_ to clknet_2_0__leaf_u_biq.g_entry[8].u_gate.gated_clk on M2 at 104.355 90.945 um

The short is the only rule violation that the sign-off finds. The 20 markers of the router's checker that B9 and
its timing ECO left on single nets (``net21510``, ``net23986``, ``fetch_line[52]``, ``net44400`` and two more)
are not among them. All of the timing ECO's single-net markers lie on one M3 track at x = 63.18 um, the boundary
between two strips of the flow's check, which the sign-off's strips (boundaries at 60.151 and 91.116 um) do not
report; why the flow's checker reports them there was not found. Each tile session of S15 peaked near 24 GB.

The short
---------

The wires within 1 um of the short were read from A's final database (F8) and B's (B9 after its timing ECO):

- ``_052562_`` joins the output ``Y`` of the unchanged NAND3 ``_145477_`` (its pin spans y = 90.783 to 90.963 um
  on M1) to one input. On F8 it leaves the pin by a via at (104.301, 90.801) um, on the lowest M2 track over the
  pin.
- On B9 the new net ``net44543`` (a buffer of B's placement step) runs on that M2 track from x = 104.292 to
  104.994 um, over the access point. ``_052562_`` then left the pin at y = 90.945 um, the track of the held clock
  wire, which runs from x = 102.924 to 106.218 um there.
- Each repair stripped only the nets of the marker, and the clock net is never stripped, so three repairs routed
  ``_052562_`` alone beside the held ``net44543`` and found no other access.

Trial T9 (a1d804f's check, resumed at the check from B9's final route with ``ECO_ROUTE_FROM_REGION=4``) kept the
short, stripped 61 signal nets whose wires lie within 0.5 um of the five markers, ``net44543`` among them, and its
repair routed the 63 nets to no violation in the router's own report (358 s). Its second check was ended by the
kernel at 49 GB, on the database described next.

The database's growth (trial T10)
---------------------------------

B's databases grew in the timing ECO's route from 283 MB to 3.8 GB (``timing_eco/eco.odb``), and T9's one repair
made it 7.3 GB. Counting the database's objects showed the cause: the access points of the port pins. A's final
database has 8 on each port pin (2 distinct points), B9's first route left 1,024, and its timing ECO's route
66,756,608 in all, about 60,000 a pin. Each routing session adds a copy of every access point that a port pin
already has, so the count doubles with each session; the database, the router's checker (35 GB in T9's first
check) and the sign-off's tile sessions grew with it.

T10 routed the timing ECO's fourth region again from its placement in two sessions, one as B9 and one with the
copies dropped first: 608,329 of 610,176 port access points were dropped, every one of the 127,223 nets has the
same wire in both results, and the database is 258 MB against 317 MB.

Changes (a1d804f)
-----------------

- ``flow/rev_b_swap.tcl``, the stage ``build/rev_b/timing_eco/swapped.odb``: B's routed database after its timing
  ECO is extracted in a session of its own, and setup is repaired by swapping cells to their twin in another Vt in
  place (``repair_timing -sequence vt_swap``), which keeps every wire; any other change is undone and the stage
  stops on a cell that was added. Hold is then repaired by swapping SLVT cells back where setup allows. The final
  stage builds from this database. Trial T8 ran it on B9's routed database (before the timing ECO): 32 swaps in
  3 minutes took setup from -25.9 ps to met at the stage's 2 ps margin. Its wires were not compared then; see
  below.
- The route's check keeps, besides the markers of nets that the route made, every short between a signal net and
  a clock net, and each repair also strips the signal nets with a wire within 0.5 um of a kept marker on its layer,
  the layer above or any below.
- B's route stages drop the repeated port access points before each routing session
  (``ECO_ROUTE_PORT_ACCESS_COPIES=drop``). A's stages keep theirs.

The setup stage's wires (trials T11 and T12, 1fc03b0)
-----------------------------------------------------

The first sign-off of B10 (run S16, stopped after its lvs check) found 56 nets open in B's GDS, the first
``net28106`` from ``place28427/Y``, a cell that the setup stage had swapped. Those nets had no wire in the stage's
database. The repair's swaps lose the wires of every net that they touch: with a check that every routed net
keeps its wire added to the stage, it stopped on B9's routed database with 70 nets without wires after 32 swaps,
with and without the incremental global route closed (trial T11, two sessions). Revision A's ECO and B's timing
ECO lose those wires too, but their route then routes every net without a wire, so only this stage, which routes
nothing, showed it.

At 1fc03b0 the stage decides the swaps in its timing session and then makes them with the database alone
(``swapMaster``) on a fresh copy of the routed database, with each new master's stored pin access, and runs the
same check on that copy. On B9's routed database every one of 126,841 routed nets kept its wire, and every net's
wire equals the input's (trial T12, read net by net).

Revision A at a1d804f (run F11)
-------------------------------

The release clone of run F10 was moved to a1d804f and ``make build/flow/final.gds`` run. Only A's ECO route ran
again (305 s at 8 threads; its check found no marker, so no repair ran), and gave F8's ECO database byte for byte
(sha256 ``6700de77...``), so the final stage was skipped and the final database is F8's (``dd2bf982...``).

Run B10
-------

B10 is B's timing ECO route, the new setup stage and the final stage at a1d804f, from B9's first route and B's
timing ECO placement (``make -o build/flow/final.odb -o build/rev_b/eco_placed.odb -o build/rev_b/eco.odb
build/rev_b/final.gds``; the ``-o`` keeps A's final database, which F11 showed unchanged, and B9's first route, made
at bf8c662). The route's four regions, at 4 threads, took the times of B9's timing ECO route within 10 s and left
the same counts; the check and repairs then read:

.. code-block:: text

   [flow] eco route: 608329 repeated port access points dropped
   [flow] eco route: region 0 left 0 violations and 0 unrouted nets in 738 s at 4 threads
   [flow] eco route: region 1 left 1 violations and 0 unrouted nets in 411 s at 4 threads
   [flow] eco route: region 2 left 0 violations and 0 unrouted nets in 569 s at 4 threads
   [flow] eco route: region 3 left 0 violations and 0 unrouted nets in 224 s at 4 threads
   [flow] eco route: check 1 marker Short on M2 between _052562_, clknet_2_0__leaf_u_biq.g_entry\[8\].u_gate.gated_clk
   [flow] eco route: check 1 marker Short on M2 between net29650, net28692
   [flow] eco route: check 1 found 6 markers on 496 routed nets, 83 nets to route again, 79 of them beside a marker, in 303 s
   [flow] eco route: region 0 left 0 violations and 0 unrouted nets in 327 s at 4 threads
   [flow] eco route: check 2 found 4 markers on 560 routed nets, 35 nets to route again, 34 of them beside a marker, in 303 s
   [flow] eco route: region 0 left 0 violations and 0 unrouted nets in 173 s at 4 threads
   [flow] eco route: check 3 found 0 markers on 562 routed nets, 0 nets to route again, 0 of them beside a marker, in 286 s
   [flow] eco route: 496 nets rerouted, 0 left unrouted
   [flow] eco route: 66 nets that kept their wires had them changed
   [flow] eco route: clock nets 1718 unchanged, 0 changed, 0 new
   [flow] eco route: 3393 s in all

The other four markers of check 1 were ``net44400``'s, on the track at x = 63.18 um; the second repair, with 34
neighbours, cleared them too. The 66 kept nets whose wires changed are the neighbours that the repairs stripped;
every clock net kept its wire. The database is 267 MB after the route (3.8 GB for B9's); the sessions' peak memory
was not recorded.

The setup stage read the routed wires as the sign-off had. Its first run, at a1d804f (168 s), made the swaps in
its timing session; its second, at 1fc03b0 (179 s), made the same 22 swaps on a fresh copy, and fill, netlist and
GDS were built again from that:

.. code-block:: text

   [flow] swap_start: WNS -16.0 ps, TNS -54.0 ps, worst hold 1.9 ps
   [INFO RSZ-0051] Resized 23 instances: 0 up, 0 up match, 0 down, 23 VT
   [flow] eco: 2 endpoints under the hold margin, 0 cells on their paths swapped to LVT
   [flow] swap: 22 cells swapped to another Vt in place, 1 other changes undone: wire33346
   [flow] swap_done: WNS 0.0 ps, TNS 0.0 ps, worst hold 1.9 ps
   [flow] swap_done: 16 pins over the transition limit
   [flow] swap: 22 swaps made on a fresh copy, every one of 126903 routed nets kept its wire

All 22 swaps are LVT to SLVT on the ``replay_valid`` paths of pipes 0 and 2 (``reports/swap_cells.txt``). The
repair's swap of ``wire33346`` was undone because its twin has no stored pin access in that place. Worst setup
slack is +2.1 ps and worst hold slack +1.9 ps (SS and FF together, B's constraints); the 16 pins over 90 ps are
the clock pins of the frozen tree. The final stage's own report (A's constraints at SS) reads WNS 0.0 ps, worst
setup slack +2.1 ps and worst hold slack +19.8 ps at 1fc03b0 (+2.8 ps at a1d804f, with the swapped cells' nets
unrouted).

B's sign-off (runs S16 and S17)
-------------------------------

S16 was the whole sign-off with ``--record`` on B10's first final database (a1d804f's setup stage). It was stopped
after its lvs check, which found the 56 open nets above; the checks before it passed, and it wrote nothing to
``runs/signoff.csv``.

S17 is the whole sign-off on B10's final database at 1fc03b0 (``signoff run signoff/beaminster_sf_b.toml --record
--out build/signoff/b``, with this record's pending row for the clock pins in ``signoff/pending``), beside B's own
checks and views below:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  bench        16 of 16 items passed, 232 s
   PASS  crossings    6 of 6 items passed, 262 s
   PASS  grid         7 of 7 items passed, 292 s
   PASS  coverage     5 of 5 items passed, 293 s
   PASS  frozen       6 of 6 items passed, 296 s
   PASS  placement    4 of 4 items passed, 368 s
   PASS  gatesim      24 of 24 items passed, 401 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  mutants      2 of 2 items passed, 555 s
   PASS  rtl          7 of 7 items passed, 778 s
   PASS  drc          3 of 3 items passed, 779 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  parasitics   3 of 3 items passed, 1719 s
   OPEN  electrical   7 of 13 items passed, 1719 s
           fail slew/func/SS: 16 pins over; worst clkbuf_leaf_155_clk_trunk_3_regs/A 0.1178 ns (at most 0.09), ... [open: ...]
   PASS  macros       11 of 11 items passed, 1721 s
   PASS  slack        36 of 36 items passed, 1722 s
   PASS  corners      11 of 11 items passed, 1722 s
   PASS  constrained  19 of 19 items passed, 3058 s
   PASS  clocks       16 of 16 items passed, 3058 s
   PASS  exceptions   3 of 3 items passed, 3058 s
   PASS  sdc          23 of 23 items passed, 3058 s
   PASS  ir           2 of 2 items passed, 3230 s
   PASS  routing      6 of 6 items passed, 3640 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN beaminster_sf_b (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

- Slack: setup +2.1 ps at SS (``g_cluster[3].u_port.head[3]`` to the enable of pipe 3's high SRAM), hold +1.9 ps
  at FF and +14.8 ps at SS with 10 ps of uncertainty; +171.7 ps and +6.8 ps at TT.
- Routing and LVS: no rule violation, short or open; 889,742 um of wire.
- Electrical: open on its six slew items, each the 16 (SS) or 14 (TT, FF) clock pins of the frozen tree, worst
  117.8 ps at ``clkbuf_leaf_155_clk_trunk_3_regs/A``; no data pin is over 90 ps and no capacitance item fails.
  The pending row says why: B's constraints set the 90 ps data limit on the whole design, B may not change the
  clock tree, and these are revision A's clock transition misses (A's pending ``check_clock_tree_transition``,
  with its three attempts).
- IR drop 2.29% on VDD and 1.99% on VSS, power 106.02 mW at TT on the workload, port skew 50.0 ps at SS against
  55.6 ps; equivalence to A's final netlist and every frozen item (logic, clock tree, ports, pins, pin order,
  outline) pass.
- ``--record`` wrote B's 22 figures to ``runs/signoff.csv``; the record check compares them from the next run on.

B's own checks on B10's final database at 1fc03b0, each after its broken case failed:

- ``make check-eco-size`` PASS: 1,176 cells added, 0.94% of 124,668; 133 resized, of which 22 by the setup stage;
  no SRAM moved; 0 of 1,716 clock drivers and 0 of 1,718 clock nets changed.
- ``make check-scan-b`` PASS: 16 of 16 chains, 14,717 scan flops.
- ``make check-cells-b`` PASS with S17's parasitics: SLVT 14.4% of cells (18,096 of 125,828), hold buffers 3.58% of
  cell area (8,002).
- ``make check-clock-tree-b`` FAIL with S17's parasitics: insertion 403.0 ps and skew 96.6 ps at SS, clock
  transition 117.8 ps at SS and FF and 115.7 ps at TT on 16 of 17,251 clock network pins: the frozen tree, within
  1.1 ps of A's figures on F8 (A's pending rows).

Hold and setup of the shared endpoints, before and after B, from ``rev_b_start_shared_endpoints.txt`` (B's
placement step on F8, B's constraints at SS and FF together) and from ``make report-rev-b-sizing
REPORT_DB=build/rev_b/final.odb REPORT_SPEF_DIR=build/signoff/b/parasitics`` on B10 (one corner a session, 10 ps
of hold uncertainty, S17's parasitics). The seven endpoints below are those on both lists; the report finds no
endpoint under 0 ps of hold at SS or FF and no data pin over 90 ps at SS, and 3,984 endpoints under 10 ps of hold
slack at FF, 3,633 of them scan inputs in shift.

.. list-table:: Shared endpoints (ps)
   :header-rows: 1

   * - Endpoint
     - Hold, F8 at B's limits
     - Setup, F8 at B's limits
     - Hold at FF, B10
     - Setup at SS, B10
   * - ``u_snoop.issue_invalidate$_DFF_P_/D``
     - 2.7
     - 45.1
     - 3.7
     - 45.4
   * - ``g_cluster[0].u_pipe.s1_op[29]$_SDFF_PP0_/D``
     - 3.9
     - 303.2
     - 4.8
     - 297.5
   * - ``g_cluster[0].u_pipe.s1_op[33]$_SDFF_PP0_/D``
     - 2.1
     - 305.6
     - 2.9
     - 300.0
   * - ``g_cluster[0].u_pipe.s1_op[22]$_SDFF_PP0_/D``
     - 2.5
     - 309.8
     - 3.3
     - 304.2
   * - ``u_link.g_rx_entry[2].stored[51]$_DFF_P_/D``
     - 4.8
     - 349.5
     - 7.2
     - 351.7
   * - ``u_link.g_rx_entry[2].stored[46]$_DFF_P_/D``
     - 4.8
     - 351.6
     - 7.2
     - 353.9
   * - ``g_cluster[0].u_pipe.s1_op[10]$_SDFF_PP0_/D``
     - 4.0
     - 422.6
     - 4.8
     - 419.7

B's views (``make handoff check-views`` with ``HANDOFF_BUILD=build/rev_b``, B's constraints after each mode's own,
and ``HANDOFF_SPEF_DIR=build/signoff/b/parasitics``, which is what ``make handoff-b check-views-b`` runs; called
directly with the same ``-o`` as B10): the views took 11 minutes at 4 threads, and the comparison with flat timing
passed 113 of 113 rules after its broken case failed. The clock arrivals at ``clk`` run from 266.4 to 369.6 ps at
SS, 214.3 to 302.0 ps at TT and 186.8 to 267.9 ps at FF, B9's to the tenth of a picosecond.

What was not run
----------------

- B10 was made from B9's first route (bf8c662) with ``make -o``. A clean rebuild of B at 1fc03b0 would route B's
  first stage again with the new repairs and without the repeated port access points, and was not run; its repairs
  strip the nets beside each of the first check's markers (108 on B9), and their memory was not measured.
- ``make signoff`` from a clean checkout, which the release needs, was not run.
- Why the flow's checker reports single-net markers along x = 63.18 um, which the sign-off does not, was not found;
  on B10 the second repair cleared them with their neighbours.
- Revision A's ECO and B's timing ECO also lose the wires of the nets of their Vt swaps (T11 shows the cause); their
  routes route those nets again, so their results are routed, but not with the wires kept as their comments said
  (corrected in 2d96165).
