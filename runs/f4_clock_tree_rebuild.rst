Clock tree rebuild at the clock tree stage and global route (runs C8 to C16, P8, G3 to G6)
=========================================================================================

The routed tree of run F1 had 507.2 ps of insertion delay and 138.4 ps of skew at SS against 350 ps and 80 ps. Its
clock tree stage had already estimated 494 ps, so most of the miss lies in the tree's structure and not in its
routed layers. Runs C8 to C13 rebuild the tree from the placement of run P7 with one change at a time and read
every clock sink at SS on estimated parasitics, clock nets as M5 wire. Each took about five minutes at two threads
in a scratch session that runs the clock tree stage's own steps up to the SRAM clocks, without repair.

The latest sink of run C8 is an SRAM clock pin. Its path shows where the time goes:

.. code-block:: text

   133.8  clock_trunk_3/Y      4 trunk buffers over 237 um
   219.4  clkbuf_regs_0_clk/Y  5 delay buffers and the root of the register tree, 86 ps
   364.6  clkbuf_5_31_0/Y      7 levels of the register tree
   431.6  sram_clock_buffer_2/A  67 ps on the stub to the SRAM buffer, 203 ps transition
   507.2  SRAM clk             72 ps through a BUFx4 into the 25 fF pin

The tree builder puts the 199 clock gates on a tree of their own and balances it against the register tree by
delay buffers. Each clock gate was the RVT ICGx2 that the RTL instantiates, which took 29 to 59 ps at SS, and every
gated branch (8,333 registers) is balanced to the slowest one.

.. list-table:: Clock sinks at SS, estimated, placement P7
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Delay buffers
   * - C8
     - Tree of the last commit (b8e5bc5)
     - 494.3
     - 127.9
     - 59
   * - C8
     - With ``-balance_levels`` or ``-delay_buffer_derate 0``
     - 494.3
     - 127.9
     - 59
   * - C8
     - Leaf clusters of 30 within 80 um, or 12 within 30 um
     - 487.2, 466.3
     - 120.9, 99.9
     - 59, 58
   * - C8
     - Trunk buffers 60 um apart
     - 503.6
     - 127.9
     - 59
   * - C9
     - SRAM buffers hung two levels above the leaves
     - 461.6
     - 95.2
     - 59
   * - C10
     - C9 with ICGx4 SLVT clock gates
     - 418.8
     - 78.9
     - 41
   * - C10
     - C9 with ICGx3, ICGx5 or ICGx8DC SLVT, or ICGx4 LVT
     - 418.8, 418.8, 418.7, 433.0
     - 81.8, 77.8, 75.2, 89.0
     - 40 to 43
   * - C11
     - C10, SRAM net chosen by its driver's distance, one buffer halfway, one to three levels up
     - 447.6, 428.3, 421.0
     - 107.8, 88.5, 92.0
     - 41
   * - C12
     - C10, a BUFx8 for each started 50 um between the hang net's driver and the pin, two or three levels up
     - 446.8, 419.7
     - 107.0, 88.5
     - 41
   * - C13
     - C12 two levels up, tree buffers at most 100 um apart
     - 425.2
     - 89.8
     - 41
   * - C13
     - Tree buffers at most 150 or 200 um apart
     - 433.2, 432.7
     - 141.6, 187.4
     - 40, 44

The clock gates set the pace. Swapping them for ICGx4 SLVT took 43 ps off the insertion delay and 16 ps off the skew
(run C10), and removed 18 delay buffers. Larger gates gained nothing more. The SRAM branch is the other outlier. Hung
one level above the leaves with a buffer at the pin (C8), the SRAM clocks were the latest sinks. Two levels up they
fall inside the registers' window, but the stub from a tree net to a buffer at the pin stays 70 to 150 um long,
which is the transition miss of run F1. A chain of buffers spread between the hang net's driver and the pin keeps
every stub under 50 um and passes the transition limit on the estimate, at the cost of about 25 ps two levels up.
Three levels up the SRAM clocks arrive 331 to 394 ps, ahead of most registers, which is what hold at the SRAM inputs
needs (run H1 found 43% of the hold area at SRAM inputs, all of it from SRAM clocks arriving 54 to 86 ps after
their launching registers).

