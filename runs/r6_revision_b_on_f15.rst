Revision B rebuilt on revision A of F15 (run B12, trials T19 and T20, sign-offs S30 and S31)
============================================================================================

Revision B is a timing ECO on the final database of revision A. B11 was built on release 1.0's revision A (F8),
without the four mends of ea26811, so B had to be built again on F15, the signed-off revision A.

Run B12
-------

B12 is ``make rev-b`` on F15's final database (``build/flow/final.odb`` of a027ab6). Its placement step ran at
13d2808, and its later stages ran as the B chain's scripts changed during the run; each stage below gives the
figures of the stage as it was last run, on the commit that carries those scripts.

B's placement step (``rev_b_place``, 233 s) repaired at B's limits on A's final database and its extraction:

.. code-block:: text

   [flow] rev_b_start: WNS 0.0 ps, TNS 0.0 ps, worst hold -2.8 ps
   [flow] rev_b_start: 1357 pins over the transition limit
   [flow] rev_b: 1187 cells added to 133372, 0.89% of 3%
   [flow] rev_b: 124 changed cells under clock wires on M1 or M2, 124 moved clear, 0 left:
   [flow] eco: 2134 nets changed, 947 routed nets stripped, 0 changed cells without stored pin access
   [flow] eco: 5624 signal nets crossing 1269 changed cells on M1 to M3 stripped, 146 clock nets crossing them kept
   [flow] rev_b_placed: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.0 ps
   [flow] rev_b_placed: 42 pins over the transition limit

B's first route ran at 8 threads from this run on (B11: 4), in four regions, then the route check and its repairs,
4,548 s in all against B11's 8,946 s. The machine's memory in use peaked at 30.6 GB, read once a minute with
``free`` (B11's router reported 25.8 GB at 4 threads).

.. list-table:: B12's first route
   :header-rows: 1

   * - Pass
     - Nets routed
     - Violations left
     - Time
   * - Region 0
     - 3,060
     - 0
     - 636 s
   * - Region 1
     - 1,738
     - 33
     - 861 s
   * - Region 2
     - 2,472
     - 17
     - 808 s
   * - Region 3
     - 488
     - 6
     - 594 s
   * - Check 1, then repair 1
     - 1,244 (56 markers kept, 1,161 nets beside them)
     - 3
     - 394 s, 595 s
   * - Check 2, then repair 2
     - 35
     - 0
     - 251 s, 128 s
   * - Check 3
     - none
     - -
     - 240 s

.. code-block:: text

   [flow] eco route: 7758 nets rerouted, 0 left unrouted
   [flow] eco route: 662 nets that kept their wires had them changed
   [flow] eco route: clock nets 1735 unchanged, 0 changed, 0 new

B's routed timing at B's limits (``rev_b_timing``, 111 s): WNS -31.0 ps, TNS -305.9 ps, worst hold -3.9 ps and 171
pins over 90 ps.

The first timing ECO round (``rev_b_eco_place``, 224 s, and its route, 1,671 s):

.. code-block:: text

   [flow] eco_repaired: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.0 ps
   [flow] eco_repaired: 51 pins over the transition limit, new nets without parasitics
   [flow] eco: 103 cells new, resized or moved, 59 of them new, 41 only swapped to another Vt in place
   [flow] eco: 122 nets changed, 63 routed nets stripped, 0 changed cells without stored pin access
   [flow] eco: 375 signal nets crossing 60 changed cells on M1 to M3 stripped, 4 clock nets crossing them kept
   [flow] eco route: 580 nets rerouted, 0 left unrouted

Pins over 90 ps that the timing ECO leaves
------------------------------------------

42 of the 51 pins that the ECO's repair left over 90 ps lie on five nets, each driven by a BUFx2 whose input is a
tie cell (``_144546_`` to ``_144549_`` and ``_144552_``, ten loads each, up to 102.3 ps at SS). Such a net holds a
constant, and ``repair_design`` passes over it, while the timer and the sign-off still judge its transition. Three
more were cluster output ports on the west edge, whose port buffers sit 50 to 56 um south of the port
(``clu0_snp_data[18]``: buffer at (15, 167) um, port at (0, 220) um, 13.2 fF of wire). The buffer's own edge was
44 ps and the port saw 94.7 ps at SS: the wire, not the buffer, makes the slew, and the repair does not split it.

The first round's route then lengthened nets that it changed or stripped: the extraction of its routed wires put
82 pins over 90 ps, up to 117.3 ps (``_179414_/B1``), and setup at -9.8 ps.

Trial T19 swapped the five tie-driven buffers to SLVT on B's routed database with its extraction, in a session of its
own: the worst load pin went from 102.3 to 89.9 ps at SS, and the others to 79.1 to 84.8 ps. B's setup stage
(``flow/rev_b_swap.tcl``) therefore swaps the driver of each net that the routed wires leave over the limit to its
SLVT twin in place, before its setup repair; clock tree cells and clocked cells keep their masters. A swap keeps the
wires, so it cannot mend a slew that the wire makes.

Second round
------------

Since this run the chain runs the ECO twice (``flow/rev_b.mk``): the second round repairs on the first round's routed
and extracted wires, and ahead of its route ``flow/rev_b_ports.tcl`` splits the wire of each output port that is
over the limit in either mode with a BUFx4 halfway between the port buffer and the port. The port keeps its net,
whose name is the port's in the netlist, and the buffer's output moves to a new net ahead of the repeater. A first
version moved the port to the new net instead; the netlist then gave the port's net two drivers through a loop, and
the trial sign-off S30 failed its structure, equivalence, frozen logic and RTL checks on those two ports.

The setup stage also repairs up to three times: a change other than a swap in place is undone and its cell held
before the next repair. In the second round's first build the worst path's one swap, of an OR3 (``_127444_``) whose
SLVT twin has no stored pin access in its place, was undone and left -1.8 ps. Trial T20 ran the new stage on that
round's routed database: it swapped 18 cells and reached +3.0 ps of worst setup slack.

The last build
--------------

The second round as the chain now runs it (``rev_b_eco_place_2``, 253 s, ``rev_b_ports_2``, 251 s, its route,
504 s, and ``rev_b_swap_2``, 193 s), after the first round's setup stage had swapped 19 cells (one change undone
and held) and left setup met with 20 pins over 90 ps:

