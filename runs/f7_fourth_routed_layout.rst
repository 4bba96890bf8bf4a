Fourth routed layout: repair after the last global route, scan input hold, and a second RTL attempt (runs G11 to S8)
===================================================================================================================

All runs below start from the placement of run P11 (7dbfcec's flow, RTL of 16ed8ff) unless named otherwise. Runs
G11 and G13 ran at 6 threads beside run G12 at 8; the clock tree stage run again at 8 threads wrote a database
byte for byte the same as at 6, so make kept G13's global route for the routed layout.

Cost of the second transition repair (run G11)
----------------------------------------------

7490dfa added a second ``repair_design`` after setup and hold repair and the second global route. Run G10 ran it
together with an RTL change, so its TNS of -272.9 ps (G9: -53.1 ps) was not assigned to
either. G11 ran the flow of 7490dfa with the scan input margin below on F3's placement and tree (same RTL as G9):

.. code-block:: text

   [flow] grt_pre_repair: WNS -30.1 ps, TNS -3849.5 ps, worst hold 2.0 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 61 buffers in 39 nets.
   [flow] grt: WNS -19.9 ps, TNS -254.9 ps, worst hold 4.4 ps

So the second transition repair costs the TNS: its 61 buffers split scan enable nets, and 13 of the worst 20 paths
of G11 are ``scan_en`` into the SE pins of the tracker's and the home link's registers at -8.5 to -14.8 ps, none of
which were among G9's worst paths. The replay paths stay at -19.9 ps (head gate enable of cluster 3).

Setup and hold repair after it (run G13, 0a52994)
-------------------------------------------------

Since nothing repaired setup after the second transition repair, 0a52994 repairs setup and then hold once more
before the last legalization and global route. G13 is G11 with that change:

.. code-block:: text

   [flow] grt_pre_repair: WNS -30.1 ps, TNS -3849.5 ps, worst hold 2.0 ps
   [INFO RSZ-0038] Inserted 61 buffers in 39 nets.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 33 instances: 8 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0032] Inserted 80 hold buffers.
   [flow] grt: WNS -3.8 ps, TNS -3.8 ps, worst hold 6.2 ps

One endpoint misses, the skid gate enable of cluster 0 behind ``replay_valid``; the next is a scan enable path at
+0.7 ps. The design area is 33,273 um2 (57%), 6 um2 more than G11. On the estimate, the only pins over 120 ps are
ten clock leaf buffer inputs of the register tree (123.4 to 129.8 ps), the class that G9 also had (nine) and that
met the limit once routed in F3 (run S7). No data pin is over 120 ps (G9: six, beside ten clock leaf buffer
inputs).

Scan input hold
---------------

S7 found hold -5.9 ps at FF from ``scan_in[7]`` to the SI pin of ``g_bank[2].u_bank.s3_row[64]``, the first register
of chain 7, across four buffers that transition repair placed on a wire of about 100 um. The flow's final report of
F3 gave this path 11.8 ps at SS, and the placement estimate at FF on F3's tree database gave 11.2 ps, so routing and
extraction took about 17 ps from it. The other scan inputs were next in S7's FF list (``scan_in[8]`` +3.0 ps,
``scan_in[15]`` +14.5 ps). The global route stage now repairs the hold of the sixteen scan inputs against arrivals
15 ps earlier than the constraints (``port_hold_margin``), and puts the constraints' own arrivals back right after
hold repair, with the same reference pins, so that the reports and the written constraints are unchanged. On the
tree's database of F3, the setting moved the estimate of ``scan_in[7]`` from +11.15 ps to -3.85 ps and back to
+11.15 ps, exactly. G11 and G13 inserted three hold buffers in the first hold repair; G9's log was not kept, so
that count has no figure to compare with.

Second RTL attempt: a copy of ``replay_valid`` for the check select (runs P13, C25, G12)
----------------------------------------------------------------------------------------

The misses of S7 run from ``replay_valid`` through the select of the line that the tracker compares. Two ways to take
``replay_valid`` off the front of the compares were tried.

Comparing both request sources in the tracker and selecting the hold last was synthesized and stopped before
placement: the tracker grew from 21,249 to 33,700 cells (+12,451, cells +12%), the cell and macro area from
30,747 to 32,066 um2, and the floorplan sized the die at 212.3 by 295.9 um, 62,832 um2, over the outline's
60,700 um2.

