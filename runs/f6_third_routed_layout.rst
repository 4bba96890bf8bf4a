Third routed layout: power grid, detailed routing and sign-off (runs P11 to S7)
==============================================================================

IR drop of F2
-------------

Run S6 measured a static drop of 3.72% on VDD and 3.67% on VSS, against 2.88% on F1. The sign-off's voltage map of
VDD (its ``ir/VDD.voltage.csv``) has its lowest points in two rows:

.. code-block:: text

   sram_clock_buffer_12_1,VDD,M1,36.3960,115.2900,0.673986
   clkload775,VDD,M1,36.5040,115.2900,0.674006
   PHY_EDGE_ROW_419_2_Right_5573,VDD,M1,36.7740,115.2900,0.674008
   sram_clock_buffer_13_1,VDD,M1,34.0740,115.2900,0.675614
   sram_clock_buffer_0_2,VDD,M1,133.2180,261.0900,0.675712

Both are the east ends of rows that stop at an SRAM's halo: the channel between cluster 2's two SRAMs (x = 20.9 to
36.9 um) and the row west of bank 0's high SRAM. The voltage falls by 2 mV over the last 3 um of the row, so the
current runs along the M1 and M2 rails, which are 18 nm wide. F2's database has only one VDD strap on M5 in that
channel, at x = 26.6 um, 10.2 um from the row's end. The core grid's M5 straps lie 10.8 um apart and the grid drops
each one that falls inside a macro's halo, so the straps at 15.8, 37.4 and 48.2 um are missing over the SRAMs' rows.
The new tree put the SRAM clock buffers, which switch every cycle, at exactly those row ends, next to the macros'
clock pins, which is why F2 drops more than F1.

The M5 straps are now 5.4 um apart. On the floorplan of P11 the same channel has VDD straps at 25.2, 30.6 and
36.0 um, so the row's end is 0.8 um from a strap. The change adds about 3% of the M5 tracks to the grid.

Placement, clock tree and global route (runs P11, C23, G9)
----------------------------------------------------------

The flow of 7dbfcec was run from synthesis, since the grid is built at the floorplan. Placement took 2,460 s and
ended with the same figures as P10 (WNS -69.5 ps, TNS -2,545.9 ps, 32,205 um2, 55%), so the denser grid did not
move the placement. The tree (C23) took 490 s and ended at WNS 0.0 ps and worst hold 9.7 ps. Global route and
repair (G9) took 1,121 s:

.. code-block:: text

   [flow] grt_pre_repair: WNS -30.1 ps, TNS -3849.5 ps, worst hold 2.0 ps
   [flow] grt: WNS -14.0 ps, TNS -53.1 ps, worst hold 6.6 ps

G8 ended at -6.8 ps and -12.6 ps on the old grid. No congestion report was written, so global routing had no
overflow. The latest register is 441.1 ps at SS (G8: 441.0 ps). The worst setup paths start at
``replay_valid`` of pipelines 0 and 1 and end at the enables of the cluster port's skid and head clock gates
(-14.0 ps and -10.4 ps) and at its ``ready_reg`` (-10.9 ps). They cross about 30 levels of logic (the issue
decision, ``cluster_issue``, ``check_hold`` and ``room``), and a clock gate's clock pin is about 100 ps earlier
than the registers, so repair cannot reach them. Nine clock leaf buffers of the register tree have 122 to 130 ps at
their inputs on the global routes' estimate.

Detailed routing (run R4)
-------------------------

R4 routed G9 at 10 threads in 6,605 s and ended with no violation at iteration 7, so the end iteration of 30 set in
7dbfcec was not reached:

.. list-table:: Detailed routing of G9 at 10 threads (run R4) against R3
   :header-rows: 1

   * - Iteration
     - R4 violations
     - R4 time (min)
     - R4 memory, peak (GB)
     - R3 violations
   * - 0
     - 33,983
     - 29.3
     - 36.4, 38.4
     - 32,426
   * - 1
     - 5,184
     - 35.0
     - 37.9, 41.8
     - 4,716
   * - 2
     - 3,847
     - 22.2
     - 36.9, 41.8
     - 3,433
   * - 3
     - 195
     - 12.3
     - 36.5, 41.8
     - 140
   * - 4 to 6
     - 7, 6, 6
     - 3.2
     - 36.5, 41.8
     - 17, 12, 12
   * - 7
     - 0
     - 1.8
     - 36.5, 41.8
     - 6, and 6 to iteration 63

The router's peak, 41.8 GB, is that of R3, and the minimum-width trunk left no shape that the router could not
mend. The global routing cells are 0.57 um square (a grid of 364 by 511), and the router reads 1,165,946 guides.
Whether the cell size drives the memory was not tried.

Plain detailed route after an ECO (run E4)
------------------------------------------

