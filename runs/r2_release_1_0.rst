Release 1.0 (run M1, sign-off runs S20 to S22)
==============================================

Run M1 is ``make signoff`` in one call, in the release clone (``/var/cache/beaminster-sf/release``) checked out at
2bb2677 with no change in its working tree. The clone's build folder held the stages that earlier runs had built
there: revision A from an empty folder at 7ff08c7 (run F9), brought forward to F8's databases at each later commit
that changed its scripts (runs F10 to F13), and revision B from an empty folder at 53e31f1 (run B11). Before the run
every stage's input digest was computed again at 2bb2677 and compared with the stored one; all 16 were equal, and
make rebuilt no stage. So M1 ran every sign-off step of the chain on those databases, and did not build them.
A run of ``make signoff`` from an empty build folder has not been made: by the sum of F9's and B11's stages and
M1 it would take about 9.3 hours, more than a working session here.

M1 took 11,506 s (3 h 12 min) and closed with ``signoff: 10 passed, 2 failed``. Each step is below in its order.

Revision A's sign-off (run S20)
-------------------------------

``make signoff-full`` (2,273 s) runs ``signoff run signoff/beaminster_sf.toml --out build/signoff/full`` on F8's
final database (sha256 ``dd2bf982...``) and GDS:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 100 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  crossings    6 of 6 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  bench        16 of 16 items passed, 234 s
   PASS  coverage     5 of 5 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 555 s
   PASS  grid         7 of 7 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 778 s
   PASS  drc          3 of 3 items passed, 787 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 898 s
   PASS  power        4 of 4 items passed, 919 s
   PASS  macros       11 of 11 items passed, 924 s
   PASS  parasitics   3 of 3 items passed, 980 s
   PASS  electrical   13 of 13 items passed, 980 s
   PASS  slack        36 of 36 items passed, 981 s
   PASS  corners      11 of 11 items passed, 981 s
   PASS  constrained  19 of 19 items passed, 1690 s
   PASS  clocks       16 of 16 items passed, 1690 s
   PASS  exceptions   3 of 3 items passed, 1690 s
   PASS  sdc          23 of 23 items passed, 1690 s
   PASS  ir           2 of 2 items passed, 1721 s
   PASS  routing      6 of 6 items passed, 2270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS beaminster_sf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared its 24 recorded figures with S12's in ``runs/signoff.csv`` and found all within its
bounds. The figures that the README gives are S12's to the last digit shown:

.. list-table:: Revision A, S12 and S20
   :header-rows: 1

   * - Figure
     - S12 (F8, 93da207)
     - S20 (M1, 2bb2677)
   * - Setup at SS
     - +3.1 ps
     - +3.1 ps (+3.113), ``replay_valid`` of pipe 0 to its port's skid gate enable
   * - Hold at FF and SS
     - +2.5, +20.0 ps
     - +2.5, +20.0 ps (+9.1 ps at TT)
   * - IR drop on VDD and VSS
     - 2.29%, 1.99%
     - 2.29% (16 mV), 1.99%
   * - Power (workload, TT)
     - 105.98 mW
     - 105.98 mW
   * - Port skew
     - 50.4 ps
     - 50.4 ps
   * - Wire
     - 886,910 um
     - 886,910 um
   * - Mutants caught
     - 30 of 30, 18 of 20 in control
     - 30 of 30, 18 of 20 in control
   * - Coverage of lines and branches
     - 99.6%, 99.1%
     - 99.6%, 99.1%

A's whole sign-off was also run with the release bars, ``signoff run signoff/beaminster_sf.toml --release -j 6 --out
build/signoff/release_a`` in the same clone beside M1's views and checks of A and the start of S21 (run S22, 2,732 s).
It passed the same 28 checks with the same figures and ends in SIGNOFF PASS; its report marks the run as a release
run.

Revision A's views and checks
-----------------------------

- ``make handoff`` (about 10 minutes) copied S20's parasitics of each corner and wrote the resolved SDC of both
  modes and the Liberty of both modes at SS, TT and FF, each corner in a session of its own (14 files in
  ``build/flow/handoff``).
- ``make check-views`` (about 27 minutes): the broken case failed on its rules, and the views passed 113 of 113
  rules (``compare_views PASS``). Clock arrivals at ``clk`` run from 212.6 to 301.5 ps at TT in flat timing and in
  the view.
- ``make fourstate`` PASS after its broken case failed (no control output unknown for 600 cycles after reset).
- ``make check-floorplan`` PASS after its broken case failed (utilization 0.550, 16 SRAMs legal, 1,108 ports on
  their edges, 14,717 scan flops on 16 balanced chains, supply pins on M9 only).
- ``make check-cells`` PASS: SLVT 14.2% of cells (17,689 of 124,652), hold buffers 7,939 cells, 578.8 um2, 3.58% of
  cell area.
- ``make check-clock-tree`` FAIL, the pending rows ``check_clock_tree_insertion`` and
  ``check_clock_tree_transition``: insertion 402.3 ps and skew 97.7 ps at SS, clock transition 117.3 ps at SS and
  FF and 115.2 ps at TT at the input of ``clkbuf_leaf_155_clk_trunk_3_regs``, 16 of 17,251 clock network pins over
  80 ps. These are S12's figures.
- ``make check-scan`` PASS after its broken case failed: every one of the 16 chains of the final netlist repeats its
  pattern (15 chains of 977 flops, inverted, and the ``pclk`` chain of 62).

Revision B's sign-off (run S21)
-------------------------------