Settings that did not help are listed so that they are not tried again: the builder's level balancing and
delay-buffer derate change nothing, larger macro clusters make the gated tree later, and spacing tree buffers more
than 100 um apart spreads the sinks.

The clock tree stage (run C14)
------------------------------

Run C14 is the clock tree stage on placement P8, which buffers every port before placement (323 input and 335 output
buffers) and repairs data transitions with a 25% margin. P8 ends at WNS -69.5 ps at SS with ideal clocks, against
-158.1 ps for P7. The stage took 453 s and ends with no setup miss and 9.2 ps of hold at SS and FF.

.. code-block:: text

   [flow] 199 clock gates are ICGx4_ASAP7_75t_SL
   [flow] clock trunk of 4 buffers over 237 um to (101.8, 140.5)
   [flow] cts: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.2 ps
   [INFO RSZ-0032] Inserted 7510 hold buffers.
   check_clock_tree on cts.odb, estimated, SS:
   late arrivals 335.4 to 429.6 ps, early arrivals 290.7 to 376.5 ps
   FAIL insertion_SS: 429.6 ps at g_bank[1].u_bank.u_sram_high.u_macro/clk, limit 350 ps
   FAIL skew_SS: 94.2 ps, earliest 335.4 ps at g_cluster[3].u_pipe.g_queue[0].stored[44]$_DFF_P_/CLK, limit 80 ps

Hold repair inserted 7,510 cells at this stage, against 13,141 at run C7, because the faster clock gates and the
SRAM branches cut the skew that hold repair pays for.

Reading the project's clock tree check on this database showed a fault in the check itself. Without parasitics it
estimated the wires before propagating the clocks, and the estimate leaves the nets of an ideal clock without
wires, so it read 193.5 to 257.9 ps for this tree. The check now propagates the clocks first (75c6432). Its figures
on extracted parasitics (run F1 and later) were not affected.

Global route (runs G3 to G5)
----------------------------

Global routing judges the tree on the layers that each clock net takes, since its estimate reads the RC of every
layer. Run G3 routed with clock nets on M5 to M7 and layer adjustments of 0.5 on M2 and 0.4 on M3, meant to move
long data wires up and to leave M2 and M3 to pin access, where the first routed database left most of its
violations. It ended at WNS -614.7 ps after repair. The worst paths each cross one net of a few hundred um. The net
of ``place23203`` (BUFx5, four loads 27 to 55 um to the north) was routed south to y = 32 um and back, 72 fF and
735 ps. Run G4 repeated it with every adjustment at 0.25, as in run G2, and still ended at -275.5 ps with the same
kind of detour, so the clock layers and not the adjustments were the cause.

Scratch sessions then routed the clock tree stage's database of run G4 globally, without repair, with the clock
nets on different layers and every adjustment at 0.25:

.. list-table:: Global route estimate at SS, no repair
   :header-rows: 1

   * - Clock layers
     - Insertion (ps)
     - Skew (ps)
     - Worst setup slack (ps)
   * - M2 to M7
     - 490.0
     - 127.7
     - -36.7
   * - M3 to M7
     - 467.7
     - 110.8
     - -33.0
   * - M4 to M7
     - 427.0
     - 98.2
     - -37.6
   * - M5 to M7 (with 0.5 and 0.4 on M2 and M3)
     - 413.7
     - 91.2
     - detours
   * - M6 and M7
     - 394.5
     - 92.3
     - not read

Each layer that the clock leaves to the data takes 20 to 40 ps off the insertion delay, but from M5 up the via
stacks down to the 14,687 clock pins crowd M2 to M4 so much that data nets detour. The flow now routes clock nets on
M4 to M7. Run G5 is the global route stage with that setting, from a clock tree stage (run C15, the trunk's rule
widened to M4) that repeated run C14 exactly, 429.6 ps and 94.2 ps on the estimate:

.. code-block:: text

   [flow] grt_pre_repair: WNS -35.7 ps, TNS -3095.6 ps, worst hold 1.2 ps
   [flow] grt: WNS -11.0 ps, TNS -60.8 ps, worst hold 2.9 ps
   Design area 33369 um^2 57% utilization.
   latest clock sink at SS: 420.4 ps at g_bank[1].u_bank.u_sram_high.u_macro/clk

Global routing overflowed nowhere. The two worst endpoints are the answer credits of pipeline 2, fed from its replay
request register.

SRAM clocks three levels up (runs C16 and G6)
---------------------------------------------

Run H1 found 43% of F1's hold area at SRAM inputs, because the SRAM clocks arrived 54 to 86 ps after their launching
registers, and in run C15 an SRAM clock pin is still the latest sink. Run C16 hangs the SRAM chains three levels
above the leaves instead of two, which run C12 had tried on the older placement:

.. code-block:: text

   [flow] cts: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.7 ps
   [INFO RSZ-0032] Inserted 4549 hold buffers.
   check_clock_tree on cts.odb, estimated, SS:
   late arrivals 328.7 to 426.4 ps, early arrivals 287.6 to 368.9 ps
   FAIL insertion_SS: 426.4 ps at g_bank[0].u_bank.s2_way[1]$_DFF_P_/CLK, limit 350 ps
   FAIL skew_SS: 97.7 ps, earliest 328.7 ps at g_bank[2].u_bank.u_sram_high.u_macro/clk, limit 80 ps

Hold repair at the clock tree stage fell from 7,510 cells (C15) to 4,549, and the SRAMs now arrive first. Skew
grew by 3.5 ps, because an SRAM is now the earliest sink, and the insertion delay is set by a register of bank 0.
Global routing from it (run G6) ends closer to closure than G5, with no overflow:

.. code-block:: text

   [flow] grt_pre_repair: WNS -28.3 ps, TNS -1538.9 ps, worst hold 1.0 ps
   [flow] grt: WNS -5.4 ps, TNS -11.0 ps, worst hold 7.6 ps
   Design area 33251 um^2 57% utilization.
   latest clock sink at SS: 423.0 ps at g_bank[0].u_bank.s2_way[1]$_DFF_P_/CLK

G6 has 124,410 cells against 126,060 for G5, the difference being hold cells.

Where this leaves the budget
----------------------------

The best tree of these runs estimates about 420 ps and 80 to 90 ps at SS, against the 320 ps and 50 ps at which
detailed routing was to start. The register tree below the root has seven levels, and with 4 trunk buffers and the
root delay buffers the latest registers see 14 stages. Every estimate at the clock tree stage counts the clock wires as M5, so the trunk at
double width is counted about 35 ps slow, and the global route estimate confirms that upper layers pay: M6 and M7
alone reach 394.5 ps. The next attempt keeps the leaf nets on M4 to M7 and puts only the trunk and the upper
levels of the tree on M6 and M7, which the router cannot yet do by net, so it needs either a second routing pass for
those nets or a tree built by the flow with its own upper levels. Detailed routing has not been started on this
tree, because the estimate misses the 320 ps and 50 ps at which it was to start.

Attempt 2: a distribution built by the flow (runs C17 to C21)
-------------------------------------------------------------

The second attempt replaces the tree builder below the trunk with levels that the flow places itself, so that the
latest registers see fewer and stronger stages. ``scripts/trial_clock_tree.tcl`` runs it on placement P8 in a
scratch session, with the same clock gate swap, trunk and SRAM chains as the clock tree stage and without repair.
The free registers are split by halving their count across the longer side of each group's box, a buffer is placed
at the centre of each group, and each last-level group is split again into leaf groups of at most 16 registers.
Each clock gate hangs on the nearest net one level above the last, so that a gated register passes as many stages
as a free one, and the registers behind it get leaf buffers of their own. The APB clock is left to the tree builder.

Run C17 is the same script with the tree builder, as the clock tree stage builds it, for comparison on the same
placement. Every figure is the SS estimate with clock wires as M5. Each run took about five minutes at two threads.

