Home snoops of one private set, and revision A laid out again (runs F16, T21, T22 and S33)
===========================================================================================

Simulation from the ports of the RTL at 13d2808 showed that a stream of home snoops of one private set starves every
cluster's requests. Commit 35d2ee3 mends it, with a bench case that fails before the mend and passes after it.
Revision A was then laid out again with that RTL (run F16), which needed a second round of its ECO, and signed off
(run S33). Revision B was started on F16 (run B13) and is not finished or signed off.

The defect and its mend
-----------------------

.. list-table:: Defect, cause and mend
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Bench case
   * - Home snoops of new lines of one private set, one every 2 cycles, left every cluster about 30 request answers
       in 3,000 cycles, against about 2,300 with snoops of random sets
     - ``sf_private_pipe`` held new cluster requests of the waiting snoop's set whenever a home snoop had not
       issued (``wait_issue`` of ``sf_snoop_ctrl`` was ``pending``). With snoops back to back the next one waited as
       soon as the last issued, so the set was held in every cycle where a request could issue, and each port's
       oldest request of the set blocked the requests behind it
     - ``sf_snoop_ctrl`` gives the pipes ``wait_move``: high once the waiting snoop's registered line check shows a
       live move or back-invalidation of its line, until the snoop issues. A snoop whose line has none holds no set
     - ``snoops``: ``run_set_stream_snoops``

The case keeps two requests queued at every cluster, READ three times in four and EVICT once, each from a random
core, a quarter of them of six lines of private set 200 and the rest of 64 lines of other sets. Clusters answer
snoops in 1 or 2 cycles and the home node returns each transmit credit in the next cycle. It sends a home snoop of a
new line every 2 cycles for 3,000 cycles, first of random sets and then all of set 200, and requires the second
window's request answers, in all and at each cluster, and those of set 200 to reach three quarters of the first's.

.. code-block:: text

   before 35d2ee3  3000 cycles, snoops of random sets: 996 snoop answers, request answers 572 569 578 556, 582 of set 200
                   3000 cycles, snoops of set 200: 1488 snoop answers, request answers 7 9 8 3, 7 of set 200
                   BENCH FAIL ... 27 request answers with home snoops of set 200, 2275 with snoops of random sets
   35d2ee3         3000 cycles, snoops of random sets: 995 snoop answers, request answers 546 552 562 568, 604 of set 200
                   3000 cycles, snoops of set 200: 979 snoop answers, request answers 635 619 615 620, 631 of set 200

A first form of the mend held the set only in the cycles where the check showed a move. It passed the new case, and
the moving-line case of ea26811 failed at bench seeds 6 and 10 (101 cycles against 100): after the moves drained,
the set's requests refilled the snoop's bank queue while the snoop waited for its bank, and started new moves of its
line. Holding the set from the first such check until the snoop issues passes both at seeds 1 to 14: one-set windows
2,444 to 2,543 request answers against 2,228 to 2,375 for random sets, and the moving-line snoops answered within
55 to 75 cycles (62 at seed 1; 49 on ea26811). These seeds ran on a build of the bench made with the bench's own
Verilator command outside the repository; the sign-off runs seed 1.

On 35d2ee3, ``signoff run --only lock,design,bench,mutants -j 4`` passed (bench 16 of 16, mutants 30 of 30 and 19
of 20 in control) and ``--only coverage`` passed with 99.78% of lines (917 of 919) and 99.38% of branches.

Run F16
-------

F16 is ``make final`` at 35d2ee3 in F15's build folder, which reran every stage from synthesis because the RTL had
changed, then the ECO's second round of 7724e98, which was written during the run (below).

.. code-block:: text

   [flow] placed: WNS -188.7 ps, TNS -127797.1 ps, worst hold -0.6 ps
   [flow] split 9 clock nets with register pins over 55.0 ps or buffer pins over 75.0 ps
   [flow] 9 clock pins over 75.0 ps after the split
   [flow] cts: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.7 ps
   [flow] grt: WNS -1.2 ps, TNS -1.2 ps, worst hold 6.9 ps
   [flow] detailed routing left 0 violations
   [flow] eco_start: WNS -14.1 ps, TNS -87.4 ps, worst hold 3.8 ps
   [flow] eco: 44 cells new, resized or moved, 4 of them new, 40 only swapped to another Vt in place
   [flow] eco route: 119 nets rerouted, 0 left unrouted
   [flow] final: WNS -18.1 ps, TNS -78.7 ps, worst hold 17.9 ps      (first round only)

.. list-table:: Stage times of F16 (s)
   :header-rows: 1

   * - Synthesis
     - Floorplan
     - Placement
     - Clock tree
     - Global route
     - Detailed route
     - ECO placement
     - ECO route
     - Second round, placement, route and swaps
     - Finish and stream
   * - 67
     - 14
     - 2,191
     - 450
     - 1,113
     - 5,370
     - 262
     - 505
     - 190, 439 and 187
     - 120