``make signoff-b`` (about 60 minutes, beside S22 for its first 11) runs ``signoff run signoff/beaminster_sf_b.toml
--out build/signoff/b`` on B11's final database and GDS:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  bench        16 of 16 items passed, 225 s
   PASS  grid         7 of 7 items passed, 230 s
   PASS  coverage     5 of 5 items passed, 264 s
   PASS  frozen       6 of 6 items passed, 303 s
   PASS  macros       11 of 11 items passed, 359 s
   PASS  crossings    6 of 6 items passed, 377 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 505 s
   PASS  drc          3 of 3 items passed, 791 s
   PASS  rtl          7 of 7 items passed, 892 s
   PASS  power        4 of 4 items passed, 951 s
   PASS  placement    4 of 4 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  parasitics   3 of 3 items passed, 1934 s
   OPEN  electrical   7 of 13 items passed, 1934 s
   PASS  slack        36 of 36 items passed, 1937 s
   PASS  corners      11 of 11 items passed, 1937 s
   PASS  constrained  19 of 19 items passed, 3352 s
   PASS  clocks       16 of 16 items passed, 3352 s
   PASS  exceptions   3 of 3 items passed, 3352 s
   PASS  sdc          23 of 23 items passed, 3352 s
   PASS  routing      6 of 6 items passed, 3624 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN beaminster_sf_b (not signed off): 28 passed; open: electrical; not applicable: lock, antenna, rebuilt, levels, faults

The record check compared S21 with S19's figures for B and found all within its bounds. The open item is the pending
row of ``signoff/pending``: the slew items of both modes fail on the frozen tree's clock pins against B's 90 ps, 16
pins at SS (worst 117.8 ps at the input of ``clkbuf_leaf_155_clk_trunk_3_regs``) and 14 at TT and FF, and no data
pin is over. S21's port skew at SS is 50.1 ps. The other figures are S19's:

.. list-table:: Revision B, S19 and S21
   :header-rows: 1

   * - Figure
     - S19 (B11, 53e31f1)
     - S21 (M1, 2bb2677)
   * - Setup at SS
     - +3.2 ps
     - +3.2 ps (+3.219), the same path as A's worst
   * - Hold at FF, SS, TT
     - +0.8, +14.8, +6.8 ps
     - +0.8, +14.8, +6.8 ps; at FF ``u_biq.g_entry[5].stored_line[31]`` to the SI of ``g_entry[10].stored_line[31]``
   * - IR drop on VDD and VSS
     - 2.29%, 1.99%
     - 2.29%, 1.99%
   * - Power (workload, TT)
     - 106.02 mW
     - 106.02 mW
   * - Wire
     - 890,043 um
     - 890,043 um

Revision B's checks and views
-----------------------------

- ``make rev-b-checks`` with S21's parasitics, each check after its broken case failed, closed with
  ``rev-b-checks: 3 passed, 1 failed``:

  - ``check-eco-size`` PASS: 1,175 instances added, 0.94% of A's 124,668 (limit 3,740), 0 removed, 120 resized, no
    SRAM moved, 0 of 1,716 clock drivers changed or moved, 0 of 1,718 clock nets rewired.
  - ``check-cells-b`` PASS: SLVT 14.4% of cells (18,085 of 125,827), hold buffers 7,997 cells, 583.0 um2, 3.58% of
    cell area.
  - ``check-clock-tree-b`` FAIL, the pending rows ``check_clock_tree_b_insertion`` and
    ``check_clock_tree_b_transition``: insertion 403.6 ps and skew 96.2 ps at SS, clock transition 117.8 ps at SS and
    FF and 115.7 ps at TT.
  - ``check-scan-b`` PASS: all 16 chains of B11's netlist shift their pattern.

- ``make handoff-b`` (about 10 minutes) wrote B's views from S21's parasitics (14 files in ``build/rev_b/handoff``).
- ``make check-views-b`` (about 27 minutes): the broken case failed on its rules, and B's views passed 113 of 113
  rules (``compare_views PASS``). Clock arrivals at ``clk`` run from 266.9 to 370.2 ps at SS, 214.7 to 302.4 ps at
  TT and 187.2 to 268.3 ps at FF, in flat timing and in the views, as on S19's parasitics.
- ``make integration-tables`` was run after M1 on A's views in the same clone. It wrote the same tables as those of
  doc/integration.rst, differing only in the path of the database named in each table's comment.

How M1 ended
------------

.. code-block:: text

   [signoff] check-clock-tree failed
   [signoff] rev-b-checks failed
   compare_views PASS
   signoff: 10 passed, 2 failed
   make: *** [Makefile:77: signoff] Error 1

Of the 12 steps, the two that failed are the clock tree checks, whose misses stand in ``signoff/pending`` with their
three attempts. ``signoff-b`` counted as passed, because SIGNOFF OPEN exits 0; since cd48ede ``make signoff-full`` and
``make signoff-b`` fail on any verdict other than SIGNOFF PASS, so the same steps would now count 9 passed and 3
failed (not run). That verdict check, the macro ``signoff_verdict`` of the Makefile, was run after M1 in the release
clone at 11dfaf2 on M1's own reports (``make --eval`` with a target that calls it): it passed on S20's report and
failed on S21's, whose verdict is SIGNOFF OPEN. Revision A is signed off by S20 (and S22 with the release bars).
Revision B is not signed off.

Not done
--------

- No run has built both revisions from an empty build folder and signed them off in one call.
- ``make check-route-markers`` (trial T14) and the changed sign-off targets came after 2bb2677 and were not part of
  M1.
