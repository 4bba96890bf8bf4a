Four pipeline mends and revision A laid out again (runs F14, S26 and S27)
=========================================================================

Simulation from the ports of the RTL at f954843 showed four defects of the private pipeline and the home snoop
issue. Each input was legal by the interface document. Commit ea26811 mends them, and each has a bench case that
fails on the RTL of f954843 and passes on ea26811. Revision A was then laid out again from an empty build folder
(run F14) and signed off (run S27). Revision B was not rebuilt.

The four mends
--------------

.. list-table:: Defects, causes and mends (``rtl/sf_private_pipe.sv`` unless named)
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Bench case
   * - A home snoop of a line that four clusters keep moving was not answered within 5,000 cycles
     - The pipes held cluster requests only once the snoop could issue (``want``), so while it waited for a move
       of its line they went on issuing READs of the line and misses whose victim was the line, each a new move
     - ``sf_snoop_ctrl`` gives the pipes ``wait_issue`` while a snoop waits to issue, and each pipe holds new
       cluster requests of the snoop's private set (line bits 7:0) for the whole wait
     - ``snoops``: ``run_moving_line_snoops``
   * - A home snoop did not find a way whose parity bit alone was wrong
     - Snoop lookups used the cluster requests' hit, which requires good parity
     - A snoop lookup hits on tag and presence whatever the parity, and an invalidating snoop keeps the error
     - ``parity``: ``run_snoop_failed_way``
   * - A refetch into a way that a parity error zeroed while the refetch waited tracked the line with tag 0 of the
       set, which the cluster never read
     - The refetch set four core bits in whatever the way held when it was written
     - A cluster request that zeroes a failed way cancels a refetch still pending for that way (one bit for each
       tracker entry of the partition), and the cancelled refetch writes nothing but still frees its entry
     - ``parity``: ``run_refetch_failed_way``, ``run_refetch_entries_failed``
   * - READ miss, EVICT and READ of one line by one cluster in consecutive cycles left the line in two ways
     - A pending way whose last core bit the EVICT cleared no longer matched its line, and victim choice, which
       skips pending ways, took another
     - A way that a miss of the same line allocated one or two cycles earlier (still in the update or write stage)
       hits without a core bit. Later requests of the line wait in the tracker until the move completes
     - ``review``: ``run_read_evict_read``, ``run_refetch_entries``

The moving-line case sends one snoop of each kind after 300 cycles of traffic in which every cluster reads the line
and 22 others of its set back to back, and requires each answer within 100 cycles. It then checks, with each
cluster in turn sending hits of other sets while the other three keep the line moving and eight snoops follow one
another, that the hits keep at least three quarters of their rate. On f954843 and on ea26811:

.. code-block:: text

   f954843  BENCH FAIL query home snoop of a line that keeps moving: query snoop of line 000037688 not answered
            101 cycles after it arrived, 3 READs of the line accepted and answered since
   ea26811  query snoop answered 22 cycles after it arrived
            invalidating snoop answered 32 cycles after it arrived

The other three cases fail on f954843 with ``cluster 0 holds line 000008b28 but the home snoop did not find it``,
``line 0 of the set, which no cluster read: query snoop of line 000000040 found clusters 0001, expected 0000`` (gaps
of 1 to 8 cycles between the two READs; 9 and 12 pass, as the refetch is then written first) and ``READ from core 0
two cycles after the first answered new, expected private hit``. Copies of ea26811 with one mend undone each failed
only their own case, and a copy that held every request while a snoop waited failed the rate check (134 hits against
287). These copies were built with the bench's Verilator command outside the repository and are not kept.

CI at 632eb22 (run S26, 599 s) drew 50 mutants. Three of the new logic survived: ``refetch_cancel[3]`` of cluster 3
stuck at 1, the fetch term of cluster 2's cancel for entry 3 stuck at 0, and the set compare of cluster 0's hold
stuck at 1, because the refetch cases used only the lowest free tracker entry and the rate check watched cluster 3
only. 9630029 holds bank 0's lookups so that seven refetches take entries 0 to 6 of each partition, and checks the
rate with each cluster as the quiet one. ``signoff --only mutants -j 4`` then caught 30 of 30 (1 more proved
equivalent) and 19 of 20 in control logic; the survivor is bank 1's ``init_row[5]`` inverted, as in S23. Entry 7
never holds a refetch, because a READ issues only with two free entries, so a fault in ``refetch_cancel[7]`` cannot
be seen at the pins.

Revision A laid out again (run F14)
-----------------------------------

F14 is the flow of release 1.0 run from an empty build folder under ``/var/cache`` on the RTL of ea26811, stage by
stage (``make place``, ``make grt``, ``make final``), with the ECO stages of fc0de2b. Synthesis gave 104,370 cells
as the sign-off counts them, 1,012 more than the RTL of 16ed8ff.

