Placement within the budget (run P3)
====================================

With the snoop's bank lookup sent from registers, the placed design at the slow corner has a WNS of -51.2 ps and a
TNS of -1804 ps, within the 5% of the period (56 ps) that the plan allows before clock tree synthesis and timing
repair. Synthesis gave 103,849 cells (20.4% SLVT) and the placed design fills 55% of the core.

.. code-block:: text

   Stage placed, corner SS, mode func, clocks ideal
   setup WNS -51.2 ps
   setup TNS -1804.3 ps
   worst hold slack -15.4 ps

    -51.2  u_snoop  u_snoop  u_snoop.head[0]$_SDFF_PN0_/QN -> u_snoop.to_send[17]$_SDFFE_PP0N_/D
    -50.9  u_snoop  u_snoop  u_snoop.pipe_got[4]$_SDFFE_PP0N_/QN -> u_snoop.to_send[31]$_SDFFE_PP0N_/D

All twenty worst paths now lie inside the snoop controller. They run from the table state through the choice of the
oldest entry whose lookups are all back, the back-invalidation queue's compare of that entry's line against its 16
entries, and back into the entry's snoop flags. Registering the chosen entry's line ahead of the compare removes the
queue from the path at the cost of a cycle in the answer, and is the next change to the controller.

The placement picture shows the logic drawn into the west half of the centre region and along the cluster bands,
with the channels between the bank macros only lightly used. Congestion has not been read yet, because the flow stops
at global placement. The 15 ps hold violation with ideal clocks and the transition violations on outputs driven by
tie cells far from their pins remain for the repair steps after the clock tree. P4 reports 1324 slew, capacitance
and fanout violations in all, because no repair runs after placement yet.

Legalized placement (run P4)
----------------------------

P3 was not legalized, and the floorplan check failed on it: 1001 cells near the west edge sat between rows, so
their supply pins missed the rails.

.. code-block:: text

   [ERROR PSM-0069] Check connectivity failed on VDD.
   FAIL grid: VDD: PSM-0069

P4 adds detailed placement after global placement (5862d71). The check then passes, and legalization costs 7.6 ps:
WNS -58.8 ps and TNS -2054 ps, about 5.3% of the period, on the same snoop controller paths.
