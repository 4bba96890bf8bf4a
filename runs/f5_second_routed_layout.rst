Second routed layout: detailed routing, ECO and sign-off (runs R3, E3, F2, S6)
=============================================================================

Detailed routing (run R3)
-------------------------

Detailed routing was started on G6 although its tree misses the 320 ps and 50 ps at which the budget lets routing
start, because the memory of detailed routing at the new thread count and the ECO at full size can only be measured
on a routed database of this flow, and neither depends on the tree.

The route took 9,534 s at 10 threads. Its violations by iteration, and the memory that the router reported:

.. list-table:: Detailed routing of G6 at 10 threads (run R3) against R2 at 14 threads
   :header-rows: 1

   * - Iteration
     - R3 violations
     - R3 memory (GB)
     - R2 violations
   * - 0
     - 32,426
     - 35.2, peak 38.4
     - 35,797
   * - 1
     - 4,716
     - 38.2, peak 41.0
     - not kept
   * - 2
     - 3,433
     - about 40
     - not kept
   * - 3 to 7
     - 140, 17, 12, 12, 6
     - 37 to 40
     - not kept
   * - 8 to 63
     - 6
     - about 37
     - 0 from iteration 8 on

The process peaked at 42.1 GB resident, against 44.2 GB for R2 at 14 threads, so four threads more cost about
2 GB, or 0.5 GB a thread, and about 37 GB of the peak does not depend on the thread count. Before the first
iteration the router held 3.8 GB, and 36.5 GB by the end of iteration 0. No thread count brings a whole-block route
to 32 GB. Routing in regions, as the ECO route does, is the way to a lower peak (25.3 GB
for one of two regions of revision B at 10 threads, run B2).

Iteration 0 left most of its violations on M2 and M3, and on M2 mostly end-of-line keep-out (9,858), shorts (3,468)
and end-of-line spacing (1,739), the pattern of crowded pin access in the standard cell rows. Their locations are not
written by the router before the last iteration, so whether they gather at the SRAM pins or in the centre-west was
not read. The 6 violations that the last 56 iterations could not remove are all of one kind, on the clock trunk:

.. code-block:: text

   violation type: Rect Only
     srcs: net:clk_trunk_2
     bbox = (29.2800, 137.0400) - (29.3040, 137.0670) on Layer M5
   violation type: Rect Only
     srcs: net:clk_trunk_2
     bbox = (100.7520, 139.1890) - (100.7760, 139.2160) on Layer M5

They sit where the trunk turns east at the channel of the south cluster band and where it ends at the centre of the
sinks, on M5 at the trunk's double width. Those 56 iterations took about 70 minutes. Giving the trunk its double
width on M6 and M7 only, where it is meant to run, removes the shapes that the router cannot mend; that change
rebuilds the tree and is not in this run.

ECO at full size (run E3)
-------------------------

``make eco`` ran on R3. The ECO placement took 226 s. On OpenROAD's extraction of the routed wires at SS and FF it
started at WNS -12.2 ps, TNS -36.8 ps and worst hold -0.1 ps, split three clock nets whose transition passed 75 ps,
buffered 67 ports whose only load was not a buffer within reach, and repaired:

.. code-block:: text

   [INFO RSZ-0034] Found 353 slew violations.
   [INFO RSZ-0039] Resized 61 instances.
   [INFO RSZ-0038] Inserted 408 buffers in 293 nets.
   [INFO RSZ-0094] Found 20 endpoints with setup violations.
   [INFO RSZ-0046] Found 386 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 542 hold buffers.
   [flow] eco: 2150 nets changed, 1130 routed nets stripped, 0 changed cells without stored pin access

Its detailed route held every other wire in one region and ended iteration 0 with 82,431 violations after
11.5 minutes at 37.0 GB, most of them shorts on M2 (42,410), M4 (10,355) and M6 (5,079):

.. code-block:: text

   [flow] eco route: region 0, 2150 nets to route, 124339 wires held, 0 set aside, window 228 x 310 um
   [INFO DRT-0199]   Number of violations = 82431.

