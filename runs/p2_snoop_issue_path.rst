Snoop issue into the crossbar (run P2)
======================================

With the compares registered, P2 still failed by 334 ps, again from the snoop controller's waiting line:

.. code-block:: text

   -334.1  u_snoop  g_cluster[1].u_pipe  u_snoop.issue_line[22]$_DFF_P_/QN -> g_cluster[1].u_pipe.xq_count[3]$_SDFF_PN0_/D
   -331.6  u_snoop  g_cluster[3].u_pipe  u_snoop.issue_line[22]$_DFF_P_/QN -> g_cluster[3].u_pipe.xq_count[3]$_SDFF_PN0_/D
   -130.0  u_snoop  g_cluster[3].u_pipe  u_snoop.issue_line[22]$_DFF_P_/QN -> g_cluster[3].u_pipe.xq_head[2]$_SDFF_PN0_/D

The path runs from the line through each pipeline's snoop-slot compare, the AND of the four slots that makes the
issue, the crossbar's per-bank arbitration, which gives the snoop's bank lookup priority in its issue cycle, and the
pop of each pipeline's crossbar queue, about 40 logic levels. The fix (decef75) sends the bank lookup from registers
in the cycle after the issue. The snoop now issues only while its bank has two crossbar credits, because a pipeline
may take one in the issue cycle, and the lookup still reaches the bank queue ahead of any later lookup or spill of its
line, which leave their pipelines at least two cycles later. P2 also showed 15 ps of hold violation with ideal
clocks, and output ports driven by tie cells far from their pins broke the transition limit; placement has no
repair step yet.
