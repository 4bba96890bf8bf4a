Held wires of their true size (runs E10 to E14, F7 to F9, S11 to S13, B6 to B8)
===============================================================================

Every ECO route below starts from E8's placement (``eco_placed.odb`` of F5, made at f0f68c2 from run R5's routed
database) at 8 threads, unless a row says otherwise. F7 and F8 are the final stages of E11 and E14, and S11 and S12
the whole sign-off of each, both with ``--record``.

The corner spacing markers of S9
--------------------------------

S9 found 13 corner spacing markers beside the 27 nets that E8 routed, each between a routed net and a neighbour
that the route held as special wires, and none in the router's own count. The route now ends with a check of its
own: the router's checker (``drt::check_drc``) runs over the window of the routed nets with every wire back in
place as an ordinary wire, and both nets of each marker with a routed net among its sources, a clock net excepted,
are routed again, up to three times. Run on F5's final database, the check finds the 13 markers of S9, the same
pairs at the same places:

.. code-block:: text

   [flow] eco route: check 5 marker Corner Spacing on M3 between net21235, net21200
   [flow] eco route: check 5 marker Corner Spacing on M4 between net26373, net22895
   ...
   [flow] eco route: check 5 found 13 markers on 27 routed nets, 24 nets to route again, in 154 s

That is the check's run on a bad input. In its final form (93da207) it reads every net whose wire differs from the
ECO's start, and checks the window in strips of 30 um, each widened by 3 um on both sides, with the checker's grid
coarsened to 2.4 um, since on the router's own grid a check of a 206-net window grew past 33 GB at 4 threads and was
stopped by the kernel.

.. list-table:: ECO routes on E8's placement
   :header-rows: 1

   * - Run
     - Commit
     - Neighbours of the routed nets
     - Violations after each iteration
     - Outcome
   * - E10
     - before dfbbbe0
     - held as special boxes of shape NONE, the way of E8; the nets of each marker routed again
     - 57, 20, 12, 3, 3, 0 (187 s); then 0 after each repair route
     - 13, 8 and 9 markers at the checks after the route and after two repairs; stopped
   * - E11
     - dfbbbe0 (set by environment before it)
     - signal nets that meet the window kept as ordinary wires, clock nets held, the rest set aside
     - 639, 476, 478, 0 (817 s, after a first attempt that stopped at a pin without access point)
     - check clean, 179 kept nets rerouted by the router, 24.4 GB; final stage F7, sign-off S11 failed
   * - E12
     - before 93da207
     - ordinary only where a wire meets a routed net's guides (5,716 nets), the rest held as in E10
     - 2,302 after the first iteration, 1,737 of them EOL keep-out markers on M2 and M3
     - stopped
   * - E14
     - 93da207
     - held as special boxes of shape COREWIRE
     - 48, 11, 6, 1, 1, 0 (171 s)
     - check clean, 0 kept wires changed, 1,718 clock nets unchanged, 312 s in all; final stage F8

E10 did not converge: every repair routed both nets of a marker among the same held wires, and new markers came up
against other held neighbours.

Why the held wires were wrong
-----------------------------

E11 let the router check its new wires against ordinary wires, and its check was clean, but the router also
rerouted 179 nets that it had kept, to clear markers of its own between old wires that the sign-off does not find.
Sign-off S11 of its layout F7 failed on routing, drc and lvs:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 340 s
           fail shorts: 11 shorts: clu0_req_data[31] to net42, ...
   FAIL  drc          3 of 4 items passed, 737 s
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (58.02, 160.58) ...
   FAIL  routing      4 of 14 items passed, 2610 s
           fail rules/Corner_Spacing/M3: 9 ... _032772_ and clknet_leaf_62_clk_trunk_3_regs at 11.043 149.641 um ...
           fail rules/Short/M2: 15 ... net30370 and net33695 at 27.261 67.815 um ...
           fail shorts: 20 shorts: clu0_req_data[31] to net42 on M2 at 6.513 224.991 um, ...

The route's window ran from 7.0 to 82.3 um in x and from 68.6 to 235.4 um in y, and the shorts lie at or just
beyond its edges (x near 6.5 and from 75 to 86 um, y near 65 and 245 um), where a kept net that the router rerouted
met a wire set aside beyond the window; ``net30370`` and ``net42`` are two of the 179. The corner
spacing markers pair a rerouted net with a held clock wire. F7 was not kept.

