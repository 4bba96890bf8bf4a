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
