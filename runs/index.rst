Runs
====

Each run below was made from the commit named. Flow runs are stages of the flow at 8 threads unless their record says
otherwise (detailed routing at 14 up to R2 and at 10 from R3, global routing at 6 from G13, revision B's route at 4 up
to B11 and at 8 from B12), timed in the ``func`` mode with uncertainty and derates, at the slow corner with ideal
clocks up to placement and at the slow and fast corners with propagated clocks from the clock tree on. All figures
before detailed routing rest on estimated parasitics. Cells are the placed instances without taps and fill; area is
the cell and macro area and its share of the core. Bench runs are the ``workload`` run of the testbench. A dash means
that the stage was not reached, so the figure does not exist yet.

.. list-table:: Flow runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - before 37587e8, units still being written
     - Global placement
     - 95,887
     - -152.6
     - -8,843
     - 28.3
     - -
     - -
     - 28,200
   * - P2
     - d341248
     - Global placement
     - 103,722
     - -334.1
     - -7,727
     - -15.3
     - -
     - -
     - 29,691 with macros
   * - P3
     - d80c754
     - Global placement
     - 103,849
     - -51.2
     - -1,804
     - -15.4
     - -
     - -
     - 30,673 with macros
   * - P4
     - 5862d71
     - Global placement, legalized
     - 103,849
     - -58.8
     - -2,054
     - -15.4
     - -
     - -
     - 30,673 with macros
   * - P5
     - 7f13931 without the fanout limit, not committed
     - Placement with scan
     - 114,408
     - -4,327.1
     - -28,925,200
     - -6.3
     - -
     - -
     - 32,118, 55%
   * - P6
     - 7f13931
     - Placement with scan
     - 112,941
     - -153.6
     - -86,280
     - -4.9
     - -
     - -
     - 32,095, 55%
   * - C6
     - 6bddd7c
     - Clock tree and repair at SS and FF, propagated clocks
     - 128,843
     - 0 (slack +3.7)
     - 0
     - -24.2
     - -
     - -
     - 33,541, 57%
   * - G1
     - 6bddd7c
     - Global route and repair
     - 130,806
     - -6.9
     - -15.3
     - -59.7
     - 0
     - -
     - 33,689, 58%
   * - R1
     - 6bddd7c
     - Detailed route, stopped with DRT-0255 in the first iteration
     - 130,806
     - -
     - -
     - -
     - -
     - -
     - -
   * - P7
     - c449759
     - Placement with scan, core margin 2.16 um
     - 112,982
     - -158.1
     - -19,795
     - -5.1
     - -
     - -
     - 32,090, 55%
   * - C7
     - c449759
     - Clock tree and repair at SS and FF, propagated clocks
     - 128,411
     - 0 (slack +3.0)
     - 0
     - +9.4
     - -
     - -
     - about 33,500, 57%
   * - G2
     - c449759
     - Global route and repair
     - -
     - -8.2
     - -60.8
     - -8.5
     - 0
     - -
     - 33,721, 58%
   * - R2
     - c449759
     - Detailed route, 14 threads, 6,169 s
     - 131,351
     - -
     - -
     - -
     - -
     - 0
     - -
   * - E1
     - a32dcb5 before its last change to ``flow/eco_route.tcl``
     - ECO on R2, detailed routing killed out of memory
     - -
     - -9.3 at its start
     - -19.0 at its start
     - -2.6 at its start
     - -
     - 1,733,979 at 30% of the first iteration
     - -
   * - F1
     - a32dcb5
     - Fill, extraction and GDS of R2, timed at SS alone
     - 131,351
     - -9.3
     - -19.0
     - 7.3 at SS
     - -
     - 0
     - 33,721, 58%
   * - P8
     - 9ad6406
     - Placement with scan, every port buffered, 25% slew margin
     - 114,127
     - -69.5
     - -2,534
     - 2.9
     - -
     - -
     - 32,204, 55%
   * - C14
     - 9ad6406
     - Clock tree and repair at SS and FF, ICGx4 SLVT clock gates, SRAM clock chains
     - not counted
     - 0
     - 0
     - 9.2
     - -
     - -
     - 33,306, 57%
   * - C15
     - dd73996
     - Clock tree and repair at SS and FF, the trunk's wide rule on M4 to M7 as well
     - not counted
     - 0
     - 0
     - 9.2
     - -
     - -
     - 33,306, 57%
   * - G3
     - 9ad6406 with layer adjustments of 0.5 on M2 and 0.4 on M3
     - Global route and repair, clock nets on M5 to M7
     - 126,132
     - -614.7
     - -19,271
     - 4.1
     - 0, with detours
     - -
     - 33,378, 57%
   * - G4
     - 9ad6406
     - Global route and repair, clock nets on M5 to M7, every adjustment 0.25
     - 126,251
     - -275.5
     - -921
     - 4.9
     - 0, with detours
     - -
     - 33,388, 57%
   * - G5
     - dd73996
     - Global route and repair, clock nets on M4 to M7, every adjustment 0.25
     - 126,060
     - -11.0
     - -60.8
     - 2.9
     - 0
     - -
     - 33,369, 57%
   * - C16
     - 4c7e87f
     - Clock tree and repair at SS and FF, SRAM chains three levels above the leaves
     - not counted
     - 0
     - 0
     - 9.7
     - -
     - -
     - not read
   * - G6
     - 4c7e87f
     - Global route and repair from C16, clock nets on M4 to M7
     - 124,410
     - -5.4
     - -11.0
     - 7.6
     - 0
     - -
     - 33,251, 57%
   * - R3
     - 4c7e87f
     - Detailed route of G6, 10 threads, 9,534 s, 42.1 GB peak
     - 124,410
     - -
     - -
     - -
     - -
     - 6
     - -
   * - E3
     - 4c7e87f
     - ECO on R3, its detailed route stopped after iteration 0 (82,431 violations)
     - -
     - -12.2 at its start
     - -36.8 at its start
     - -0.1 at its start
     - -
     - -
     - -
   * - F2
     - 4c7e87f, final stage from R3 without the ECO
     - Fill, extraction and GDS of R3, timed at SS alone
     - 124,410
     - -12.2
     - -36.8
     - 14.8 at SS
     - -
     - 6
     - 33,251, 57%
   * - G8
     - f001ccc
     - Global route and repair, trunk at the minimum width, from P9 (scan outputs not yet buffered)
     - not counted
     - -6.8
     - -12.6
     - 7.6
     - not read
     - -
     - 33,252, 57%
   * - P10
     - 9ff783e
     - Placement with a buffer on every scan output
     - not counted
     - -69.5
     - -2,545.9
     - 2.9
     - -
     - -
     - 32,205, 55%
   * - P11
     - 7dbfcec
     - Placement with M5 straps every 5.4 um, 2,460 s
     - not counted
     - -69.5
     - -2,545.9
     - 2.9
     - -
     - -
     - 32,205, 55%
   * - C23
     - 7dbfcec
     - Clock tree and repair, 490 s
     - not counted
     - 0.0
     - 0.0
     - 9.7
     - -
     - -
     - 33,193, 57%
   * - G9
     - 7dbfcec
     - Global route and repair, 1,121 s
     - not counted
     - -14.0
     - -53.1
     - 6.6
     - none (no congestion report)
     - -
     - 33,258, 57%
   * - R4
     - 7dbfcec
     - Detailed route of G9, 10 threads, 6,605 s, 41.8 GB peak, clean at iteration 7
     - 124,498
     - -
     - -
     - -
     - -
     - 0
     - -
   * - E4
     - 4c7e87f
     - Plain detailed route of E3's database, stopped by the kernel at 43.6 GB in iteration 0
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - F3
     - 7dbfcec, final stage from R4 without the ECO
     - Fill, extraction and GDS of R4, timed at SS alone
     - 124,498
     - -19.1
     - -89.4
     - 11.8 at SS
     - -
     - 0
     - not read
   * - P12
     - 750cee6 (reverted), 7490dfa
     - Placement of the restructured RTL, 2,751 s
     - not counted
     - -136.6
     - -68,391.7
     - 1.3
     - -
     - -
     - 32,237, 55%
   * - C24
     - 750cee6 (reverted), 7490dfa
     - Clock tree and repair, 553 s
     - not counted
     - -0.2
     - -0.4
     - 9.7
     - -
     - -
     - not read
   * - G10
     - 750cee6 (reverted), 7490dfa
     - Global route and repair with the second transition repair, 1,222 s
     - not counted
     - -15.5
     - -272.9
     - 6.8
     - none (no congestion report)
     - -
     - 33,311, 57%
   * - G11
     - 7490dfa and the scan input margin of 0a52994, on C23
     - Global route and repair with the second transition repair and no repair after it, 6 threads, 970 s
     - not counted
     - -19.9
     - -254.9
     - 4.4
     - none (no congestion report)
     - -
     - 33,267, 57%
   * - P13
     - a copy of ``replay_valid`` for the check select (not kept), 8 threads
     - Placement, 1,856 s
     - not counted
     - -217.1
     - -104,788.1
     - 2.6
     - -
     - -
     - 32,145, 55%
   * - C25
     - as P13
     - Clock tree and repair, 325 s
     - not counted
     - 0.0
     - 0.0
     - 9.2
     - -
     - -
     - 33,199, 57%
   * - G12
     - as P13, flow of 7490dfa with the scan input margin
     - Global route and repair, 839 s
     - not counted
     - -17.0
     - -1,627.3
     - 6.1
     - none (no congestion report)
     - -
     - 33,256, 57%
   * - G13
     - 0a52994, on C23
     - Global route and repair, with setup and hold repair after the second transition repair, 6 threads, 1,014 s
     - not counted
     - -3.8
     - -3.8
     - 6.2
     - none (no congestion report)
     - -
     - 33,273, 57%
   * - E5
     - before f0f68c2, on R5
     - ECO with clock nets split above 75 ps, 194 cells added, 703 nets routed among held wires; stopped at iteration 9
       with 10,338 violations, because the held wires had been rewritten by extraction
     - not counted
     - 0.0 (estimated)
     - 0.0
     - 2.0
     - -
     - 10,338
     - -
   * - E6
     - before f0f68c2, on R5
     - ECO without clock splits, 96 nets routed; stopped at iteration 5 with 4,069 violations, same cause
     - not counted
     - 0.0 (estimated)
     - 0.0
     - 2.5
     - -
     - 4,069
     - -
   * - E7
     - before f0f68c2, on R5
     - ECO with Vt swaps first, 24 nets routed; stopped at iteration 10 with 1,688 violations, same cause
     - not counted
     - 0.0 (estimated)
     - 0.0
     - 2.5
     - -
     - 1,688
     - -
   * - E8
     - f0f68c2, on R5
     - ECO with the extraction in its own session: 3 Vt swaps, 3 buffers, 27 nets routed in 211 s at 8 threads
     - 124,652
     - 0.0 (estimated)
     - 0.0
     - 2.5
     - -
     - 0
     - -
   * - F5
     - f0f68c2, on E8
     - Final stage: fill, extraction, netlist and GDS
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS), 2.5 (FF)
     - -
     - 0
     - -
   * - E9
     - b613c79, on E8's placement
     - E8's route again with held vias copied as plain boxes, 27 nets in 213 s; not kept
     - 124,652
     - 0.0 (estimated)
     - 0.0
     - 2.5
     - -
     - 0
     - -
   * - F6
     - b613c79, on E9
     - Final stage of E9; not kept
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS)
     - -
     - 0
     - -
   * - B5
     - f0f68c2, on F5
     - Revision B's placement step: 959 instances added to 132,572 (0.72%), 2,236 nets changed and 5,540 crossing
       nets stripped; route stopped twice (one region: 29.7 GB at a third of iteration 0; four regions: first region
       stalled at 24 to 29 violations)
     - not counted
     - -11.8 (estimated)
     - -106.1
     - 2.1
     - -
     - -
     - -

   * - E10
     - before dfbbbe0, on E8's placement
     - E8's route with a check after it and the markers' nets routed again; 13, 8 and 9 markers at three checks;
       stopped
     - 124,652
     - 0.0 (estimated)
     - 0.0
     - 2.5
     - -
     - 13, 8, 9 (check)
     - -
   * - E11
     - dfbbbe0, on E8's placement
     - ECO route with kept signal wires ordinary: 27 nets, 179 kept nets rerouted by the router, 24.4 GB
     - 124,652
     - 0.0 (estimated)
     - 0.0
     - 2.5
     - -
     - 0
     - -
   * - F7
     - dfbbbe0, on E11
     - Final stage of E11; its sign-off S11 found shorts at the window's edges; not kept
     - 124,652
     - 0.0 (+2.9 worst)
     - 0.0
     - 20.1 (SS)
     - -
     - 20 shorts (S11)
     - -
   * - E12
     - before 93da207, on E8's placement
     - Kept wires ordinary only where they meet the routed nets' guides; 2,302 violations after iteration 0; stopped
     - 124,652
     - -
     - -
     - -
     - -
     - 2,302
     - -
   * - E14
     - 93da207, on E8's placement
     - ECO route with held boxes of shape COREWIRE: 27 nets in 171 s, check clean, no kept wire changed
     - 124,652
     - 0.0 (estimated)
     - 0.0
     - 2.5
     - -
     - 0
     - -
   * - F8
     - 93da207, on E14
     - Final stage: fill, extraction, netlist and GDS
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS)
     - -
     - 0 (S12)
     - -
   * - B6, B7
     - before dfbbbe0 and dfbbbe0, on B5's placement
     - B's route in four regions: B6 stopped by the kernel for memory beside E10 and E11; B7 with ordinary kept wires
       reached 27.9 GB at half of iteration 0 at 4 threads; stopped
     - not counted
     - -
     - -
     - -
     - -
     - 3,982 (B7, half of iteration 0)
     - -
   * - B8
     - 7ff08c7, on F8
     - B's placement step (959 instances added, 0.72%) and route in four regions at 4 threads: region 0 routed to
       no violation in 1,610 s at 17.4 GB; region 1 stalled at 28 and was stopped after 15 iterations
     - not counted
     - -11.8 (estimated)
     - -106.1
     - 2.1
     - -
     - 28 (region 1)
     - -
   * - T4, T5
     - 7ff08c7 with the route capped at iteration 8, on B8's first region
     - B8's second and third regions again, to iteration 8, for the router's report: every marker between a routed
       net and a held wire, most held wires routed by the first region, two on new buffers under clock wires
     - not counted
     - -
     - -
     - -
     - -
     - 35 (T4), 16 (T5)
     - -
   * - B9
     - bf8c662 (placement and route), on F8
     - B's placement step (1,114 instances added, 0.84%; registers and clock gates kept at their size; 114 new
       cells moved off clock wires) and route in four regions capped at iteration 8, then three repairs: 7,250
       nets routed, clock nets unchanged, 16 checker markers left; routed timing at B's limits
     - not counted
     - -25.9 (extracted)
     - -476.0
     - -5.5
     - -
     - 16 (checker)
     - -
   * - T6, T7
     - f250a67, on F8's routed and final databases
     - B's timing ECO step on A's routed database at B's limits (WNS 0.0, hold +2.0 ps estimated, 486 cells new);
       B's placement step again, B9's database but for the clock gates' do-not-touch flag
     - not counted
     - 0.0 (T6, estimated)
     - 0.0
     - 2.0
     - -
     - -
     - -
   * - F9
     - 7ff08c7, fresh clone
     - Revision A from an empty build folder to GDS: every database, the netlist and the DEF byte for byte F8's, the
       GDS the same but for its header dates
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS)
     - -
     - 0 (S13)
     - -

   * - F10
     - f250a67, from F9's stages in a fresh clone
     - ECO placement, fill and stream again after script changes: final database and netlist byte for byte F8's;
       hand-off views F8's but for the GDS dates; check-views 113 of 113
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS)
     - -
     - 0 (S12)
     - -
   * - B9 final
     - 08f95bc to fbdfe67, on B9
     - B's timing ECO (33 Vt swaps, 62 buffers; 496 nets routed, 4 checker markers on one net), fill and GDS;
       sign-off S14 fails setup, one short and 16 clock pins over 90 ps
     - 125,828
     - -16.0 (S14)
     - -53.8
     - met (S14)
     - -
     - 1 short (S14)
     - -

   * - T8
     - a1d804f, on B9's routed database
     - B's setup stage: 32 Vt swaps in place took setup from -25.9 ps to met (2 ps margin) in 3 minutes; its wires
       were not compared (T11)
     - not counted
     - 0.0 (+2.7 worst)
     - 0.0
     - -5.5
     - -
     - -
     - -
   * - T9
     - a1d804f, resumed at the check from B9's final route
     - The check keeps the short with a clock net and strips 61 nets beside 5 markers; their repair routed to no
       violation; the second check was ended by the kernel at 49 GB on the 7.3 GB database
     - not counted
     - -
     - -
     - -
     - -
     - 0 (router's report)
     - -
   * - T10
     - a1d804f, B9's timing ECO region 3 again
     - With and without the repeated port access points (608,329 of 610,176 dropped): the same wire on every
       net, 258 MB against 317 MB
     - not counted
     - -
     - -
     - -
     - -
     - 0
     - -
   * - T11, T12
     - a1d804f with a wire check, and 1fc03b0, on B9's routed database
     - The setup stage's swaps lost the wires of 70 nets (T11); made on a fresh copy, every routed net kept its
       wire, equal to the input's (T12)
     - not counted
     - 0.0
     - 0.0
     - -5.5
     - -
     - -
     - -
   * - F11
     - a1d804f, from F10's stages in the release clone
     - A's ECO route again after the script change: ECO database byte for byte F8's, final stage skipped
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS)
     - -
     - 0 (S12)
     - -
   * - F12
     - 2d96165, from F11's stages in the release clone
     - A's ECO placement and route again after a comment change in flow/eco.tcl: both databases and the final
       database byte for byte F11's (F8's)
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS)
     - -
     - 0 (S18)
     - -
   * - B10
     - a1d804f (route) and 1fc03b0 (setup stage, fill, GDS), on B9's first route
     - B's timing ECO route again with the new repairs (496 nets, 66 neighbours rerouted, no checker marker, clock
       nets unchanged), 22 Vt swaps for setup, fill and GDS; sign-off S17 SIGNOFF OPEN, open only on the frozen
       tree's 16 clock pins over 90 ps
     - 125,828
     - 0.0 (+2.1 worst, S17)
     - 0.0
     - 1.9 (FF, S17)
     - -
     - 0 (S17)
     - -
   * - F13
     - 53e31f1, from F12's stages in the release clone
     - A's ECO route again after the route check's confirmation boxes were added: its check found no marker, and
       the ECO database and the final database are byte for byte F12's (F8's)
     - 124,652
     - 0.0 (+3.1 worst)
     - 0.0
     - 20.0 (SS)
     - -
     - 0 (S18)
     - -
   * - B11
     - 53e31f1, from B's placement in the release clone
     - B from an empty build folder: first route with confirmed markers only (933 nets in its first repair, no
       marker left, clock nets unchanged), timing ECO (522 nets rerouted), 9 Vt swaps for setup, fill and GDS;
       sign-off S19 SIGNOFF OPEN, open only on the frozen tree's 16 clock pins over 90 ps
     - 125,827
     - 0.0 (+3.2 worst, S19)
     - 0.0
     - 0.8 (FF, S19)
     - -
     - 0 (S19)
     - -
   * - M1
     - 2bb2677, on F13's and B11's stages in the release clone
     - ``make signoff`` in one call with no stage rebuilt: A's sign-off S20 SIGNOFF PASS (S22 with ``--release``,
       beside it), A's views, checks and B's checks and views as before, B's sign-off S21 SIGNOFF OPEN on the
       pending clock pin slew; the two clock tree checks failed (pending)
     - 124,652 (A), 125,827 (B)
     - 0.0 (+3.1 worst, S20; B +3.2, S21)
     - 0.0
     - 2.5 (FF, S20; B 0.8, S21)
     - -
     - 0 (S20, S21)
     - -
   * - M2
     - f912162, fresh clone with an empty build folder
     - ``make signoff-a`` in one call: A from synthesis to GDS with its ECO, every database byte for byte F8's;
       A's sign-off S24 SIGNOFF PASS with S20's figures, views 113 of 113, the clock tree check failed (pending)
     - 124,652
     - 0.0 (+3.1 worst, S24)
     - 0.0
     - 2.5 (FF, S24)
     - -
     - 0 (S24)
     - -
   * - P14
     - 9c37e45 (outline of RTL freeze), RTL of ea26811, in a clone of its own
     - Placement, 1,869 s, 52.8% utilization at the floorplan
     - not counted
     - -135.2
     - -67,460.1
     - -0.3
     - -
     - -
     - -
   * - F14
     - ea26811 (RTL), fc0de2b (ECO), from an empty build folder
     - A with the four pipeline mends, synthesis to GDS with its ECO (59 Vt swaps, 11 new cells, 184 nets routed,
       none left unrouted; the first ECO attempt, before fc0de2b, left one net unrouted); sign-off S27 SIGNOFF FAIL
       on clock slew at 2 register clock pins (61.8 ps at TT) and on the die area goal (60,781 um2)
     - 126,218
     - 0.0 (+1.1 worst, S27)
     - 0.0
     - 2.1 (FF, S27)
     - -
     - 0 (S27)
     - -
   * - T16 to T18
     - d2e284f and a027ab6, on F14's databases
     - Clock net splits by reach on the tree stage's database (T16: siblings on tree nets raised a level 3 net to
       114 ps at SS), by slew through the tree stage from F14's placement (T17: 8 nets split, 6 SRAM clock pins
       left over 75 ps), and stronger SRAM clock buffers on the final database (T18: 93.6 to 87.1 ps at SS)
     - not counted
     - -
     - -
     - -
     - -
     - -
     - -
   * - F15
     - a027ab6 (clock net splits, BUFx12f SRAM clock buffers, outline of RTL freeze), RTL of ea26811, from F14's
       build folder with every stage rerun
     - A signed off: synthesis to GDS with its ECO (50 Vt swaps, 14 new cells, 190 nets routed), 9,786 s of
       stages; sign-off S29 SIGNOFF PASS (clock slew 59.8 ps at TT, die 60,655 um2)
     - 125,452
     - 0.0 (+4.1 worst, S29)
     - 0.0
     - 2.2 (FF, S29)
     - -
     - 0 (S29)
     - 33,134 with macros
   * - T19, T20
     - 13d2808 and 7f4404c, on B12's databases
     - SLVT swaps of the five tie-driven buffers on B's routed database with its extraction (T19: worst load pin
       102.3 to 89.9 ps at SS), and the setup stage's repeated repair on the second round's routed database (T20:
       18 swaps, +3.0 ps worst setup slack after the one swap of the first repair was undone)
     - not counted
     - -
     - -
     - -
     - -
     - -
     - -
   * - B12
     - 7f4404c (placement step at 13d2808 with the same inputs), on F15
     - B rebuilt on the signed-off A: first route at 8 threads (4,548 s, 7,758 nets, clock nets unchanged), two
       timing ECO rounds with 7 output port wires split, SLVT swaps for transition and setup, fill and GDS; trial
       sign-off S30 on a first build failed on two port nets that a first repeater script gave two drivers, on
       shift-mode port slew and on setup (-1.8 ps); sign-off S31 SIGNOFF PASS
     - 126,708
     - 0.0 (+3.0 worst, S31)
     - 0.0
     - 1.1 (FF, S31)
     - -
     - 0 (S31)
     - -
   * - T21, T22
     - 7724e98 and the commits before it, on F16's first ECO round
     - Second ECO rounds on the routed result of the first: ``flow/eco.tcl`` again (T21: -42.2 ps once routed,
       -8.6 ps after the swaps) and ``flow/eco_size.tcl`` with a 2 ps setup margin (T22: -3.0 ps routed, -1.6 ps
       after the swaps)
     - not counted
     - -
     - -
     - -
     - -
     - -
     - -
   * - F16
     - 35d2ee3 (RTL, the home snoop set hold), 7724e98 (the ECO's second round), from F15's build folder with every
       stage rerun
     - A signed off: synthesis to GDS with two ECO rounds (the first left -18.1 ps once routed; the second sized 5
       cells and swapped 2, then 6 swaps in place); sign-off S33 SIGNOFF PASS (setup +0.5 ps, clock slew 51.5 ps
       at TT, die 60,655 um2)
     - 125,055
     - 0.0 (+0.5 worst, S33)
     - 0.0
     - 3.8 (FF, S33)
     - -
     - 0 (S33)
     - -
   * - B13
     - 7724e98, on F16
     - B's placement, route, setup stage and first ECO placement on F16, stopped in the first ECO route; not
       resumed, because F16's clock tree put a clock pin at 104.0 ps at SS, over B's 90 ps, on a tree that B keeps
     - not counted
     - -
     - -
     - -
     - -
     - -
     - -
   * - T23 to T26
     - 7724e98 and cfdd4c8, on F16's placement
     - The clock tree stage without repair at 4 threads, judged by the clock tree check's script on placement
       parasitics at SS: as it was (T23: 427.8 ps insertion, 112.8 ps skew, 108.5 ps transition), without added
       stages behind clock buffers (T24: 423.0, 108.1, 89.2 ps), with SRAM chains hung two levels up (T25: 431.3,
       106.1, 89.0 ps) and with at least three buffers in each SRAM chain (T26: 423.0, 97.8, 71.2 ps)
     - not counted
     - -
     - -
     - -
     - -
     - -
     - -
   * - F17
     - cfdd4c8 (clock tree stage without added stages, SRAM chains of at least three buffers), RTL of 35d2ee3, from
       F16's build folder, every stage from the clock tree on rerun on F16's placement
     - A signed off: clock tree to GDS with two ECO rounds (the first started at -15.9 ps: 25 Vt swaps and a
       ``scan_en`` buffer; the second 1 resize and 29 swaps), 7,801 s of stages; sign-off S34 SIGNOFF PASS (setup
       +7.5 ps; clock tree 394.7 ps, 93.7 ps, transition 73.5 ps at SS)
     - 125,216
     - 0.0 (+7.5 worst, S34)
     - 0.0
     - 2.1 (FF, S34)
     - -
     - 0 (S34)
     - -
   * - B14
     - cfdd4c8, with the Vt swap stage of 6b872bc from the first swap stage on, on F17
     - B built to GDS on F17, 8,632 s: route at 8 threads (4,769 s), two timing ECO rounds with 8 output port wires
       split, Vt swaps; 1,248 cells added (1.00%); the flow's extraction leaves 4 pins at 90.2 to 92.2 ps; no
       sign-off yet
     - 126,464
     - 0.0 (flow's own extraction)
     - 0.0
     - 2.0 (flow's own extraction)
     - -
     - -
     - -

.. list-table:: Workload runs
   :header-rows: 1

   * - Run
     - RTL
     - Home snoops
     - Requests per kcycle
   * - W1
     - 6390f6b, queues of 4, 24 tracker entries
     - every 16 cycles
     - 1681
   * - W2
     - as W1 with 32 tracker entries
     - every 16 cycles
     - 1712
   * - W3
     - as W1 with answer and crossbar queues of 8
     - every 64 cycles
     - 1979
   * - W4
     - d341248, queues of 8, 32 tracker entries
     - every 64 cycles
     - 1999
   * - W5
     - decef75
     - every 64 cycles
     - 2000
   * - W6
     - d80c754
     - every 16 cycles
     - 1957

Records
-------

.. toctree::

   p1_first_placement
   p2_snoop_issue_path
   p3_placed_within_budget
   w_workload_rate
   f1_scan_and_clock_tree
   f2_global_route_and_routing
   s1_first_signoff_run
   f3_routed_and_eco
   f4_clock_tree_rebuild
   h1_hold_breakdown
   b1_revision_b
   f5_second_routed_layout
   f6_third_routed_layout
   f7_fourth_routed_layout
   f8_closing_eco
   f9_held_wire_shapes
   b2_revision_b_route
   b3_revision_b_closure
   r1_release_progress
   b4_revision_b_rebuild
   r2_release_1_0
   r3_revision_a_from_empty
   r4_pipeline_mends
   r5_clock_slew
   r6_revision_b_on_f15
   r7_set_stream_snoops
   r8_clock_tree_mend

``runs/signoff.csv`` holds the figures of run S34 on F17 (rows ``beaminster_sf``) and of run S32 on B12, which
stands on F15 (rows ``beaminster_sf_b``), written by ``signoff run --record``. The ``record`` check compares every later whole run with
them.

The continuous integration script, run from a fresh clone of 41ee9a5 with an empty build folder and an empty home
folder, took 36 minutes, closed with ``ci: 5 passed, 0 failed``, and repeated P4 exactly (WNS -58.8 ps, TNS
-2053.6 ps at 8 threads).