Detailed routing went from 34,844 violations after iteration 0 to 0 at iteration 5 and peaked at 42,206 MB at 10
threads.

The ECO's first round met setup on its own estimate: its Vt swaps took the routed database from -14.1 ps to +2.0 ps,
and ``repair_design`` mended the five pins over 120 ps with new wire buffers of BUFx2 and BUFx3. It times the nets
that it adds without parasitics, and once routed those buffers' wires loaded them: the final stage measured -18.1 ps
at SS from ``g_cluster[3].u_pipe.replay_valid`` to the enables of two clock gates of cluster 3's port, through
``wire44087`` (BUFx3, 17.7 fF) and ``wire44086`` (BUFx2, 10.0 fF), and three pins at up to 130.9 ps against 120 ps
behind ``wire44088``.

.. list-table:: Second rounds of revision A's ECO on F16's first round
   :header-rows: 1

   * - Trial
     - Round
     - Its estimate
     - After its route
     - After the Vt swaps
   * - T21
     - ``flow/eco.tcl`` again: 63 cells, 2 new
     - 0.0 ps WNS
     - -42.2 ps, behind new BUFx2 buffers (``wire44090`` at 15.9 fF)
     - -8.6 ps
   * - T22
     - ``flow/eco_size.tcl`` with a 2 ps setup margin: one wire buffer sized up for transition, 7 cells
     - +2 ps margin met
     - -3.0 ps (60 nets routed)
     - -1.6 ps
   * - F16
     - ``flow/eco_size.tcl`` with an 8 ps setup margin: ``wire44088`` to BUFx4, 7 cells resized or swapped
     - +7.2 ps
     - -1.2 ps (75 nets routed)
     - +0.5 ps

``flow/eco_size.tcl`` adds no cell: it sizes up the driver of each net over the transition limit within its family
and Vt, then repairs setup by sizing and Vt swaps only, and the swap stage of revision B (``flow/rev_b_swap.tcl``)
then repairs on the extraction of the routed result by Vt swaps in place. Its margin of 8 ps covers its own route,
which cost T22 5 ps; F16's route cost 8.4 ps, so the margin left +0.5 ps only after the swaps.

Sign-off S33
------------

``signoff run signoff/beaminster_sf.toml --record -j 6`` on F16 ended in SIGNOFF PASS with 28 checks passed, in
2,746 s, beside B13's placement and route. ``runs/signoff.csv`` holds its figures in the rows of ``beaminster_sf``.

.. list-table:: Revision A before and after
   :header-rows: 1

   * - Figure
     - F15, S29
     - F16, S33
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup at SS
     - +4.1 ps
     - +0.5 ps
   * - Hold at FF and SS
     - +2.2 ps and +21.5 ps
     - +3.8 ps and +17.9 ps
   * - Worst register clock pin slew (the sign-off's figure, at most 60 ps at TT)
     - 59.8 ps
     - 51.5 ps
   * - Port skew
     - 41.3 ps
     - 46.8 ps
   * - Die area (goal at most 60,700 um2)
     - 60,655 um2
     - 60,655 um2
   * - IR drop on VDD, power
     - 2.30%, 106.2 mW
     - 2.30%, 106.3 mW
   * - Placed cells, cells at synthesis
     - 125,452, 104,370
     - 125,055, 104,566
   * - Wire
     - 910,131 um
     - 908,311 um

The project's checks on F16: four-state, floorplan, cells (SLVT 14.0%, 7,176 hold buffers, 3.21% of cell area) and
scan (16 of 16 chains, 14,750 flops) passed, each after its broken case failed. ``make check-clock-tree`` with S33's
parasitics fails, as pending: insertion 399.8 ps and skew 109.8 ps at SS, and 5 of 17,290 clock network pins over
80 ps, the worst 104.0 ps at SS at the input of the split clock buffer ``clkbuf_split_1`` (F15: 392.9 ps, 97.6 ps
and 88.8 ps at two SRAM clock pins).

What is thin or unchecked
-------------------------

- Setup has +0.5 ps at SS. Each round of the ECO's route cost setup (18.1 ps, 5 ps and 8.4 ps on F16's rounds and
  trials), and the chain has no further round: a later layout can miss.
- The tree stage's split left a split buffer's input at 104.0 ps at SS; the stage judges the split on placement
  parasitics.
- ``make handoff`` and ``make check-views`` on F16 with S33's parasitics passed all 113 rules after the broken case
  failed, but ``make integration-tables`` was not rerun, so the figure tables of the integration guide still come
  from F15 with the parasitics of S29.
- Revision B's run B13 on F16 reached its timing ECO's first round (placement, route, timing and ECO placement
  done) and was stopped; B is not rebuilt on F16 nor signed off, and its signed-off layout B12 stands on F15, whose
  RTL (ea26811) has the defect above.