E12 pointed at the held copy itself: two sets of old wires, both from R5's route and clean in its sign-off, gave
2,302 markers as soon as one was ordinary and the other held. The router reads a special box of shape NONE as a
path whose ends extend by half its width (``io::Parser::updateNetRouting`` in the router's source), and the ECO's
copy makes each box with its ends already in it. Every held line end and corner therefore stood half a width
outside the real wire: the router checked new wires against corners where there were none, and missed the real
ones. ``hold_net`` now gives each box the shape COREWIRE, which the router reads as it is, and E14 routed the 27 nets
with a clean check and no kept wire changed. The copy of E9, which made held vias into plain boxes of shape NONE,
extended them too, which fits its 19 markers against S9's 13.

Final stage and sign-off
------------------------

F8's own report at SS reads WNS 0.0 ps with a worst slack of +3.1 ps and hold 20.0 ps (F7: +2.9 ps and 20.1 ps).

Run S12, the whole sign-off of F8 with ``--record``, passed every check:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 355 s
   PASS  drc          3 of 3 items passed, 818 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
           note: 51451 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  electrical   13 of 13 items passed, 940 s
   PASS  slack        36 of 36 items passed, 942 s
   PASS  clocks       16 of 16 items passed, 1646 s
   PASS  ir           2 of 2 items passed, 1707 s
   PASS  routing      6 of 6 items passed, 2262 s
   SIGNOFF PASS beaminster_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup slack +3.1 ps, hold slack +2.5 ps, 0 router violations, 0 shorts and 0 opens on 126,045 signal
nets, 886,910 um of signal wire, power 105.98 mW, IR drop 2.29% on VDD and 1.99% on VSS, and port skew 50.4 ps at SS
against 55.6 ps. ``runs/signoff.csv`` now holds S12's figures.

Revision B (runs B6 to B8)
--------------------------

B6 routed B5's placement in four regions with the check, at 4 threads beside E10 and E11, and the kernel stopped
it for memory in the first iteration of its first region. B7 routed the same placement with ordinary kept wires
(dfbbbe0): its first region (3,098 nets, 67,111 kept wires) reached 27.9 GB at half of the first iteration with
3,982 violations at 4 threads and was stopped so that S11 could finish. Ordinary kept wires were dropped with
E11.

B8 is revision B on F8, at 7ff08c7 (``make build/rev_b/eco.odb``). Its placement step, at B's limits from WNS
0.0 ps, hold -2.5 ps and 1,494 pins over 90 ps, took 286 s and gave what B5 gave on F5 but for one crossing net:

.. code-block:: text

   [flow] rev_b: 959 cells added to 132572, 0.72% of 3%
   [flow] eco: 2236 nets changed, 1277 routed nets stripped, 0 changed cells without stored pin access
   [flow] eco: 5539 signal nets crossing 1146 changed cells on M1 to M3 stripped, 181 clock nets crossing them kept
   [flow] rev_b_placed: WNS -11.8 ps, TNS -106.1 ps, worst hold 2.1 ps
   [flow] rev_b_placed: 18 pins over the transition limit

Its route in four regions at 4 threads, with the held boxes of shape COREWIRE:

.. list-table:: B8's route by region
   :header-rows: 1

   * - Region
     - Nets routed
     - Wires held
     - Violations after each iteration
     - Outcome
   * - 0
     - 3,097
     - 68,104 (window 149 x 191 um)
     - 6,556, 1,819, 1,399, 80, 19, 14, 14, 0
     - routed in 1,610 s, peak 17.4 GB (B5's first region stalled at 24 to 29 from its tenth iteration)
   * - 1
     - 1,313
     - 58,574 (window 132 x 190 um)
     - 3,581, 1,165, 977, 160, 58, 47, 45, 45, 35, 32, 32, 28, 28, 28, 28
     - stopped after 15 iterations, about 8 minutes each from the ninth, peak 18.6 GB

The last iterations of region 1 left 22 shorts on M2, 1 on M3, 3 end-of-line keep-out, 1 end-of-line and 1
spacing marker. The router writes its markers only at its end, so where they lie was not read. The route was stopped
to give the machine's memory to a clean rebuild of revision A, and regions 2 and 3 did not start. The database of
region 0 is kept in the build folder; B has no routed timing, GDS or sign-off yet.

Clean rebuild of revision A (run F9)
------------------------------------

F9 is revision A built from a fresh clone of 7ff08c7 with an empty build folder, by ``make grt`` and then
``make final`` (the flow's own thread counts: 8, global routing 6, detailed routing 10). Its stages took:

.. code-block:: text

   [flow] synth done in 97 s
   [flow] floorplan done in 23 s
   [flow] place done in 1981 s
   [flow] cts done in 340 s
   [flow] grt done in 1062 s
   [flow] route done in 5214 s
   [flow] eco_place done in 258 s
   [flow] eco_route done in 305 s
   [flow] finish done in 118 s
   [flow] stream done in 19 s
   [flow] final: WNS 0.0 ps, TNS 0.0 ps, worst hold 20.0 ps

Its synthesis netlist, placed, clock tree, global route, routed, ECO and final databases, final netlist and DEF are
byte for byte those of F8 (SHA-256 compared). The detailed route repeated R5's violations by iteration (33,443,
5,076, 3,758, 136, 7, 3, 3, 0), and the ECO repeated E14 (27 nets, check clean, no kept wire changed). The two GDS
files have the same length and differ in 1,020 bytes, all of them in the date fields of the library and structure
headers (BGNLIB and BGNSTR records), read with a record parser; the layout is the same.

Run S13, the whole sign-off of F9 in the clone's own folder, without ``--record``, ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 345 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  slack        36 of 36 items passed, 902 s
   PASS  routing      6 of 6 items passed, 2222 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS beaminster_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its ``lock`` check had nothing to compare, because the clone stood in a folder without the specification's lock
beside it; its ``record`` check compared its figures with the record of 7ff08c7 (S9's) and passed. This is the
rebuild of revision A alone: ``make signoff`` also builds revision B and was not run.
