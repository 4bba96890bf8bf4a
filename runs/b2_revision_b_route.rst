Revision B's route on F8 (runs T4, T5 and B9)
=============================================

Run B8 (``runs/f9_held_wire_shapes.rst``, section Revision B) placed revision B on F8 and routed its first region
to no violation, but its second region kept 28 violations from its iteration 11 to 16 and was stopped. This record
gives where those violations lay, the causes found, the changes of bf8c662 and run B9, which is B at that commit.

Where B8's markers lay (runs T4 and T5)
---------------------------------------

T4 routed B8's second region again from B8's database after its first region (``eco_route_0.odb``), in the same
session form as the flow (``ECO_ROUTE_PASS=1``, 4 regions, 4 threads), stopped after iteration 8 so that the router
wrote its report. T5 routed the third region from the same database, so without the second region's wires, also
to iteration 8. Both ran side by side at 4 threads each.

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Run
     - Region
     - Nets
     - Iterations 0 to 8
     - Time
   * - T4
     - 1
     - 1,313
     - 3,581, 1,165, 977, 160, 58, 47, 45, 45, 35
     - 1,539 s
   * - T5
     - 2
     - 2,619
     - 5,928, 1,001, 731, 73, 26, 26, 16, 16, 16
     - 1,895 s

T4's first eight counts are B8's own, so the route repeats exactly at a fixed thread count. Each marker of the two
reports was read against the database that the region started from and against F8's final database: which of its
nets the region routed and which it held, whether the held net had a wire when B's placement ended, and which cells
lie under it.

- Every one of the 51 markers (35 of T4, 16 of T5) lies between a net that the region routed and a held wire. None
  lies between two routed nets.
- Of T4's 22 held nets in markers, 12 had no wire when B's placement ended: the first region routed them. Of T5's
  14, 11 did. A region routes among the wires of the regions before it, which took the room beside pins of the
  later regions' nets while those nets had no wire and no guide in that route.
- Two of T4's shorts on M2 lie between a held clock net and the input of a new buffer (``wire44855`` and
  ``wire44865``, inserted by B's transition repair) that the legalizer had put under that clock net's M2 wire. The
  clock wires are frozen, so only a place away from them can mend these.
- The other markers lie on pins of cells that kept their place and size, between a net that B's placement
  stripped and a kept neighbour.

Reading B8's placement against F8 also showed that the repair had resized 113 registers (``SDFHx1`` to ``SDFHx2``)
and the legalizer had moved 104 of them. A register's clock pin is the end of a frozen clock wire, so each of those
moves would have left its clock net open; B8 never reached the check that would have shown it.

Changes (bf8c662)
-----------------

- B's placement keeps the clocked registers at their size: the families of every register on a clock net
  (``SDFH`` in this netlist) are barred from the repair. A cell itself cannot be barred, since the repair then
  refuses to insert a buffer ahead of its pins (``RSZ-3006`` on the first try). The 802 dummy loads of the clock
  tree, whose inputs only are on clock nets, are kept as they are. From the commit after bf8c662 the clock gates
  are kept by their family (``ICG``) too instead of being marked do-not-touch, because trial T6 below stopped
  with ``RSZ-3006`` on the enable of a clock gate; the two procedures now sit in ``flow/eco.tcl`` for both of B's
  steps.
- After legalization, each new or resized cell that lies under a clock wire on M1 or M2 moves to the nearest place
  in its own row or up to three rows away that is free, that no such wire crosses, and whose pin access class has
  stored access.
- A route in regions stops each region after iteration 8 (``flow/eco_route.tcl``), since B8's first region needed
  iterations 0 to 7 and the later iterations of its second region, 9 minutes each, mended nothing. The check after
  the regions then routes both nets of each marker again together, up to three times. Revision A's ECO routes in
  one region and is not capped.

Run B9
------

B9 is revision B on F8 at bf8c662 (``make build/rev_b/eco_placed.odb`` and ``make build/rev_b/eco.odb``). Its
placement step, 259 s:

.. code-block:: text

   [flow] rev_b_start: WNS 0.0 ps, TNS 0.0 ps, worst hold -2.5 ps
   [flow] rev_b_start: 1494 pins over the transition limit
   [flow] rev_b: 1716 clock cells and their nets kept, clocked register families SDFH kept at their size, 802 other clocked cells kept: ...
   [flow] rev_b: 1114 cells added to 132572, 0.84% of 3%
   [flow] rev_b: 114 changed cells under clock wires on M1 or M2, 114 moved clear, 0 left:
   [flow] eco: 1988 nets changed, 874 routed nets stripped, 0 changed cells without stored pin access
   [flow] eco: 5257 signal nets crossing 1189 changed cells on M1 to M3 stripped, 108 clock nets crossing them kept
   [flow] rev_b_placed: WNS -11.8 ps, TNS -106.3 ps, worst hold 2.1 ps
   [flow] rev_b_placed: 18 pins over the transition limit

No cell on a clock net changed master, place or orientation against F8 (read from both databases). The setup misses
before routing are B8's: every one of the 20 worst starts at ``u_snoop.issue_line[15]`` and runs through buffers
that the transition repair added for B's 90 ps, to the snoop issue line registers and the clock enables of the
SRAMs of pipes 1 and 3. They are timed on A's parasitics with the new nets unloaded.

B's timing ECO (trial T6)
-------------------------

B's route leaves timing as B's placement step estimated it, on A's parasitics with the new nets unloaded. The
commit after bf8c662 adds a stage that runs revision A's ECO (``flow/eco.tcl``) on B's routed database with B's
constraints read after the mode's own (``ECO_SDC_EXTRA``) and the clock tree, its gates and the registers that it
clocks frozen (``ECO_FROZEN_CLOCK``), in a folder of its own (``build/rev_b/timing_eco``), and routes its changes
as B's first route does. B's final stage builds from its database.

Trial T6 ran that ECO's placement step once on revision A's routed database (``routed.odb`` of F8, before A's own
ECO), at 4 threads, to try the script before B's routed database existed:

.. code-block:: text

   [flow] eco_start: WNS -10.8 ps, TNS -22.0 ps, worst hold -5.6 ps
   [flow] eco_start: 1500 pins over the transition limit
   [flow] rev_b: 1716 clock cells and their nets kept, clock gate and register families ICG, SDFH kept at their size, 802 other clocked cells kept: ...
   [flow] eco: 32 endpoints under the hold margin, 0 cells on their paths swapped to LVT
   [flow] eco_swapped: WNS 0.0 ps, TNS 0.0 ps, worst hold -5.6 ps
   [flow] eco_repaired: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.0 ps
   [flow] eco_repaired: 18 pins over the transition limit, new nets without parasitics
   [flow] eco: 514 cells new, resized or moved, 486 of them new, 7 only swapped to another Vt in place
   [flow] rev_b: 48 changed cells under clock wires on M1 or M2, 48 moved clear, 0 left:
   [flow] eco: 870 nets changed, 384 routed nets stripped, 0 changed cells without stored pin access
   [flow] eco: 2607 signal nets crossing 507 changed cells on M1 to M3 stripped, 53 clock nets crossing them kept

On extracted parasitics the ECO closes setup and hold at B's limits where B's placement step, timing on A's
parasitics, leaves -11.8 ps. Its size is that of B's first route, so its route runs in four regions too. T6 was
not routed.

The same commit's placement step, run again on F8 (trial T7, 8 threads), gives B9's database but for one bit in
each of 199 places, the do-not-touch flag of the clock gates (``cmp -l``: 199 bytes, each 0 against 0x20). B9's
placement and route therefore stand for that commit too, and its later stages run from B9's placement database
(``make -o build/rev_b/eco_placed.odb``).

B9's route and timing ECO
-------------------------

B9's route, in four regions at 4 threads, each stopped after iteration 8 (``make build/rev_b/eco.odb`` at bf8c662):

.. list-table:: B9's route by region
   :header-rows: 1

   * - Region
     - Nets routed
     - Wires held
     - Violations after the last iterations
     - Left
     - Time
   * - 0
     - 2,918
     - 66,167
     - 6,077, 1,659, 1,372, 88, 11, 11, 1, 1, 1
     - 1
     - 1,386 s
   * - 1
     - 1,164
     - 58,414
     - 3,184, 1,156, 912, 136, 51, 41, 41, 23, 23
     - 23
     - 1,373 s
   * - 2
     - 2,507
     - 62,486
     - 5,932, 939, 763, 63, 24, 24, ..., 17
     - 17
     - 1,977 s
   * - 3
     - 661
     - 57,031
     - ..., 188, 34, 11, 11, 1, 1, 1
     - 1
     - 767 s