A register of its own for the check select (``check_replay``, loaded as ``replay_valid`` and kept apart from it in
synthesis) was placed and routed globally at 8 threads (P13, C25, G12). The bench and mutants passed as before
(``signoff --only lock,design,bench,mutants``: 16 of 16 bench items, same two surviving control mutants) and the
four-state check passed. Placement started 148 ps worse than P11 on the scan enable tree (WNS -217.1 ps, TNS
-104,788 ps, ideal clocks), which the clock tree stage repaired (C25: WNS 0.0 ps, worst setup slack 5.0 ps, hold
9.2 ps), as with P12. At global route, before repair:

.. code-block:: text

   [flow] grt_pre_repair: WNS -32.1 ps, TNS -917.4 ps, worst hold 0.3 ps      (G12, the copy)
   [flow] grt_pre_repair: WNS -30.1 ps, TNS -3849.5 ps, worst hold 2.0 ps     (G9, G11, G13)

The worst path still leaves the select register, now ``check_replay`` of cluster 0, for the head gate enable. The
copy still drives 32 loads through two placement buffers, because synthesis shares the select with the rest of the
request mux, and its clock arrives at 403.0 ps, 6.8 ps later than ``replay_valid`` of the same pipe in G9, so the
launch gained nothing:

.. code-block:: text

   403.0 ^ g_cluster[0].u_pipe.check_replay$_SDFFE_PN0P_/CLK
   559.1 v _119443_/Y (AO21x2_ASAP7_75t_L)          the check line select
   828.1 v place22657/Y (BUFx2_ASAP7_75t_L)         seven wire and placement buffers to the tracker
  1064.5 v place18147/Y (BUFx6f_ASAP7_75t_L)        the compare, and back to the pipe
  1340.7 ^ g_cluster[0].u_port.u_head_gate.u_icg/ENA
  1349.2 ^ g_cluster[0].u_port.u_head_gate.u_icg/CLK   (required 1308.6 after setup)

The path spends about 270 ps on the wire from the pipe to the tracker and 240 ps coming back through the hold
reduction and the issue logic, and the clock gate's clock pin is 150 ps earlier than the launching register. With
the second repair that G12 did not have, the RTL of F3 reaches -3.8 ps at global route (G13), so the copy was not
kept and the RTL at 0a52994 is that of F3. A change that would remove the cause must shorten the wire between the
pipes and the tracker or end the decision at a register instead of a clock gate.

Detailed routing and final database (runs R5 and F4)
----------------------------------------------------

R5 routed G13 at 10 threads in 6,646 s (``make final`` from the worktree of 0a52994) and ended with no violation at
iteration 7, as R4 did:

.. list-table:: Detailed routing at 10 threads, violations and memory (R5 against R4)
   :header-rows: 1

   * - Iteration
     - R5 violations
     - R5 minutes
     - R4 violations
   * - 0
     - 33,443
     - 26.0
     - 33,983
   * - 1
     - 5,076
     - 39.8
     - 5,184
   * - 2
     - 3,758
     - 23.3
     - 3,847
   * - 3
     - 136
     - 12.8
     - 195
   * - 4 to 7
     - 7, 3, 3, 0
     - 3.2
     - down to 0

The peak was 41,030 MB (R4: 41,798 MB), reached in iteration 1; after iteration 0 the router holds 36.6 GB and keeps
it to the end. Iteration 0's violations are almost all in the lower layers, 63% of them on M2, and none is of a
macro pin class:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    405      0    337      0     10      0      6
   EOL                  0   1768      0    660      0    201      0     19      0      1      0
   Metal Spacing      462    948      0   1748      0    476      0    206      0      8      0
   Recheck             31   4075      0   2709      0    756      0    135      0      7      0
   Short                0   3495    152   1313     24    408     34    214      3     10      0
   eolKeepOut           0   9831      0   2073      0    852      0     63      0      3      0

Memory rose with the share of iteration 0 that was done (13.4 GB at 10%, 23.7 GB at 20%, 29.5 GB at 50%, 36.0 GB
at 90%), which fits data that grows with the routed wires and vias (890,601 um and 1,321,443 vias after
iteration 0), not with the violations, of which there were none at 20%.

The final stage (142 s) and stream (23 s) followed. On the flow's own extraction at SS:

.. code-block:: text

   Stage final, corners SS, mode func, clocks propagated
   setup WNS -10.8 ps
   setup TNS -22.0 ps
   worst hold slack 20.0 ps