That is 2.5 times the violations of routing the whole block from its guides (R3, 32,426), for 1.7% of its nets. The
likely cause, not checked shape by shape, is that the new cells (408 slew, 542 hold and 67 port buffers among them)
were legalized into gaps that the held wires of their neighbours already cross on M1 to M3. A held wire cannot move,
so a new pin under it can only be reached through a short. Trial T3 (70 nets) routed clean with few new cells. The route was stopped, and the ECO has no routed database.
Two ways remain: strip every held wire that crosses a changed cell, so that the router may move it, or route the
stripped nets in one session with the other wires as ordinary routes, as a whole detailed route from routed metal
does, and count the clock nets whose wires it changed. Neither was run.

Final stage and sign-off (runs F2 and S6)
-----------------------------------------

Run F2 is the final stage of R3 without the ECO, as ``make final`` builds it at 4c7e87f: fill, OpenROAD's extraction,
netlist and GDS. Its own report at SS reads WNS -12.2 ps, TNS -36.8 ps and hold 14.8 ps. Run S6 is the whole
``signoff run`` on F2, 3,482 s:

.. code-block:: text

   SIGNOFF FAIL beaminster_sf (not signed off): 22 passed; failed: routing, ir, drc, clocks, record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.012202 ns, u_snoop.issue_line[11]$_DFF_P_/QN to g_cluster[1].u_pipe.u_sram_low.u_macro/ce_in;
     6 of 46085 endpoints miss
   fail hold/func/FF: -0.00491 ns, scan_in[7] to g_bank[2].u_bank.s3_row[64]$_DFF_P_/SI; 2 of 46019 endpoints miss
   fail drop/VDD: 3.7163 % (at most 3), 26 mV at sram_clock_buffer_12_1 (36.396, 115.29)
   fail drop/VSS: 3.6729 % (at most 3), 25.7 mV at sram_clock_buffer_12_1 (36.396, 115.02)
   fail rules/Rect_Only/M5: 6 in routing/violations.txt: clk_trunk_2 at 100.758 139.204 um and 5 more
   fail pending/*: nothing fails under the pending row beaminster_sf:clocks: remove the row
   fail cell_area_um2: 16166, recorded as 16637 (within 333)

Port skew, which failed on F1 at 62.7 ps, now passes, so the ``clocks`` item failed only because its pending row
was left in. The record item compares with run S5, whose cell area held 16,041 hold cells. LVS, equivalence,
gate-level simulation, crossings, the bench and the mutants pass. Power is 105.9 mW. The IR drop's worst point is
an SRAM clock chain buffer in the cluster 2 band. Why the drop rose from 2.88% on F1 was not analysed.

The project's checks on F2, with the sign-off parasitics:

.. code-block:: text

   FAIL insertion_SS: 400.9 ps at g_bank[0].u_bank.s2_row[117]$_DFF_P_/CLK, limit 350 ps
   FAIL skew_SS: 97.0 ps, earliest 303.8 ps at g_bank[2].u_bank.u_sram_high.u_macro/clk, limit 80 ps
   note insertion_FF: 287.6 ps, skew_FF: 80.7 ps; insertion_TT: 325.7 ps, skew_TT: 85.4 ps
   ok   slvt: 14.2% of cells (17670 of 124394), limit 28%
   ok   hold_buffers: 7753 cells named hold*, 565.2 um2, 3.50% of cell area, limit 10%

.. list-table:: F2 against F1
   :header-rows: 1

   * - Figure
     - F1 (a32dcb5)
     - F2 (4c7e87f)
   * - Insertion delay at SS (ps)
     - 507.2
     - 400.9
   * - Skew at SS (ps)
     - 138.4
     - 97.0
   * - Hold cells, share of cell area
     - 16,041, 7.03%
     - 7,753, 3.50%
   * - Hold cells at SRAM inputs (run H1 for F1)
     - 6,903
     - 527
   * - Hold cells on scan shift paths
     - 7,121
     - 6,147
   * - Setup at SS (sign-off)
     - -9.3 ps on 3 endpoints
     - -12.2 ps on 6 endpoints
   * - Hold at FF (sign-off)
     - -2.6 ps on 1 endpoint
     - -4.9 ps on 2 endpoints
   * - Pins over 120 ps at SS (sign-off)
     - 99
     - 9
   * - Ports without a buffer (sign-off)
     - 183
     - 3

The hold breakdown is ``make report-hold-cells`` on F2 at FF. The SRAMs now clock ahead of their launching
registers, so the SRAM inputs need 527 cells against 6,903, and what remains is mostly the shift paths (6,147
cells). 3,861 of those sit on shift paths whose capturing flip-flop is clocked later than its launching one, by
37.4 ps on average, and 2,097 only bring a path that meets hold up to the 10 ps repair margin.

What is left in S6 has three causes, each found in its report:

- Setup. The six endpoints are SRAM enables and a clock gate enable: the snoop issue line
  (``u_snoop.issue_line[11]``) into both SRAMs of cluster 1 (-12.2 and -10.3 ps), and ``replay_valid`` of pipeline 3
  into its SRAMs and into the head clock gate of its port (-5.7 to -3.0 ps), the classes of S4. The snoop controller
  sits in the centre, about 100 um from the west bands.
- Scan outputs. The scan chains are stitched after placement, and stitching joined each chain's last flip-flop to
  its ``scan_out`` port directly. The ports were tied low until then, and buffering the ports before placement gives
  no buffer to a port with a constant driver. Repair later buffered 13 of the 16 nets for their length, but three
  ports (``scan_out[0]``, ``[1]`` and ``[15]``) have no buffer, and the nets of ``scan_out[10]`` and ``[12]`` (116
  and 112 um) reach 157.7 and 149.6 ps. These are most of the 9 transition misses.
- The clock trunk's width. The trunk's rule gave it twice the minimum width on M4 to M7, which the kit's width table
  does not allow (0.024 or 0.12 um on M4 and M5, 0.032 or 0.16 um on M6 and M7). The deck flags it where the trunk
  turns, at the same two spots as the 6 markers that detailed routing could not remove:

.. code-block:: text

   fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   fail rule/M5.AUX.3: 4 of 'M5 may not bend' at (100.75, 139.19), (100.78, 139.19), (29.28, 137.06) and 1 more
   fail rule/M5.W.3: 1 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
   fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'

The flow now keeps the trunk at the minimum width with double spacing, and drives each scan output from a BUFx4 of
its own placed at the pin, fed by the chain's last flip-flop. A scratch stitch of the floorplan database showed each
of the 16 ports driven by its buffer. Both changes rebuild the flow from placement, and no routed layout has them
yet.

Revision B on F2
----------------

``make report-rev-b-sizing`` on F2 counts what revision B has to add: 18 hold cells and 358 transition buffers to
repair to 0 ps with B's 10 ps uncertainty, 376 instances or 0.30% of A's 124,394, and 4,341 (3.49%) with another
10 ps of repair margin. 3,972 endpoints are under 10 ps of hold slack at FF, 3,655 of them on shift paths; six have
under 50 ps of setup slack, the least 4.0 ps at ``g_cluster[1].u_port.ready_reg``. ``make rev-b`` on F2 stopped in
its first step: OpenSTA's ``find_timing_paths`` for the shared endpoints ended on an assertion of the standard
library (``stl_vector.h:1149``, ``__n < this->size()``), which the same step had passed on F1 (run B1). It was not
run again.

Hand-off views of F2
--------------------

``make check-views`` on F2 with the parasitics of S6 failed its broken case on the expected rules and then failed on
the real views at one port group only: the APB read data, whose view is up to 19.5 ps early at SS (``apb_prdata[22]``,
219.2 ps flat, 199.7 ps in the view), 13.3 ps at TT and 9.4 ps at FF, against 6.6 and 5.0 ps allowed. The other 80
comparisons, clock arrivals among them, pass. The cause was not read.

After S6 (runs G8 and P10)
--------------------------

Global route G8 rebuilt the tree from placement P9 with the trunk at the minimum width: WNS -6.8 ps, TNS -12.6 ps,
hold 7.6 ps, 33,252 um2 (57%), against -5.4 ps, -11.0 ps and 7.6 ps for G6. Its report reads 441.0 ps for the latest
register at SS on the global routes, against 423.0 ps for G6, so the narrower trunk costs about 18 ps there. P9 still
left the scan outputs without a buffer of their own, which 9ff783e mends. Placement P10 (9ff783e) ended in 2,687 s at WNS
-69.5 ps and 32,205 um2 (55%), and is the start of the next clock tree stage. CI passed on 9ff783e from a fresh clone with an empty home folder in 829 s.