The third region's session peaked at 25.2 GB resident (``ps``), above the 17 to 18.6 GB of the others. After the
fourth region the route's driver stopped with ``invalid command name "fo_repairs"``: the script had been edited
while it ran (4196ac3, which gives the check an empty marker list to start from), and the driver reads its script
as it goes. The fourth region's database was complete, so the check, repairs and report were resumed from it with
``ECO_ROUTE_FROM_REGION=4`` (08f95bc; ``make -o build/rev_b/eco_placed.odb build/rev_b/eco.odb``). The first log
of the stage was overwritten by the resumed one; the figures above were read from it while it ran.

.. code-block:: text

   [flow] eco route: check 1 found 108 markers on 7250 routed nets, 88 nets to route again, in 294 s
   [flow] eco route: region 0, 88 nets to route, 70506 wires held, 56247 set aside, window 113 x 157 um
   [flow] eco route: region 0 left 6 violations and 0 unrouted nets in 659 s at 4 threads
   [flow] eco route: check 2 found 21 markers on 7266 routed nets, 12 nets to route again, in 295 s
   [flow] eco route: region 0 left 1 violations and 0 unrouted nets in 398 s at 4 threads
   [flow] eco route: check 3 found 16 markers on 7267 routed nets, 6 nets to route again, in 296 s
   [flow] eco route: check 4 found 16 markers on 7267 routed nets, 6 nets to route again, in 296 s
   [flow] eco route: markers are left after 3 repairs
   [flow] eco route: 7250 nets rerouted, 0 left unrouted
   [flow] eco route: 17 nets that kept their wires had them changed
   [flow] eco route: clock nets 1718 unchanged, 0 changed, 0 new

Every net was routed and every clock net kept its wire. The 17 kept nets whose wires changed are neighbours
that the repairs routed again with a marker's routed net. The router's checker left 16 markers on 6 nets: one short
on M2 between ``_052562_`` and the held clock net ``clknet_2_0__leaf_u_biq.g_entry[8].u_gate.gated_clk`` at
(104.32, 90.94) beside the unchanged cell ``_145477_``, a corner spacing on M3 between a routed net and a held one,
and 14 end-of-line and spacing markers that name one routed net only (``net21510``, ``net23986``,
``fetch_line[52]``), three of them at x = 63.18 um. Three repairs did not clear them; why was not read.

B9's routed timing at B's limits on its own extraction (``make build/rev_b/routed.odb``, 126 s):

.. code-block:: text

   [flow] rev_b_routed: WNS -25.9 ps, TNS -476.0 ps, worst hold -5.5 ps
   [flow] rev_b_routed: 82 pins over the transition limit

The setup misses are the two path classes that A's closure fought: ``u_snoop.issue_line[15]`` to the snoop issue
line (-25.9 ps) and ``replay_valid`` of pipes 1 and 3 to the port's clock gate enables and ready register
(-23.0 ps).

B's timing ECO on B9 (at f250a67 and later, ``make build/rev_b/timing_eco/eco_placed.odb``, 270 s):

.. code-block:: text

   [flow] eco_start: WNS -25.9 ps, TNS -476.0 ps, worst hold -5.5 ps
   [flow] eco_start: 82 pins over the transition limit
   [flow] eco: 29 endpoints under the hold margin, 0 cells on their paths swapped to LVT
   [flow] eco_swapped: WNS 0.0 ps, TNS 0.0 ps, worst hold -5.5 ps
   [flow] eco_repaired: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.0 ps
   [flow] eco_repaired: 16 pins over the transition limit, new nets without parasitics
   [flow] eco: 96 cells new, resized or moved, 62 of them new, 33 only swapped to another Vt in place
   [flow] rev_b: 14 changed cells under clock wires on M1 or M2, 14 moved clear, 0 left:
   [flow] eco: 118 nets changed, 56 routed nets stripped, 0 changed cells without stored pin access
   [flow] eco: 305 signal nets crossing 63 changed cells on M1 to M3 stripped, 8 clock nets crossing them kept