The ECO's held-wire route stopped after iteration 0 at full size (run E3). As the second way, E3's placed database
(R3's wires, 2,150 changed nets without wire) was given to ``detailed_route`` as it is, at 4 threads, to see whether
the router keeps the routed nets and routes only the changed ones:

.. code-block:: text

   EXP: 124339 routed nets kept, 2150 nets without wire
   [INFO DRT-0184] Done with 546008 vertical wires in 8 frboxes and 380066 horizontal wires in 11 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:05:38, memory = 20001.75 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:13:34, memory = 37018.97 (MB).

Track assignment took every net, not only the changed ones, and the process grew by about 17 GB for each tenth of
iteration 0 until the kernel stopped it at 43.6 GB resident. So a database read from disk is routed again whole.
OpenROAD's change history describes incremental detailed routing only as a second ``detailed_route`` in the session
that ran the first one, and such a session that also held extracted parasitics of two corners ran out of memory
before (run E1). The ECO therefore still has no detailed route at full size.

The same start was run once more with glibc's mmap threshold fixed at 128 KB (``MALLOC_MMAP_THRESHOLD_`` and
``MALLOC_TRIM_THRESHOLD_``), so that freed large blocks go back to the system. At 10% of iteration 0 the router
reported 19,983 MB against 20,002 MB without it, so the growth is live data of the router and not memory that the
allocator keeps. That run was stopped there.

Revision B on F2
----------------

B's placement step stopped on F2 in OpenSTA. Every slack query frees the path ends that the last
``find_timing_paths`` returned, and the step read an endpoint's pin from a freed path end after querying its
setup slack. The step now turns the path ends into pin names first (ddd85a7). On F2 with the parasitics of S6 it
then completed in 230 s at 4 threads with a peak of 4.6 GB:

.. list-table:: Revision B placement on F2
   :header-rows: 1

   * - Figure at B's limits
     - F2
     - B placed, estimated
   * - Setup WNS, TNS (ps)
     - -12.2, -36.8
     - 0.0, 0.0
   * - Worst hold (ps)
     - -5.1
     - +2.0
   * - Data pins over 90 ps
     - 1,606
     - 29
   * - Instances added
     - -
     - 1,015, 0.82% of 124,410

The new nets carry no parasitics, so the placed figures are estimates. B is not routed.

Final stage and sign-off (runs F3 and S7)
-----------------------------------------