.. code-block:: text

   [flow] synth done in 103 s
   [flow] floorplan done in 21 s
   [flow] place done in 3153 s
   [flow] placed: WNS -142.1 ps, TNS -43028.2 ps, worst hold -0.7 ps
   [flow] cts done in 884 s
   [flow] cts: WNS -1.1 ps, TNS -1.6 ps, worst hold 9.8 ps
   [flow] grt done in 1207 s
   [flow] grt: WNS -8.6 ps, TNS -8.6 ps, worst hold 6.7 ps
   [flow] route done in 6112 s
   [flow] eco_place done in 234 s
   [flow] eco_route done in 689 s
   [flow] finish done in 126 s
   [flow] stream done in 24 s

The stages took 12,553 s, against 8,817 s for M2. Placement was slower and worse than P11's (2,460 s, WNS -69.5 ps):
1,166 of its failing endpoints were scan enable pins behind a chain of 22 buffers that ``repair_design`` built
from the ``scan_en`` port, and the worst pipeline path, ``replay_valid`` of pipe 2 to its answer credit count
(-113.7 ps), runs through the tracker's issue check as before. The compare that holds a waiting snoop's set is not on
it: the worst path through cluster 0's ``snoop_wait`` had +179.3 ps. The clock tree stage's repair brought setup to
-1.1 ps, and global routing ended at -8.6 ps on one endpoint, ``replay_valid`` of pipe 0 to its port's skid gate
enable, the path of the worst setup slack in S20. Detailed routing ended with no violation at its fifth iteration
(33,223 violations after iteration 0, 5,364, 4,216, 163, 10, 0) and peaked at 42,662 MB at 10 threads.

The ECO found the routed database at WNS -19.5 ps, TNS -58.8 ps and worst hold -0.5 ps on its own extraction, with
no pin over the transition limit. It swapped 59 cells to another Vt in place and added 11, which left WNS 0.0 ps and
hold +2.1 ps, and routed the 184 nets that it changed or that cross its changed cells, with every other wire held.

The first ECO attempt, with the ECO script of release 1.0, routed 183 nets and left one unrouted:

.. code-block:: text

   [flow] eco: scan_en had no buffer of its own, buffered by port_buffer_1
   [flow] eco route: 183 nets rerouted, 1 left unrouted
   [flow] eco route: clock nets 1726 unchanged, 1 changed, 0 new