Four endpoints miss. Three are ``answer_credits`` of pipeline 2, from the head register of cluster port 2
(``head[8]``) through the tracker compare and the issue decision (-10.8, -8.5 and -1.7 ps), with the launch clock
at 362.7 ps and the capture clock at 325.6 ps; the fourth is the snoop issue line into an SRAM enable of pipeline
3 (-1.0 ps). The replay paths, which F3 missed by up to 19.1 ps, meet by 3.0 ps or more. Six data pins are over
120 ps (worst 127.7 ps on ``place22727/A``; F3: 19, worst 163.8 ps). On the same extraction at FF, with the
functional constraints read after the parasitics, the worst hold is -0.6 ps on one endpoint
(``g_cluster[0].u_pipe.s1_op[9]`` D) and ``scan_in[7]`` meets. The same FF session on F3's database gives -5.9 ps at
``scan_in[7]``, S7's figure, so the session predicts the sign-off's hold at FF.

Sign-off of F4 (run S8)
-----------------------

The whole sign-off ran on F4 from the worktree of 0a52994 with ``--record`` in 3,144 s and ended:

.. code-block:: text

   SIGNOFF OPEN beaminster_sf (not signed off): 26 passed; open: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.010806 ns (at least 0), g_cluster[2].u_port.head[8]$_DFF_P_/QN to
        g_cluster[2].u_pipe.answer_credits[2]$_SDFF_PN0_/D; 4 of 46085 endpoints miss, by 0.02198 ns in all
   fail hold/func/FF: -0.000606 ns (at least 0), g_cluster[0].u_port.head[0]$_DFF_P_/QN to
        g_cluster[0].u_pipe.s1_op[9]$_SDFF_PP0_/D; 1 of 46019 endpoints miss, by 0.000606 ns in all
   fail slew/func/SS: 6 pins over; worst place22727/A 0.1277 ns (at most 0.12), _173217_/A 0.1275 ns (at most 0.12)

So both open checks stand as the flow's own extraction predicted. Every other check passed, with the pending rows
of slack and electrical from S7, which S8's misses still sit under; the rows now carry S8's figures. The drc check
ran the deck on 126 of 630 windows and left 51,438 markers in the 17 rules that it does not judge. IR drop is
2.29% on VDD and 1.99% on VSS, as on F3, and power 106 mW on the workload at TT. The record in
``runs/signoff.csv`` is S8's: setup -10.806 ps, hold -0.606 ps, cell area 16,188.5 um2, wire length 886,895 um,
power 105.979 mW.

The project's checks on F4, with the parasitics of S8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-cells``
     - PASS: SLVT 14.2% (17,686 of 124,649 cells), hold buffers 3.57% of cell area (7,937 cells); broken case fails
   * - ``make check-clock-tree``
     - FAIL: insertion 402.3 ps and skew 97.7 ps at SS (FF 287.9 ps and 80.0 ps, TT 326.4 ps and 84.8 ps); in
       ``signoff/pending``
   * - ``make check-scan``
     - PASS: 16 of 16 chains shift, 14,717 scan flops; broken case fails
   * - ``make handoff``, ``make check-views``
     - PASS: 83 of 83 comparisons at SS, TT and FF; broken case fails on its 4 rules
   * - ``make report-rev-b-sizing``
     - 3,597 scan shift, 93 flop D, 45 port D and 174 SRAM input endpoints under 10 ps of hold at FF at B's limits
       (6 under 0 ps), none at SS; 1,484 data pins over 90 ps (6 over 120 ps); 319 instances (0.26%) to reach
       0 ps, 4,226 (3.39%) to reach 10 ps

Revision B's placement step on F4
---------------------------------

``make build/rev_b/eco_placed.odb`` with ``REV_B_START`` and ``REV_B_SPEF_DIR`` set to F4 and S8's parasitics ran
at 4 threads in 261 s:

.. code-block:: text

   [flow] rev_b_start: WNS -10.8 ps, TNS -22.0 ps, worst hold -5.6 ps
   [flow] rev_b_start: 1500 pins over the transition limit
   [INFO RSZ-0038] Inserted 931 buffers in 670 nets.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   [flow] rev_b: 964 cells added to 132569, 0.73% of 3%
   [flow] eco: 2265 nets changed, 1301 routed nets stripped, 0 changed cells without stored pin access
   [flow] rev_b_placed: WNS -11.8 ps, TNS -106.6 ps, worst hold 2.0 ps
   [flow] rev_b_placed: 18 pins over the transition limit

The figures rest on the placement estimate for the changed nets. B was not routed.
