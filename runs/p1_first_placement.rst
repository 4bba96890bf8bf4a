First placement (run P1)
========================

The first synthesis ran while some units were still being written. It gave 95,887 cells with ``TRACKER_ENTRIES`` at 32,
about 1.7 times the 56,000 that the plan estimated, and 21,538 cells in the tracker alone. Timing-driven global
placement took 21.5 minutes and gave a WNS of -152.6 ps at the slow corner.

.. code-block:: text

   -152.6  u_snoop  g_cluster[3].u_pipe  u_snoop.issue_line[2]$_DFF_P_/QN -> g_cluster[3].u_pipe.xq_count[2]$_SDFF_PN0_/D
   -127.5  u_snoop  g_cluster[0].u_port  u_snoop.issue_line[26]$_DFF_P_/QN -> g_cluster[0].u_port.ready_reg$_SDFF_PN0_/D
   -119.6  u_snoop  g_cluster[1].u_pipe  u_snoop.issue_line[26]$_DFF_P_/QN -> g_cluster[1].u_pipe.u_sram_low.u_macro/addr_in[6]

Every worst path started at the snoop controller's waiting line. Its tracker and back-invalidation compares decided
the snoop's ``want``, which stops cluster requests in all four pipelines, so the compares of 32 and 16 entries ran into
every pipeline's issue logic and on to the SRAM address pins. The fix registers both compares (6390f6b). A move that
is allocated in the cycle of a stale compare is still in its pipeline's update stage, whose own line check keeps the
snoop slot closed, and a victim that enters the back-invalidation queue then is caught by the completion check.
Placement without timing was tried too: 33 s, but WNS -1566 ps without buffering, so it was not kept.