The repairs after placement had left the ``scan_en`` port driving several cells, which no earlier layout had done.
The ECO buffers such a port, but it did so before ``global_route -start_incremental``, so the new net between the
buffer and its loads got no route guides and the ECO route, which routes only nets with guides, passed it by.
fc0de2b buffers the ports after the incremental global route opens; the net then had 5 guides, and the second attempt
routed 184 nets and left none unrouted. In both attempts one clock net, ``clknet_leaf_41_clk_trunk_3_regs``, changed
its wire, because it runs beside cells that the ECO changed; revision A's ECO does not freeze the tree. The final
stage read WNS 0.0 ps (worst +1.4 ps, ``scan_en`` to a link register's scan enable) and hold +17.9 ps at SS on the
final database.

Revision A's sign-off (run S27)
-------------------------------

``signoff run signoff/beaminster_sf.toml --record -j 10 --out build/signoff/full`` ran on F14's final database and
GDS in 2,243 s and ended in SIGNOFF FAIL:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 743 s
   PASS  mutants      2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 989 s
   PASS  lvs          7 of 7 items passed, 723 s
   PASS  electrical   13 of 13 items passed, 1112 s
   PASS  slack        36 of 36 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1183 s
   FAIL  clocks       14 of 16 items passed, 1746 s
           fail slew/func/TT: 61.846 ps (at most 60), u_tracker.g_entry[17].way_q[0]$_SDFF_PN0_/CLK; 2 of 14749
           pins over
           fail slew/shift/TT: 61.846 ps (at most 60), u_tracker.g_entry[17].way_q[0]$_SDFF_PN0_/CLK; 2 of 14749
           pins over
   PASS  routing      6 of 6 items passed, 2233 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 60781 (at most 60700)
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL beaminster_sf (not signed off): 26 passed; failed: clocks, goals; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. list-table:: Revision A of release 1.0 against F14
   :header-rows: 1

   * - Figure
     - S20 (F8, RTL of 16ed8ff)
     - S27 (F14, RTL of ea26811)
   * - Cells at synthesis
     - 103,358
     - 104,370
   * - Setup at SS
     - +3.1 ps
     - +1.1 ps, ``scan_en`` to a link register's scan enable
   * - Hold at FF and SS
     - +2.5, +20.0 ps
     - +2.1, +17.9 ps
   * - Worst data pin transition
     - under 120 ps
     - 119.7 ps at FF, a clock leaf buffer input
   * - Clock slew at register clock pins, TT
     - under 60 ps
     - 61.8 ps, 2 pins over (fails)
   * - Port skew at SS
     - 50.4 ps
     - 44.7 ps
   * - IR drop on VDD and VSS
     - 2.29%, 1.99%
     - 2.29%, 2.00%
   * - Power (workload, TT)
     - 105.98 mW
     - 106.34 mW
   * - Die area
     - 60,655 um2
     - 60,781 um2 (goal at most 60,700; fails)
   * - Wire length
     - 886,910 um
     - 905,956 um
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - Line and branch coverage
     - 99.6%, 99.1%
     - 99.8%, 99.4%

The register clock pin ``u_tracker.g_entry[17].way_q[0]`` lies at the far end of its tracker entry's gated clock net
``clknet_2_2_0_u_tracker.g_entry[17].gated_clk``: its driver's output has 22.5 ps at TT, the eight ``line_q`` loads of
the net 24 to 32 ps, and that pin 61.8 ps. No stage of the flow holds register clock pins to the sign-off's 60 ps, and
the F8 layout met it by its placement alone. The die grew because the floorplan sizes the core from the cell area of
the scan netlist at 53% utilization, so 1,012 more cells moved the die past the goal by 81 um2. Both need a new layout
from the floorplan on, which did not fit in this run's time; neither was waived.

``--record`` wrote F14's 22 figures into ``runs/signoff.csv`` in place of F8's; B's rows are B11's and unchanged.

Project checks on F14
---------------------

.. list-table:: Revision A's own checks on F14
   :header-rows: 1

   * - Step
     - Result
   * - ``make fourstate``
     - PASS, no control output unknown after reset
   * - ``make check-floorplan``
     - PASS, outline 1.407 to 1, utilization 0.551 at placement, 14,749 scan flops on 16 balanced chains
   * - ``make check-cells``
     - PASS, SLVT 13.8% of cells (17,433 of 126,218), hold buffers 3.79% of cell area (8,507 cells)
   * - ``make check-scan``
     - PASS, 16 of 16 chains shift, 14,749 of 14,749 scan flops
   * - ``make check-views``
     - PASS, 113 of 113 rules on F14's views written with S27's parasitics, after its broken case failed
   * - ``make check-clock-tree``
     - FAIL (pending): insertion 417.4 ps, skew 104.3 ps and clock transition 119.2 ps at SS, 16 of 17,313 clock
       network pins over 80 ps (F8: 402.3 ps, 97.7 ps and 117.3 ps)

B's new data transition check (``scripts/check_data_transition.tcl``) ran on F14's final database, because no B
database exists here. Its broken case, built from that database, failed all six rules with the weakened buffers'
loads as the worst pins (482.6 ps at SS). On the database itself with S27's parasitics it failed all six as well:
1,415 data pins over 90 ps in ``func`` and 1,417 in ``shift`` at SS, worst 119.0 ps, which A's limit of 120 ps
allows and B's repair must remove. So the check loads both modes and all three corners with a real clock tree and
sign-off parasitics, and leaves out the 19,040 pins on clock nets and 823 more in the timer's clock network.

Not run
-------

Revision B was not rebuilt on F14; its chain takes about 3.5 hours (B11), and F14 is not signed off. ``make
check-route-markers`` did not run on F14. The routing memory aim of about 32 GB is still missed (42,662 MB).

The outline of RTL freeze (run P14)
-----------------------------------

9c37e45 makes the floorplan keep the core outline of RTL freeze, 203.688 um by 287.280 um, the one of F8 and of its
die of 60,655 um2, in place of a core sized from the cell area. In a fresh clone of 9c37e45 with a build folder of
its own, synthesis, the floorplan and the placement ran on the RTL of ea26811 (run P14):

.. code-block:: text

   [flow] cell and macro area 30874 um2, core 203.688 x 287.280 um, utilization 0.528
   [flow] place done in 1869 s
   Stage placed, corners SS, mode func, clocks ideal
   setup WNS -135.2 ps
   setup TNS -67460.1 ps
   worst hold slack -0.3 ps

The worst paths are the scan enable's, as in F14 (-142.1 ps there). CI at 74a3f1e placed the same outline at 53.3%
utilization and passed the floorplan check (533 s, ``ci: 2 passed, 0 failed``, mutants 30 of 30 and 19 of 20).
Revision A has not been laid out past placement with this outline, so the die area goal and the register clock pin
slew of S27 are still open.