Vt swaps in place closed setup; buffers then closed hold on the estimate.

Its route, in four regions at 4 threads, then the check and three repairs (``make -o build/rev_b/eco_placed.odb -o
build/rev_b/eco.odb build/rev_b/final.gds``, at 08f95bc):

.. code-block:: text

   [flow] eco route: region 0, 184 nets to route, 63802 wires held, 62605 set aside, window 133 x 150 um
   [flow] eco route: region 0 left 0 violations and 0 unrouted nets in 733 s at 4 threads
   [flow] eco route: region 1, 83 nets to route, 41291 wires held, 85300 set aside, window 102 x 140 um
   [flow] eco route: region 1 left 1 violations and 0 unrouted nets in 411 s at 4 threads
   [flow] eco route: region 2, 190 nets to route, 59149 wires held, 67525 set aside, window 131 x 142 um
   [flow] eco route: region 2 left 0 violations and 0 unrouted nets in 559 s at 4 threads
   [flow] eco route: region 3, 39 nets to route, 27619 wires held, 99245 set aside, window 79 x 119 um
   [flow] eco route: region 3 left 0 violations and 0 unrouted nets in 225 s at 4 threads
   [flow] eco route: check 1 found 5 markers on 496 routed nets, 3 nets to route again, in 292 s
   [flow] eco route: check 2 found 4 markers on 496 routed nets, 1 nets to route again, in 301 s
   [flow] eco route: check 3 found 4 markers on 496 routed nets, 1 nets to route again, in 314 s
   [flow] eco route: check 4 found 4 markers on 496 routed nets, 1 nets to route again, in 347 s
   [flow] eco route: markers are left after 3 repairs
   [flow] eco route: 496 nets rerouted, 0 left unrouted
   [flow] eco route: 0 nets that kept their wires had them changed
   [flow] eco route: clock nets 1718 unchanged, 0 changed, 0 new
   [flow] eco route: 3725 s in all

The four markers left are one spacing and three end-of-line keep-out markers on M3 that name ``net44400`` only;
three routes of that net alone left them as they were. The three repairs of one net each took 35 of the stage's
62 minutes. The final stage (171 s) and stream (20 s) followed. The final stage's own report, which times revision
A's constraints at SS on its own extraction, reads:

.. code-block:: text

   [flow] final: WNS -16.0 ps, TNS -53.8 ps, worst hold 19.8 ps

Its six failing paths all start at ``replay_valid`` of pipes 0 and 2 and end at their ports' clock gate enables,
their answer credit registers and an SRAM enable: paths of the pipes that B9's routed timing did not list. The ECO
timed its new nets without parasitics, and it stripped and routed again 305 nets that only crossed its cells; which
of these moved the paths was not read net by net.

B's checks on its final database at fbdfe67, each after its broken case failed:

.. code-block:: text

   [rev_b] checking build/rev_b/final.odb against build/flow/final.odb
   ok   added: 1176 cells, 0.94% of 124668, limit 3740 (3%)
   ok   removed: 0 cells removed, 111 resized
   ok   macros: 0 of 16 SRAMs moved
   ok   clock_cells: 0 of 1716 clock drivers changed or moved, 0 new
   ok   clock_wires: 0 of 1718 clock nets rewired
   check_eco_size PASS

   scan: measured lengths add up to 14717 of 14717 scan flops
   SCAN SHIFT PASS

   [flow] checking build/rev_b/final.odb
   ok   slvt: 14.4% of cells (18074 of 125828), limit 28%
   ok   hold_buffers: 8002 cells named hold*, 583.3 um2, 3.58% of cell area, limit 10%
   check_cells PASS

   note parasitics_SS: read build/signoff/b/parasitics/SS.spef
   FAIL transition_SS: 117.8 ps at clkbuf_leaf_155_clk_trunk_3_regs/A, 16 of 17251 clock network pins over 80 ps
   FAIL insertion_SS: 403.0 ps at g_bank[0].u_bank.s2_row[117]$_DFF_P_/CLK, limit 350 ps
   FAIL skew_SS: 96.5 ps, earliest 306.4 ps at g_bank[2].u_bank.u_sram_high.u_macro/clk, limit 80 ps
   check_clock_tree FAIL

