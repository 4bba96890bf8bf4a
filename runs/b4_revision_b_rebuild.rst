Revision B from an empty build folder (trials T13 and T14, runs F13 and B11)
============================================================================

Run B10 was built with ``make -o`` from B9's first route, made at bf8c662, so B had not been rebuilt from its
placement at the commits that changed its scripts. This record gives the cause of the route check's false markers
(trial T13), the check's change at 53e31f1 and revision A's ECO route again at that commit (run F13), the check on
planted faults (trial T14), and B built in the release clone from its placement at 53e31f1 (run B11).

The route check's false markers (trial T13)
-------------------------------------------

The flow's route check runs the router's checker over the routed window in strips, on a grid of 2.4 um cells
instead of the router's 0.57 um, to bound its memory. After B9's first route three repairs left 16 markers that the
sign-off does not flag: single-net spacing and end-of-line markers on one M3 track at x = 63.18 um and on M2 tracks
at y = 37.611, 113.589 and 188.811 um, across many nets, and one corner spacing marker beside the M3 track.

The checker was run on B9's first route (``build/rev_b/eco.odb`` of bf8c662) in boxes of 30 by 40 um placed four
ways around two of those markers (the marker 3 um inside the box's west edge, at its centre, 3 um inside its east
edge, and on its west edge), once on the 2.4 um grid and once on the router's own grid:

.. list-table::
   :header-rows: 1

   * - Marker
     - 2.4 um grid: boxes that report it
     - Router's grid: boxes that report it
   * - ``net25029``, M2 spacing at (30.083, 37.602) um
     - 4 of 4
     - 0 of 4
   * - ``net19573``, M3 spacing at (63.180, 57.677) um
     - 3 of 4 (not the box whose east edge lies 3 um east of it)
     - 0 of 4

The markers follow the checker's grid, not the wires. The checker splits its box into workers along the grid, and
shapes judged in pieces at a worker's boundary are the likely cause; the router's source was not read. On the
router's grid a 10 um box reports markers of its own along other grid lines
(x = 31.92 and 35.91 um, 56 and 63 cells of 0.57 um), so no grid is free of them. The whole height of one strip on
the router's grid (36 by 290 um at 4 threads) passed the memory left beside B11's route and was ended by the kernel
(a diagnosis session of this trial, which alone had its out-of-memory score raised), so the strips keep the coarse
grid.

Since 53e31f1 the check keeps each marker that its strips find only if the checker, run again on the router's own
grid in a box of 10 by 10 um centred on the marker, reports a marker of any type on the same layer that meets the
marker's box; markers within 3 um of a box's centre are judged by that box. A false marker that falls on a grid line
of the centred box stands, which costs a repair but drops nothing real. The check run alone on B9's first route
with the new script (``ECO_ROUTE_CHECK=4``, the state after B9's three repairs):

.. code-block:: text

   [flow] eco route: check 4 marker Short on M2 between _052562_, clknet_2_0__leaf_u_biq.g_entry\[8\].u_gate.gated_clk
   [flow] eco route: check 4 found 1 markers on 7267 routed nets (15 more not found again in 5 boxes centred on them), 27 nets to route again, 26 of them beside a marker, in 394 s

The one marker kept is the short that the sign-off's routing check found on B9 (run S14), the only real violation
among them; the 15 dropped are the single-net markers and the corner spacing marker above. The five boxes added
about 60 s to the check. On this input the confirmation kept the real short.

Planted markers (trial T14)
---------------------------

``make check-route-markers`` plants two faults on M2 in A's ECO database (F13, ``build/flow/eco.odb`` of the release
clone) with ``tests/cases/planted_route_markers.tcl``: a 0.4 um wire of a new net on the track of a segment of
``_027292_``, a net that the ECO routed, and a 0.4 um wire of another new net 12 nm from a segment of ``_043907_``,
more than 20 um away, against M2's spacing of 18 nm. It then runs the route check of ``flow/eco_route.tcl`` on that
copy at 4 threads and requires both markers to be kept and both new nets to be listed for repair. The same check on
the database without the faults finds none.

.. code-block:: text

   [flow] eco route: check planted marker Short on M2 between _027292_, planted_short
   [flow] eco route: check planted marker Metal Spacing on M2 between _043907_, planted_spacing
   [flow] eco route: check planted found 2 markers on 27 routed nets (0 more not found again in 2 boxes centred on them), 55 nets to route again, 51 of them beside a marker, in 163 s
   [flow] the route check kept both planted markers

.. list-table::
   :header-rows: 1

   * - Input
     - Markers kept
     - Dropped by the confirmation
     - Time, peak memory
   * - F13's ECO database
     - 0
     - 0
     - 147 s, 10.6 GB
   * - The same with the two planted faults
     - 2 (the short and the spacing fault)
     - 0
     - 170 s, 10.6 GB

The target was run with its two files, as committed with this record, in a scratch clone of 2bb2677 whose build
folder held F13's ECO databases (``make -o build/flow/eco.odb``, 206 s). Only one short and one spacing fault were planted, both on M2 and
both on nets that the ECO routed; a fault on a net that it did not route is outside the check by design.

