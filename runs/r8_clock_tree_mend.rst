The clock tree stage without added stages (trials T23 to T26, run F17, sign-off S34)
====================================================================================

Cause
-----

``make check-clock-tree`` on F16 with the parasitics of S33 gave 399.8 ps of insertion delay, 109.8 ps of skew and
104.0 ps of clock transition at SS, against F15's 392.9 ps, 97.6 ps and 88.8 ps with those of S29. Read at SS with
S33's parasitics, F16's final database shows three causes, all in the clock tree stage.

- The latest sinks sit behind repeaters that the stage's split added. Of the latest 401 register clock pins, 372 are
  clocked through ``clkbuf_split_3`` (a repeater ahead of all 13 leaf buffers of ``clknet_5_29_0_clk_trunk_3_regs``)
  or ``clkbuf_split_2`` (ahead of 8 of the 10 leaf buffers of ``clknet_5_11_0_clk_trunk_3_regs``). A stage that only
  some branches take is skew, since the tree builder balanced the tree before the split.
- The worst clock pin is the input of ``clkbuf_split_1``, a repeater that the split placed at the one far sink of
  ``clknet_2_0_0_clk_trunk_3``, a level 2 net of eight buffers whose pins the stage judged at 97.0 ps. The net's wire
  to that sink stayed as it was, and the repeater's input added to its load: 108.5 ps at SS on placement
  parasitics, and 104.0 ps on S33's.
- The earliest sinks are SRAM clock pins (290.0 ps at ``g_bank[2].u_bank.u_sram_high.u_macro/clk``). Each SRAM chain
  has one buffer for each started 50 um between its tree net's driver and the pin, so an SRAM near that driver passes
  one buffer, where the registers below the same net pass three.

Trials
------

Each trial ran the clock tree stage up to its report of slow clock pins, without timing repair, on F16's placed
database at 4 threads, and ``make check-clock-tree``'s script on the result with placement parasitics (clock nets as
M5 wire). Those estimates stand above the routed figures: F16's tree reads 427.8 ps against 399.8 ps on S33's
parasitics.

.. list-table:: Clock tree stage trials on F16's placement, at SS on placement parasitics
   :header-rows: 1

   * - Trial
     - Stage
     - Insertion (ps)
     - Skew (ps)
     - Clock transition (ps)
   * - T23
     - As it was (7724e98): 9 nets split, as on F16
     - 427.8
     - 112.8
     - 108.5, 8 pins over 80
   * - T24
     - No stage added behind a clock buffer: 3 drivers moved, 6 siblings; 2 drivers sized up after a new estimate
     - 423.0
     - 108.1
     - 89.2, 3 SRAM clock pins over 80
   * - T25
     - T24 with the SRAM chains hung two levels above the leaf buffer, not three
     - 431.3
     - 106.1
     - 89.0, 3 SRAM clock pins over 80
   * - T26
     - T24 with at least three buffers in each SRAM chain (cfdd4c8)
     - 423.0
     - 97.8
     - 71.2, none over 75

In T24 the SRAM clock arrivals spread from 315.0 ps (5.6 um from the driver, one buffer) to 380.2 ps (130.9 um, three
buffers). T25 moved every SRAM later, and one became the latest sink. T26 took the earliest sink from an SRAM to a
register (325.3 ps), and the shorter chain stages took the SRAM pins' slew from 89.2 ps to at most 71.2 ps. The latest
sink in T24 and T26 is a register of a back-invalidation queue entry's gated tree, whose clock gate the tree builder
reaches through three delay buffers of its own on the clock gates' tree.

Run F17
-------

F17 is ``make final`` at cfdd4c8 from F16's build folder. Synthesis, floorplan and placement kept their inputs and
were not rerun, so F17 has F16's placement; every stage from the clock tree on was rerun.

.. code-block:: text

   [flow] mended 9 clock nets with register pins over 55.0 ps or buffer pins over 75.0 ps
   [flow] sized up 2 clock buffers that drive pins over 55.0 or 75.0 ps
   [flow] 0 clock pins over 75.0 ps after the mends
   [flow] cts: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.6 ps
   [flow] grt: WNS 0.0 ps, TNS 0.0 ps, worst hold 5.7 ps
   [flow] detailed routing left 0 violations
   [flow] eco_start: WNS -15.9 ps, TNS -99.0 ps, worst hold 2.1 ps
   [flow] eco: 26 cells new, resized or moved, 1 of them new, 25 only swapped to another Vt in place
   [flow] eco route: 73 nets rerouted, 0 left unrouted
   [flow] eco: 30 cells resized or swapped, 29 only swapped to another Vt in place
   [flow] swap: 0 swaps made on a fresh copy, every one of 126300 routed nets kept its wire
   [flow] final: WNS 0.0 ps, TNS 0.0 ps, worst hold 18.5 ps

.. list-table:: Stage times of F17 (s)
   :header-rows: 1

   * - Clock tree
     - Global route
     - Detailed route
     - ECO placement
     - ECO route
     - Second ECO placement
     - Second ECO route
     - Vt swaps
     - Finish and stream
   * - 433
     - 1,006
     - 5,040
     - 202
     - 338
     - 184
     - 335
     - 150
     - 113