The cell and clock checks read the parasitics of B's sign-off (run S14). The frozen tree gives B's clock within
1.5 ps of A's on F8 (402.3 ps insertion, 97.7 ps skew, 117.3 ps transition at SS with S12's parasitics), with the
same misses that A's pending rows carry.

B's sign-off (run S14)
----------------------

``make -o build/rev_b/eco_placed.odb -o build/rev_b/eco.odb signoff-b`` at fbdfe67, without ``--record``, on B9's
final database after its timing ECO:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 98 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 114 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  coverage     5 of 5 items passed, 304 s
   PASS  frozen       6 of 6 items passed, 307 s
   PASS  mutants      2 of 2 items passed, 490 s
   PASS  crossings    6 of 6 items passed, 512 s
   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  grid         7 of 7 items passed, 595 s
   PASS  drc          3 of 3 items passed, 738 s
   FAIL  lvs          6 of 7 items passed, 753 s
           fail shorts: 1 shorts: _052562_ to clknet_2_0__leaf_u_biq.g_entry[8].u_gate.gated_clk
   PASS  rtl          7 of 7 items passed, 864 s
   FAIL  routing      4 of 6 items passed, 1380 s
           error rules: openroad exited with -9: [INFO DRT-0150] Reading design.; see .../signoff/b/routing/tile17.log
           fail shorts: 1 shorts: _052562_ to clknet_2_0__leaf_u_biq.g_entry[8].u_gate.gated_clk on M2 at 104.355 90.945 um
   PASS  macros       11 of 11 items passed, 1762 s
   FAIL  electrical   7 of 13 items passed, 2066 s
           fail slew/func/SS: 16 pins over; worst clkbuf_leaf_155_clk_trunk_3_regs/A 0.1178 ns (at most 0.09), ...
   PASS  parasitics   3 of 3 items passed, 2068 s
   FAIL  slack        35 of 36 items passed, 2069 s
           fail setup/func/SS: -0.015988 ns (at least 0), g_cluster[0].u_pipe.replay_valid$_SDFFE_PN0P_/QN to g_cluster[0].u_port.u_skid_gate.u_icg/ENA; 6 of 46085 endpoints miss, by 0.05378 ns in all
   PASS  corners      11 of 11 items passed, 2069 s
   PASS  power        4 of 4 items passed, 2199 s
   PASS  placement    4 of 4 items passed, 2226 s
   PASS  constrained  19 of 19 items passed, 3499 s
   PASS  exceptions   3 of 3 items passed, 3499 s
   PASS  clocks       16 of 16 items passed, 3499 s
   PASS  sdc          23 of 23 items passed, 3500 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for beaminster_sf_b: run once with --record, and commit it
   SIGNOFF FAIL beaminster_sf_b (not signed off): 25 passed; failed: routing, lvs, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

Its figures line gives setup slack -16.0 ps, hold slack +2.0 ps (FF), power 106.02 mW and 889,720 um of wire.
The ``record`` check fails because B has never been run with ``--record``; a record of a layout that is not
signed off was not written.

- Setup: the six endpoints that the final stage's report listed, -16.0 ps at worst. Hold passes at SS and FF
  with 10 ps of uncertainty. B's timing ECO timed its new nets without parasitics; why the ``replay_valid``
  paths of pipes 0 and 2 lost their slack was not read net by net. A second pass of the ECO on its own routed
  database was not run.
- The short: the clock net's M2 segment runs from x = 102.933 to 106.209 um at y = 90.945 um, and ``_052562_`` has
  a 36 nm M2 piece on that track at x = 104.337 to 104.373 um beside the unchanged cell ``_145477_``. The router's
  checker found it after B9's route and after each of its three repairs, which routed ``_052562_`` again among
  the held clock wire; why the router places that piece over a held box was not found.
- Electrical: the 16 pins over 90 ps are all in the frozen clock tree (14 leaf buffer inputs on one distribution
  net and 2 SRAM clock pins), the clock transition miss of A's pending rows; no data pin is over 90 ps. The
  sign-off applies B's 90 ps to clock pins as well.
- The routing check's rule item stopped when the kernel ended one tile session for memory, while the check of
  B's views ran beside the sign-off.