Revision A's ECO route at 53e31f1 (run F13)
-------------------------------------------

``flow/eco_route.tcl`` is an input of A's ECO route, so ``make build/flow/final.gds`` in the release clone at
53e31f1 ran it again (313 s). Its check found no marker, so no box was checked, and it gave F8's ECO database byte
for byte (sha256 ``6700de77...``); the final stage was skipped, and A's final database is F8's (``dd2bf982...``).

.. code-block:: text

   [flow] eco route: check 1 found 0 markers on 27 routed nets (0 more not found again in 0 boxes centred on them), 0 nets to route again, 0 of them beside a marker, in 99 s

Revision B from its placement (run B11)
---------------------------------------

``make rev-b`` in the release clone at 53e31f1, with B's build folder empty and A's stages those of F13, so every
stage of B ran from its placement on A's final database. Each stage's log is in ``build/rev_b/logs``.

B's placement step (291 s) gave B9's figures: WNS -11.8 ps, TNS -106.3 ps, worst hold 2.1 ps and 18 pins over the
transition limit, estimated.

B's first route, in four regions at 4 threads, then the check and its repairs (8,946 s in all):

.. list-table:: B11's first route
   :header-rows: 1

   * - Pass
     - Nets routed
     - Violations left
     - Time
   * - Region 0
     - 2,918
     - 1
     - 1,418 s
   * - Region 1
     - 1,164
     - 23
     - 1,479 s
   * - Region 2
     - 2,507
     - 17
     - 1,979 s
   * - Region 3
     - 661
     - 1
     - 773 s
   * - Check 1, then repair 1
     - 933 (60 of the markers' own, 873 beside them)
     - 1
     - 531 s, 1,148 s
   * - Check 2, then repair 2
     - 19
     - 3
     - 388 s, 228 s
   * - Check 3, then repair 3
     - 22
     - 0
     - 396 s, 173 s
   * - Check 4
     - none
     - -
     - 373 s

.. code-block:: text

   [flow] eco route: check 1 found 42 markers on 7250 routed nets (66 more not found again in 38 boxes centred on them), 933 nets to route again, 873 of them beside a marker, in 531 s
   [flow] eco route: check 2 found 1 markers on 7726 routed nets (53 more not found again in 15 boxes centred on them), 19 nets to route again, 17 of them beside a marker, in 388 s
   [flow] eco route: check 3 found 3 markers on 7739 routed nets (54 more not found again in 16 boxes centred on them), 22 nets to route again, 20 of them beside a marker, in 396 s
   [flow] eco route: check 4 found 0 markers on 7746 routed nets (54 more not found again in 15 boxes centred on them), 0 nets to route again, 0 of them beside a marker, in 373 s
   [flow] eco route: 7250 nets rerouted, 0 left unrouted
   [flow] eco route: 496 nets that kept their wires had them changed
   [flow] eco route: clock nets 1718 unchanged, 0 changed, 0 new

Check 1 kept 42 of its 108 markers: 32 shorts on M2, two of them between a signal net and a held clock net, and
10 spacing and end-of-line markers on M2 between two pairs of routed nets. Of the 66 dropped, 58 lie on five
lines (M3 at x = 63.18 to 63.21 um and 113.58 to 113.61 um, M5 at x = 46.37 to 46.39 um and 96.77 to 96.79 um, M2
at y = 188.80 to 188.82 um), as in trial T13; the other 8 are three min-width markers on M3 with the end-of-line
markers beside them, one more end-of-line marker and one corner spacing marker. Where B9 ended its
three repairs with 16 markers, B11 ends with none confirmed, and the 54 that each later check drops lie where no
repair rerouted. The first repair, which routed the 42 markers' nets with the 873 signal nets within 0.5 um of
them, peaked at 18.3 GB in the router's report; the route's peak was 25.8 GB, in region 2, as B9's 25.2 GB.

B's routed timing at B's limits (``rev_b_timing``, 127 s): WNS -25.3 ps, TNS -491.8 ps, worst hold -5.1 ps and
104 pins over the transition limit (B9: -25.9 ps, -476.0 ps, -5.5 ps and 82 pins), which the timing ECO repairs.

B's timing ECO on its routed database (``rev_b_eco_place``, 267 s) repaired to WNS 0.0 ps and worst hold 2.0 ps,
estimated, with 94 cells new, resized or moved (61 new, 32 Vt swaps in place), 116 nets changed and 55 routed nets
stripped, and 335 signal nets that cross the 62 changed cells on M1 to M3 stripped, the 5 clock nets among the
crossing nets kept (B10: 96 cells, 118 and 56 nets, 305 crossing nets).

Its route (``rev_b_eco_route``, 2,546 s) in four regions of 222, 58, 203 and 39 nets (670, 337, 542 and 218 s),
then the check:

.. code-block:: text

   [flow] eco route: check 1 marker Short on M2 between u_biq.fill_line\[196\], net24756
   [flow] eco route: check 1 found 1 markers on 522 routed nets (4 more not found again in 2 boxes centred on them), 31 nets to route again, 29 of them beside a marker, in 280 s
   [flow] eco route: check 2 found 0 markers on 547 routed nets (4 more not found again in 1 boxes centred on them), 0 nets to route again, 0 of them beside a marker, in 258 s
   [flow] eco route: 522 nets rerouted, 0 left unrouted
   [flow] eco route: 25 nets that kept their wires had them changed
   [flow] eco route: clock nets 1718 unchanged, 0 changed, 0 new

The four dropped markers are ``net44400``'s on the M3 track at x = 63.18 um, which B10's check kept and whose
repair rerouted 79 neighbours; here the one repair routed 31 nets around a real short and took 188 s.

The setup stage (``rev_b_swap``, 168 s) on the extraction of the routed wires:

.. code-block:: text

   [flow] swap_start: WNS -19.3 ps, TNS -97.7 ps, worst hold 0.8 ps
   [flow] swap_done: WNS 0.0 ps, TNS 0.0 ps, worst hold 0.8 ps
   [flow] swap: 9 swaps made on a fresh copy, every one of 126902 routed nets kept its wire

The final stage (108 s) and the stream (19 s) then wrote B11's final database (402 MB), netlist and GDS. B's whole
chain took 12,472 s of stages (3 h 28 min) from an empty build folder, 8,946 s of it in the first route.

B's checks on B11
-----------------

``make rev-b-checks`` in the release clone at 53e31f1, with the parasitics of B11's sign-off (run S19), each after
its broken case failed (``rev-b-checks: 3 passed, 1 failed``):

- ``check-eco-size`` PASS: 1,175 instances added, 0.94% of A's 124,668 (limit 3,740), 0 removed, 120 resized, no
  SRAM moved, 0 of 1,716 clock drivers changed or moved and 0 of 1,718 clock nets rewired (B10: 1,176 and 133).
- ``check-cells-b`` PASS: SLVT 14.4% of cells (18,085 of 125,827), hold buffers 7,997 cells, 583.0 um2, 3.58% of
  cell area.
- ``check-clock-tree-b`` FAIL on the frozen tree, A's pending figures: insertion 403.6 ps and skew 96.2 ps at SS,
  clock transition 117.8 ps at SS and FF and 115.7 ps at TT at the input of ``clkbuf_leaf_155_clk_trunk_3_regs``,
  16 of 17,251 clock network pins over 80 ps (A on F8 with S12's parasitics: 402.3 ps, 97.7 ps, 117.3 ps).
- ``check-scan-b`` PASS: every one of the 16 chains of B11's netlist shifts its pattern.

B11's sign-off (run S19)
------------------------

``signoff run signoff/beaminster_sf_b.toml --record --out build/signoff/b`` in the release clone (3,499 s) ends in
SIGNOFF OPEN: 27 checks pass, the lock check does not apply there, and the only open item is the pending one, the
slew of the frozen tree's 16 clock pins over 90 ps (worst 117.8 ps at the input of
``clkbuf_leaf_155_clk_trunk_3_regs`` at SS and FF). Its routing check found 0 rule violations, 0 shorts and 0 opens
on B11, so none of the markers that the route check dropped, the three single-net min-width markers among them, is
a violation there. The whole log and the other figures are in ``runs/r1_release_progress.rst``.

.. list-table:: B10 and B11 at B's limits
   :header-rows: 1

   * - Figure
     - B10 (S17)
     - B11 (S19)
   * - Setup at SS
     - +2.1 ps
     - +3.2 ps
   * - Hold at FF, SS, TT
     - +1.9, +14.8, +6.8 ps
     - +0.8, +14.8, +6.8 ps
   * - Instances added
     - 1,176 (0.94%)
     - 1,175 (0.94%)
   * - Wire
     - 889,742 um
     - 890,043 um
   * - IR drop, power
     - 2.29%, 106.02 mW
     - 2.29%, 106.02 mW
   * - Clock insertion and skew at SS
     - 403.0 and 96.6 ps
     - 403.6 and 96.2 ps

The worst hold endpoint at FF is a scan input, ``u_biq.g_entry[10].stored_line[31]`` from ``g_entry[5]``, at
+0.8 ps; B's margins stay thin. ``runs/signoff.csv`` now holds S19's figures for revision B.

Not done
--------

- ``make signoff`` in one call has not run; each of its steps ran on its own (``runs/r1_release_progress.rst``).
- The route check's confirmation was tried on two planted faults on M2 only (T14); on real data it kept the short of
  run S14 (T13) and B11's confirmed shorts, and dropped nothing that the sign-off flags.
- The route check's false markers are read only as following the checker's grid; the router's source was not read.
- The comment of ``flow/eco_route.tcl`` that gives the confirmation's reason names run B11 for what trial T13 found.
  It is left as it is, because any change to that script runs A's and B's route stages again.