The stages took 7,801 s. Detailed routing went from 34,109 violations after iteration 0 to 0 at iteration 6 and peaked
at 42,764 MB at 8 threads. The first ECO round started at WNS -15.9 ps on its own extraction; its one new cell is a
buffer for the ``scan_en`` port, which had again lost its own buffer. Its routed result met setup, so the second
round found no net over the transition limit and made one resize and 29 Vt swaps, and the last stage made none.
The flow's own final report gives a worst setup slack of +7.5 ps and hold of +18.5 ps at SS.

Sign-off S34
------------

``signoff run signoff/beaminster_sf.toml --record -j 6`` on F17 ended in SIGNOFF PASS with 28 checks passed, in
2,214 s, beside revision B's placement and route. ``runs/signoff.csv`` holds its figures.

.. list-table:: Revision A before and after
   :header-rows: 1

   * - Figure
     - F16, S33
     - F17, S34
   * - Setup at SS
     - +0.5 ps
     - +7.5 ps
   * - Hold at FF and SS
     - +3.8 ps and +17.9 ps
     - +2.1 ps and +23.6 ps
   * - Worst data pin slew (at most 120 ps)
     - not recorded
     - 112.9 ps at SS in ``func``; in ``shift`` at SS, 0.12 ns as the sign-off reports it at the port
       ``clu0_snp_data[12]``, at the limit, with no pin over
   * - Register clock pin slew at TT (at most 60 ps)
     - 51.5 ps
     - 50.9 ps
   * - Port skew at SS (at most 55.6 ps)
     - 46.8 ps
     - 45.5 ps
   * - IR drop on VDD and VSS, power
     - 2.30%, 2.00%, 106.3 mW
     - 2.30%, 2.00%, 106.5 mW
   * - Wire
     - 908,311 um
     - 907,507 um

The worst hold path at FF now ends at an SRAM write data input (``g_cluster[2].u_pipe.u_sram_low.u_macro/wd_in[46]``),
since the SRAM clocks arrive later than on F16.

The project's checks on F17 with S34's parasitics, each after its broken case failed:

.. list-table:: Clock tree at SS, ``make check-clock-tree`` with each layout's sign-off parasitics
   :header-rows: 1

   * - Figure
     - F15, S29
     - F16, S33
     - F17, S34
   * - Insertion delay (at most 350 ps)
     - 392.9 ps
     - 399.8 ps
     - 394.7 ps
   * - Skew (at most 80 ps)
     - 97.6 ps
     - 109.8 ps
     - 93.7 ps
   * - Clock transition (at most 80 ps)
     - 88.8 ps, 2 pins over
     - 104.0 ps, 5 pins over
     - 73.5 ps, none of 17,314 over

- At FF and TT the worst clock network pin sees 70.3 and 70.0 ps. The latest sink at SS is
  ``u_biq.g_entry[3].stored_line[18]``, and the earliest a register of the cluster 1 pipeline's replay queue
  (300.9 ps), not an SRAM.
- Four-state, floorplan, cells (SLVT 13.9%, 17,422 of 125,216 cells; 7,312 hold buffers, 3.27% of cell area) and
  scan (16 of 16 chains, 14,750 flops) pass.
- ``make check-clock-tree`` fails on insertion delay and skew, as pending. Its insertion delay is 1.8 ps over F15's
  figure and its skew 3.9 ps under it; the clock transition target is met for the first time.

Run B14
-------

B14 is ``make rev-b`` on F17's final database, at cfdd4c8 up to its first Vt swap stage and at 6b872bc from that
stage on. The first swap stage stopped with ``no cell g_cluster[2].u_pipe.s3_line[8]$_DFF_P_ in the database``: it
looked up the drivers of slow nets by the names that the timer prints, which have no escapes, and a register drove
such a net for the first time. 6b872bc takes each driver from the timer's own object, and ``make -o
build/flow/final.odb rev-b`` resumed B14 from that stage; every earlier stage kept its inputs. The script is also
an input of revision A's swap stage, which made no swap on F17, so A's last three stages rerun on the next
``make final``.

.. list-table:: Stage times of B14 (s)
   :header-rows: 1

   * - Placement
     - Route
     - Timing
     - ECO 1
     - Swaps 1
     - ECO 2 with port repeaters
     - Swaps 2
     - Finish and stream
   * - 244
     - 4,769
     - 118
     - 1,866
     - 168
     - 1,167
     - 169
     - 131

.. code-block:: text

   [flow] rev_b: 1150 cells added to 133136, 0.86% of 3%
   [flow] rev_b_routed: WNS -60.0 ps, TNS -549.5 ps, worst hold -7.8 ps
   [flow] rev_b_routed: 161 pins over the transition limit
   [flow] swap_done: WNS -22.1 ps, TNS -22.1 ps, worst hold -1.0 ps
   [flow] swap_done: 22 pins over the transition limit
   [flow] ports: 8 output ports over the transition limit split by a repeater
   [flow] swap_start: WNS -8.6 ps, TNS -23.9 ps, worst hold 2.0 ps
   [flow] swap_done: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.0 ps
   [flow] swap_done: 4 pins over the transition limit
   [flow] final: WNS 0.0 ps, TNS 0.0 ps, worst hold 18.8 ps

The stages took 8,632 s. On the flow's own extraction the last swap stage leaves four pins over B's 90 ps, at 90.2 to
92.2 ps (``place23233/A``, ``place23232/A``, ``place23429/A`` and ``place23422/A``), whose drivers it did not swap.
B14's sign-off, its clock tree and data transition checks and its views have not run, so whether the sign-off's
extraction sees those pins over 90 ps is not known.
