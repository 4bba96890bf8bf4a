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
