Slow clock edges at far sinks, and revision A signed off (trials T16 to T18, run F15, sign-off S29)
===================================================================================================

Cause
-----

S27 failed the sign-off's bar of 60 ps of clock slew at TT on two register clock pins of F14, 61.8 ps at
``u_tracker.g_entry[17].way_q[0]`` and ``u_tracker.g_entry[16].way_q[1]``. F14's final database, read at TT with
S27's parasitics, shows why. Each tracker entry's gated clock has a small tree of its own, and the tree builder places
the few sinks of such a tree by its binary topology alone. The way registers of entries 16 to 23 sit near
(35, 143) um, beside the pipelines that read them, while the rest of each entry sits near (75, 95) um, so one leaf of
each tree ran 76 to 88 um from its buffer. Those seven leaves gave 52.9 to 61.8 ps. Leaves of the main register tree
reach at most 38 um and gave at most 51.8 ps.

The same reading at SS found the 14 leaf buffer inputs of the clock tree check's transition miss on one net of the
register tree, ``clknet_5_29_0_clk_trunk_3_regs``. Its BUFx12f sat at the branch point of the tree, 108 um from its 13
leaf buffers in the north-west, which saw up to 119.2 ps. The other two pins over 80 ps were SRAM clock pins (93.6
and 89.2 ps).

Trials
------

T16 split nets on F14's clock tree database by reach. Every clock net whose farthest sink lay more than 60 um from
its driver gave its far sinks a sibling of the driver on the same input net. On the leaves that took the worst
register clock pin from 61.3 to 51.1 ps at TT on placement parasitics, in 13 splits. On nets of the tree's buffers it
only moved the long wire to the net above: buffer pins on a level 3 net rose to 114 ps at SS. Estimates made inside
the splitting procedure after its own edits also still showed the old slews, so a procedure that split, judged again
and split further stacked repeaters on single sinks.

T17 ran the tree stage of a027ab6 on F14's placed database at 4 threads. The stage now judges slew, not reach. Once
the SRAM clocks hang on the tree, each clock net with a register or clock gate pin over 55 ps at SS on placement
parasitics, or a buffer pin over 75 ps, is split once. Register groups behind a buffer get a sibling, and groups of
buffers, or a whole net, get a repeater. It split 8 nets, among them the net of the 13 leaf buffers (129.0 ps
estimated), and left 6 pins over 75 ps, all SRAM clock pins.

T18 swapped the SRAM clock buffers of F14's final database for stronger cells at SS with S27's parasitics. The worst
SRAM clock pin went from 93.6 ps (BUFx8) to 87.1 ps (BUFx12f) and 84.5 ps (BUFx16f), so the rest is wire. The chains
are BUFx12f since a027ab6.

Run F15
-------

F15 is ``make final`` at a027ab6 from the build folder of F14, which reran every stage from synthesis because the
floorplan of 9c37e45 and the tree stage had changed. Placement repeated P14 exactly.

.. code-block:: text

   [flow] place done in 1779 s
   [flow] split 8 clock nets with register pins over 55.0 ps or buffer pins over 75.0 ps
   [flow] 4 clock pins over 75.0 ps after the split
   [flow] cts: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.7 ps
   [flow] grt: WNS -2.8 ps, TNS -2.8 ps, worst hold 5.8 ps
   [flow] detailed routing left 0 violations
   [flow] eco: 64 cells new, resized or moved, 14 of them new, 50 only swapped to another Vt in place
   [flow] eco route: 190 nets rerouted, 0 left unrouted
   [flow] final: WNS 0.0 ps, TNS 0.0 ps, worst hold 21.5 ps

.. list-table:: Stage times of F15 (s)
   :header-rows: 1

   * - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - ECO placement
     - ECO route
     - Finish and stream
   * - 59
     - 12
     - 1,779
     - 571
     - 1,370
     - 5,072
     - 228
     - 554
     - 141

Detailed routing went from 33,685 violations after iteration 0 to 0 at iteration 7 and peaked at 42,551 MB at 10
threads. The ECO started at WNS -6.6 ps and hold -0.8 ps on its own extraction, and again buffered the ``scan_en``
port, which had lost its own buffer.

Sign-off S29
------------

``signoff run signoff/beaminster_sf.toml --record -j 10`` on F15 ended in SIGNOFF PASS with 28 checks passed, in
2,454 s. ``runs/signoff.csv`` holds its figures.

.. list-table:: Revision A before and after
   :header-rows: 1

   * - Figure
     - F14, S27
     - F15, S29
   * - Verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - Worst register clock pin slew at TT (at most 60 ps)
     - 61.8 ps, 2 pins over
     - 59.8 ps, none over
   * - Die area (goal at most 60,700 um2)
     - 60,781 um2
     - 60,655 um2
   * - Setup at SS
     - +1.1 ps
     - +4.1 ps
   * - Hold at FF and SS
     - +2.1 ps and +17.9 ps
     - +2.2 ps and +21.5 ps
   * - Worst pin slew of the electrical check (at most 120 ps)
     - 119.7 ps, a clock leaf buffer input
     - 113.8 ps, a data pin
   * - Port skew
     - 44.7 ps
     - 41.3 ps
   * - IR drop, VDD and VSS
     - 2.29% and 2.00%
     - 2.30% and 2.00%
   * - Power
     - 106.3 mW
     - 106.2 mW
   * - Placed cells
     - 126,218
     - 125,452
   * - Wire
     - 905,956 um
     - 910,131 um
   * - Clock tree check at SS: insertion, skew, transition
     - 417.4, 104.3 and 119.2 ps
     - 392.9, 97.6 and 88.8 ps

The project's checks on F15, in one make after the final stage: four-state, floorplan, cells (SLVT 13.8%, 7,889
hold buffers, 3.53% of cell area) and scan (16 of 16 chains, 14,749 flops) passed, and the views passed all 113
rules of ``make check-views`` with S29's parasitics. ``make check-clock-tree`` with S29's parasitics still fails:
insertion 392.9 ps and skew 97.6 ps against 350 and 80 ps, and two SRAM clock pins over 80 ps (88.8 ps at
``g_cluster[0].u_pipe.u_sram_low.u_macro``).

What is thin or unchecked
-------------------------

- The worst register clock pin, ``u_tracker.g_entry[18].way_q[1]``, is 0.2 ps inside the sign-off's 60 ps. Its
  leaf stayed under the split's 55 ps at SS on placement parasitics, so the limit holds the estimate, not the routed
  slew, and a later layout can cross the bar again.
- The split's limits of 55 and 75 ps were chosen from F14's tree alone.
- Revision B has not been rebuilt on F15.