.. code-block:: text

   [flow] eco_start: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.0 ps
   [flow] eco_start: 20 pins over the transition limit
   [flow] eco: 4 cells new, resized or moved, 3 of them new, 0 only swapped to another Vt in place
   [flow] ports: 7 output ports over the transition limit split by a repeater
   [flow] eco route: 67 nets rerouted, 0 left unrouted
   [flow] eco route: clock nets 1735 unchanged, 0 changed, 0 new
   [flow] swap_start: WNS -8.3 ps, TNS -10.6 ps, worst hold 1.1 ps
   [flow] swap: 3 cells swapped to another Vt in place, 0 other changes undone:
   [flow] swap_done: WNS 0.0 ps, TNS 0.0 ps, worst hold 1.1 ps
   [flow] swap_done: 0 pins over the transition limit

The ports over 90 ps before the split, from the stage's own timing of each mode at SS on the round's extraction:
``clu0_snp_data[18]`` (94.7 ps in ``func``, 101.0 ps in ``shift``), ``[13]`` (91.5, 97.9 ps), and in ``shift`` only
``[14]`` 95.5 ps, ``[19]`` 94.0 ps, ``[15]`` 92.7 ps, ``[22]`` 91.1 ps and ``[16]`` 91.0 ps. S30 had read 95.5,
94.0, 91.1 and 91.0 ps on four of them. The final stage and the stream took 117 s and 21 s. The chain's stages of
B12 as last run sum to about 8,300 s.

Sign-off and checks
-------------------

S31 was the whole sign-off of B12 with ``--record``. Every check that it finished passed except electrical, whose
slew items all passed and which failed only because the pending row for B's clock pin slew (the frozen tree's pins
over 90 ps on B11) held nothing: the row was removed. S31 was stopped in its drc check and recorded nothing. Its
parasitics, which B's checks and views read, equal those of S32 byte for byte apart from the date line.

S32 is the whole sign-off again with the row removed (``signoff run signoff/beaminster_sf_b.toml --record -j 10 --out
build/signoff/b2``, about 3,500 s): SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels, faults and record not
applicable). Setup +3.0 ps at SS (``replay_valid`` of pipe 1 to its low SRAM's ``ce_in``), hold +1.1 ps at FF
(``clu0_srsp_data[2]`` to a port response register), +7.3 ps at TT and +15.9 ps at SS, no pin over 90 ps in either
mode at any corner (worst 89.97 ps at the port ``hn_tx_data[64]`` at SS), register clock slew 58.8 ps at TT, port skew
40.6 ps, IR drop 2.30% on VDD and 2.00% on VSS, 106.3 mW, 126,708 placed cells, 1,256 added, 140 resized and 46 moved,
8,648 nets rerouted against A, no drc, lvs or routing violation. ``--record`` wrote its 22 figures into
``runs/signoff.csv`` in place of B11's.

B's own checks on B12, each after its broken case failed:

.. code-block:: text

   ok   added: 1256 cells, 1.00% of 125468, limit 3764 (3%)
   ok   clock_cells: 0 of 1733 clock drivers changed or moved, 0 new
   ok   clock_wires: 0 of 1735 clock nets rewired
   check_eco_size PASS
   ok   slvt: 14.0% of cells (17775 of 126708), limit 28%
   ok   hold_buffers: 8006 cells named hold*, 583.6 um2, 3.56% of cell area, limit 10%
   check_cells PASS
   FAIL transition_SS: 88.8 ps at g_cluster[0].u_pipe.u_sram_low.u_macro/clk, 2 of 17284 clock network pins over 80 ps
   FAIL insertion_SS: 396.0 ps at u_tracker.g_entry[0].valid_q$_SDFFE_PN0P_/CLK, limit 350 ps
   FAIL skew_SS: 97.6 ps, earliest 298.4 ps at g_bank[2].u_bank.u_sram_high.u_macro/clk, limit 80 ps
   check_clock_tree FAIL
   ok   transition_func_SS: 89.9 ps at _182365_/A, 0 of 399253 data pins over 90 ps
   ok   transition_shift_SS: 89.9 ps at _182365_/A, 0 of 399253 data pins over 90 ps
   check_data_transition PASS
   SCAN SHIFT PASS

The clock tree check fails on A's tree, as the pending rows say. The data transition check passes at every corner
in both modes (FF and TT: 86.5 and 86.0 ps at ``_174797_/A``), 0.1 ps inside the limit at SS.

``make handoff-b`` and ``make check-views-b`` wrote B12's views with S31's parasitics and passed 113 of 113 rules
after the broken case failed on its listed rules. The clock arrivals at ``clk`` in B's views run from 260.9 to
362.9 ps at SS, 209.0 to 292.7 ps at TT and 182.8 to 257.0 ps at FF, 2.1 to 2.9 ps later than in F15's views
(258.1 to 360.0 ps at SS). The tree's cells and wires are A's, so the difference comes from the extraction of the
clock nets among B's new wires; that was not traced further.
