Release run, step by step (runs F11 to F13, S18, B11 and S19)
=============================================================

Release 1.0 needs ``make signoff`` from a clean checkout. That target builds revision A to GDS and runs A's
whole sign-off, A's views and their comparison, the four-state check, the floorplan, cell, clock tree and scan
checks, then B's sign-off, B's checks and B's views. This record gives each of those steps, run on its own in the
release clone: a fresh clone of the project (``/var/cache/beaminster-sf/release``) whose build folder was built
from empty at 7ff08c7 (run F9) and brought forward by make at f250a67 (run F10) and a1d804f (run F11). A's part ran
at d2ec18d. Run F12 moved the clone to 2d96165, whose comment change in ``flow/eco.tcl`` reran A's ECO stages, and
run F13 to 53e31f1, whose route check change reran A's ECO route; both gave F8's databases. B's part ran at
53e31f1 on B built there from its placement (run B11). ``make signoff`` itself, which runs all of these steps in
one call, has not run here; run M1 ran it later (``runs/r2_release_1_0.rst``).

Revision A's layout (run F11)
-----------------------------

At a1d804f only A's ECO route ran again, since its script had changed; it gave F8's ECO database byte for byte,
so the final stage was skipped and the final database, netlist and GDS are F8's (``runs/b3_revision_b_closure.rst``).
At d2ec18d make found every stage of A up to date.

A's whole sign-off (run S18)
----------------------------

``make signoff-full`` in the release clone at d2ec18d (2,384 s):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  structure    7 of 7 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 132 s
   PASS  crossings    6 of 6 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  bench        16 of 16 items passed, 256 s
   PASS  coverage     5 of 5 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  grid         7 of 7 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 825 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  power        4 of 4 items passed, 859 s
   PASS  rtl          7 of 7 items passed, 968 s
   PASS  parasitics   3 of 3 items passed, 1020 s
   PASS  electrical   13 of 13 items passed, 1020 s
   PASS  slack        36 of 36 items passed, 1023 s
   PASS  corners      11 of 11 items passed, 1024 s
   PASS  macros       11 of 11 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1764 s
   PASS  exceptions   3 of 3 items passed, 1764 s
   PASS  constrained  19 of 19 items passed, 1765 s
   PASS  clocks       16 of 16 items passed, 1765 s
   PASS  sdc          23 of 23 items passed, 1765 s
   PASS  routing      6 of 6 items passed, 2384 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS beaminster_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures are S12's: setup +3.1 ps, hold +2.5 ps (FF), power 105.98 mW, IR drop 2.29% on VDD, port skew 50.4 ps,
886,910 um of wire; the record check compared all 24 with ``runs/signoff.csv``. The lock check is not applicable
in the release clone, which has no lock folder beside it; in the project's working folder it passes (S12, S17).

A's checks and views
--------------------

In the same clone, with ``CHECK_SPEF_DIR=build/signoff/full/parasitics`` as ``make signoff`` passes it, each after
its broken case failed:

- ``make fourstate`` PASS, ``make check-floorplan`` PASS, ``make check-scan`` PASS (16 of 16 chains, 14,717 scan
  flops), ``make check-cells`` PASS.
- ``make check-clock-tree`` FAIL: insertion 402.3 ps and skew 97.7 ps at SS, clock transition 117.3 ps, S12's
  figures, which ``signoff/pending`` lists.
- ``make handoff check-views``: the views of every mode and corner were written again from S18's parasitics
  (675 s of sessions at 4 threads), and their comparison with flat timing passed 113 of 113 rules after its broken
  case failed.

Revision A at 2d96165 (run F12)
-------------------------------

``make build/flow/final.gds`` in the same clone at 2d96165 ran A's ECO placement (265 s) and ECO route (305 s) again,
since ``flow/eco.tcl`` is an input of both, and both gave F11's databases byte for byte (sha256 ``35a0c3a5...`` and
``6700de77...``), so the final stage was skipped and the final database is F8's (``dd2bf982...``). S18 and the checks
above therefore hold for 2d96165's revision A as well.

Revision A at 53e31f1 (run F13)
-------------------------------

``make build/flow/final.gds`` at 53e31f1 ran A's ECO route again (313 s); its check found no marker, and it gave
F8's ECO database byte for byte, so the final stage was skipped (``runs/b4_revision_b_rebuild.rst``).

Revision B (runs B11 and S19)
-----------------------------

``make rev-b`` at 53e31f1 built B from its placement on A's final database with B's build folder empty (run B11,
12,472 s of stages; ``runs/b4_revision_b_rebuild.rst``). Then, in the same clone:

- ``signoff run signoff/beaminster_sf_b.toml --record --out build/signoff/b`` (run S19, 3,499 s), the command of
  ``make signoff-b`` with ``--record``, since B11's figures replace B10's in ``runs/signoff.csv``:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 60 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  frozen       6 of 6 items passed, 276 s
   PASS  coverage     5 of 5 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 321 s
   PASS  grid         7 of 7 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 619 s
   PASS  crossings    6 of 6 items passed, 719 s
   PASS  drc          3 of 3 items passed, 777 s
   PASS  rtl          7 of 7 items passed, 938 s
   PASS  parasitics   3 of 3 items passed, 1303 s
   OPEN  electrical   7 of 13 items passed, 1303 s
   PASS  slack        36 of 36 items passed, 1305 s
   PASS  corners      11 of 11 items passed, 1305 s
   PASS  exceptions   3 of 3 items passed, 2647 s
   PASS  clocks       16 of 16 items passed, 2647 s
   PASS  constrained  19 of 19 items passed, 2647 s
   PASS  sdc          23 of 23 items passed, 2647 s
   PASS  power        4 of 4 items passed, 2758 s
   PASS  macros       11 of 11 items passed, 2759 s
   PASS  ir           2 of 2 items passed, 3079 s
   PASS  routing      6 of 6 items passed, 3487 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN beaminster_sf_b (not signed off): 27 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

S19 measured setup +3.2 ps at SS (B10: +2.1 ps), hold +0.8 ps at FF, on a scan path between two entries of the
back-invalidation queue (B10: +1.9 ps), +14.8 ps at SS and +6.8 ps at TT, IR drop 2.29% on VDD and 1.99% on VSS,
106.02 mW and 890,043 um of wire; routing and LVS found no violation, short or open. The open item is the one of
``signoff/pending``: 16 clock pins of the frozen tree over 90 ps, worst 117.8 ps at SS and FF. Then:

- ``make rev-b-checks`` with S19's parasitics: ``check-eco-size``, ``check-cells-b`` and ``check-scan-b`` pass,
  ``check-clock-tree-b`` fails on the frozen tree's pending figures (``rev-b-checks: 3 passed, 1 failed``).
- ``make handoff-b`` wrote B11's views with S19's parasitics in 600 s, and ``make check-views-b`` (1,618 s) passed
  113 of 113 rules after its broken case failed; B's clock arrivals at ``clk`` run from 266.9 to 370.2 ps at SS.

Not run here
------------

``make signoff`` in one call, which repeats A's sign-off and every step above. It ran later at 2bb2677 as run M1,
in 11,506 s with every stage built (``runs/r2_release_1_0.rst``).