The final stage (fill, extraction, netlist, GDS) took 157 s. Its own timing at SS gave WNS -19.1 ps, TNS -89.4 ps
and worst hold 11.8 ps. The whole sign-off of F3 ran from a clean worktree of ddd85a7 with ``--record`` in 2,948 s
and ended as follows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1146 s
           fail pending/*: nothing fails under the pending row beaminster_sf:drc: remove the row
   OPEN  electrical   7 of 13 items passed, 1529 s
           fail slew/func/SS: 19 pins over; worst _179928_/A 0.1638 ns (at most 0.12)
   OPEN  slack        33 of 36 items passed, 1533 s
           fail setup/func/SS: -0.019143 ns (at least 0), g_cluster[3].u_pipe.replay_valid$_SDFFE_PN0P_/QN to
           g_cluster[3].u_port.u_head_gate.u_icg/ENA; 12 of 46085 endpoints miss, by 0.0894 ns in all
           fail hold/func/FF: -0.005872 ns (at least 0), scan_in[7] to g_bank[2].u_bank.s3_row[64]$_DFF_P_/SI
   FAIL  ir           2 of 3 items passed, 2356 s
           fail pending/*: nothing fails under the pending row beaminster_sf:ir: remove the row
   FAIL  routing      6 of 7 items passed, 2945 s
           fail pending/*: nothing fails under the pending row beaminster_sf:routing: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row beaminster_sf:record: remove the row
   SIGNOFF FAIL beaminster_sf (not signed off): 23 passed; failed: routing, ir, drc, record; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The four failed checks failed only because their pending rows from F2 had nothing left under them: the deck found no
marker in the judged rules, routing left none, and the record was taken again. Those rows are removed. With them
removed, the checks that would still fail are slack and electrical, which stay open; this was not run again.

.. list-table:: F3 against F2, sign-off parasitics
   :header-rows: 1

   * - Figure
     - F2 (S6)
     - F3 (S7)
   * - Setup WNS at SS (ps), endpoints
     - -12.2, 6
     - -19.1, 12
   * - Hold at FF (ps), endpoints
     - -4.9, 2
     - -5.9, 1
   * - Data pins over 120 ps at SS
     - 9
     - 19
   * - Static IR drop, VDD and VSS
     - 3.72%, 3.67%
     - 2.29%, 1.99%
   * - DRC markers in judged rules
     - 9 in 4 rules
     - 0
   * - Routing markers
     - 6
     - 0
   * - Insertion, skew at SS (ps)
     - 400.9, 97.0
     - 399.4, 95.5
   * - Hold cells, share of cell area
     - 7,753, 3.50%
     - 7,839, 3.53%
   * - SLVT share of cells
     - 14.2%
     - 14.2%
   * - Cell area (um2), power (mW)
     - 16,166, 105.9
     - 16,174, 106.0

The setup misses are the late issue decision of G9, now 5 ps worse after routing. An RTL change for them is recorded
below. The 19 transition misses sit on three nets that placement
buffers drive over 110 to 131 um (net20653, net21635 and net22407): on the global routes' estimate they were at
120.2 ps or less, and the flow repairs transition before its last global route, not after it.

The project's checks on F3 with the parasitics of S7 (from 5c07ac9 for the scan check): ``check-clock-tree`` fails at
399.4 ps and 95.5 ps (FF 285.6 ps and 78.9 ps, TT 323.9 ps and 83.8 ps), ``check-cells`` passes (14.2% SLVT,
7,839 hold cells, 3.53%), and ``check-scan`` shifts all 16 chains (14,717 scan flops) after its broken case fails.
The scan check first stopped on F3 because it had no model for ``ICGx4_ASAP7_75t_SL``, which the tree now uses; it
now gives every clock gate size and flavour the clock gate model.

Revision B's size on F3 (``make report-rev-b-sizing``): 4,059 endpoints under 10 ps of hold at FF and 2 at SS, 1,651
data pins over 90 ps at SS (1,420 of them under 100 ps), and 338 instances (0.27%) to repair to 0 ps at B's limits,
4,395 (3.53%) with another 10 ps of margin. Three of the endpoints under 10 ps of hold have under 50 ps of setup
(``g_cluster[1].u_port.request_count[1]`` at 11.7 ps, ``u_snoop.issue_line[22]`` at 39.6 ps and
``u_snoop.issue_invalidate`` at 41.5 ps).

The hand-off views of F3 (``make check-views`` with the parasitics of S7) pass all 83 comparisons at SS, TT and FF
after the broken case fails on its four rules. On F2 the view of ``apb_prdata[22]`` was 19.5 ps early at SS, because
``scan_out[15]`` hung on the flip-flop output that also fed ``apb_prdata[22]``, and a Liberty arc cannot carry the
load of another port. With its own buffer on every scan output, F3's APB outputs lie within 1.2 ps of flat timing
(``apb_prdata[29]`` at SS, 194.1 ps flat and 193.0 ps view).

An RTL change for the setup misses (runs P12, C24, G10)
-------------------------------------------------------

The misses of G9 and S7 all leave ``replay_valid`` of a private pipeline, which selects between the replay register
and the port's head request, and cross the issue decision (``room``, ``check_hold``, ``cluster_issue``) into the
port's head and skid clock gate enables, its ready register and the SRAM enables. 750cee6 restructured that logic
with the same behaviour at the ports: the port's gates open on any possible load and the head holds through a data
mux, the count and ready register are formed for both pop outcomes, the issue logic is cut at four kept wires so
that ``check_hold`` and ``snoop_want`` enter only the last gates, and the snoop controller forms both next lines
ahead of ``issue``. The sign-off's design, bench and mutant checks passed as on the old RTL (30 of 30 mutants,
18 of 20 in control, the same two survivors), the four-state check passed, and a lockstep simulation of the old and
new RTL (8 seeds of 20,000 cycles, run outside the repository) found no difference at the ports. In ideal-clock
timing of the synthesized netlist at SS those endpoints gained 135 to 239 ps, for 0.79% more cells.

The flow of 7490dfa (with the second transition repair) was run on it in its own folder at 8 threads:

.. list-table:: The RTL of 750cee6 against that of F3
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Old RTL (P11, C23, G9)
   * - P12, placement, 2,751 s
     - -136.6
     - -68,391.7
     - 1.3
     - -69.5, -2,545.9, 2.9
   * - C24, clock tree and repair, 553 s
     - -0.2
     - -0.4
     - 9.7
     - 0.0, 0.0, 9.7
   * - G10 before repair
     - -28.1
     - -3,641.3
     - 2.8
     - -30.1, -3,849.5, 2.0
   * - G10, 1,222 s
     - -15.5
     - -272.9
     - 6.8
     - -14.0, -53.1, 6.6

P12's worst paths are the scan enable's buffer tree with ideal clocks, which the clock tree stage repairs. At global
route the late decision no longer ends at the clock gates but at the port's head register inputs (``replay_valid``
of pipeline 1 to ``head[20]``, -28.1 ps before repair, -10.7 ps after on pipeline 2), through the same buffered
fanout of ``replay_valid`` into the request select whose line the conflict compares read, and a path from the snoop
controller's ``head`` to the port's snoop entries leads at -15.5 ps. The ideal-clock gains came from logic depth,
while the placed design spends its time in buffering across the die. The change was reverted (0c6e6eb). A fix must
make the conflict compares independent of ``replay_valid``, for example by comparing both request sources and
selecting last.

G10's final estimate had no pin over the 120 ps limit, against 16 in G9 (10 of them clock leaf buffer inputs),
with the second transition repair of 7490dfa. The two changes were not run apart, so G10's larger TNS cannot be assigned to one of them.