.. list-table:: Clock sinks at SS, estimated, placement P8
   :header-rows: 1

   * - Run
     - Tree below the trunk
     - Insertion (ps)
     - Skew (ps)
     - Clock buffers
   * - C17
     - Tree builder, as in the clock tree stage
     - 419.9
     - 92.2
     - 1,911
   * - C18
     - Three levels of fanout 4, BUFx4 leaves, clock gates on the second level
     - 428.1
     - 115.1
     - 1,444
   * - C19
     - Two levels of fanout 2 and two of fanout 4, clock gates on the third level
     - 427.6
     - 117.2
     - 1,446
   * - C20
     - C19 with BUFx8 leaves and the SRAM chains three levels up
     - 427.7
     - 152.0
     - 1,450
   * - C21
     - C19 with each clock gate moved to the centre of its registers
     - 426.6
     - 117.4
     - 1,446

The latest sink of C18 shows where the time goes:

.. code-block:: text

   145.4  clock_trunk_3/Y           4 trunk buffers over 237 um
   218.0  clock_tree_0_2/Y          one BUFx12f driving four buffers about 125 um away
   272.2  clock_tree_1_11/Y
   339.9  u_replay_gate.u_icg/GCLK  clock gate of pipeline 1, 68 ps
   421.5  clock_gate_37_leaf_3/Y    82 ps to a leaf buffer across the gate's registers
   428.1  replay_request[6]/CLK

The flow-built tree has 9 stages to the latest register against 14 for the builder's, but every stage that drives
more than about 100 um of wire costs 50 to 95 ps at SS, against 20 to 30 ps for the builder's binary stages, which
it sizes for their loads. The placer puts a clock gate a median 13.6 um from the centre of its registers, but up to
78.5 um for the back-invalidation queue's entries and 72.5 um for the replay gate of pipeline 1, so those gated
branches are the latest. Moving them to their registers (C21) moves the latest sink
to a free register of the snoop controller and gains 1 ps. None of the four trials beats the builder, so the flow
keeps it.

Both attempts show the same floor. The trunk from the clock pin in the southwest corner to the centre of the sinks
takes 136 to 145 ps at SS on the M5 estimate, 0.6 ps per um, and the farthest sinks lie about 250 um beyond it. At
the same rate the distribution alone takes about 150 ps, and the leaf and clock gate stages 40 to 70 ps more, so an
M5 estimate cannot fall below about 330 ps for any tree from this pin, over the 320 ps at which detailed routing
was to start. Only wider or higher wire on the trunk and the upper levels lowers that rate.

Attempt 3: only the trunk and the upper levels on M6 and M7 (run G7)
--------------------------------------------------------------------

The global router puts a clock net on the clock layers only when it drives no register, so with M6 and M7 as clock
layers every inner net of the tree climbs there, and their via stacks sent data nets on detours (runs G3 and G4). ``scripts/trial_clock_layers.tcl`` routes the clock tree stage's database of run C16 globally, without
repair, with the trunk and the 59 clock nets down to five stages below it on M6 and M7 and the 1,634 deeper clock
nets, leaf nets among them, on the signal layers, as the flow could do by setting their signal type:

.. code-block:: text

   trunk and 59 upper clock nets on M6-M7, 1634 deeper nets as signals
   free    6322 sinks,  345.3 to  388.9 ps
   gated   8333 sinks,  302.3 to  385.8 ps
   sram      16 sinks,  303.0 to  366.8 ps
   insertion 388.9 ps, skew 86.6 ps
   worst slack max -449.2

The upper levels on M6 and M7 take 34 ps off the latest sink against run G6 (423.0 ps) and 5.7 ps off the skew
against the M6 and M7 trial of every inner net (394.5 ps and 92.3 ps), but the worst setup slack before repair is
-449.2 ps against -37.6 ps with the flow's M4 to M7, so data nets still detour, and the estimate stays 69 ps and
37 ps over the 320 ps and 50 ps at which detailed routing was to start. The worst paths were not read. The global
route took 50 minutes at two threads beside detailed routing, against about 20 minutes for the others. The flow
keeps its clock layers.
