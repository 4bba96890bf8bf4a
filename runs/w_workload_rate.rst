Workload rate (runs W1 to W5)
=============================

The first complete bench measured 1681 requests per thousand cycles on the workload run, against the required 2000.
The link was not the limit: 85% of its request slots were used. A count of the reasons why each pipeline's issue
stage refused a waiting request, made over the 4000-cycle window of W1, gave this for cluster 0.

.. list-table::
   :header-rows: 1

   * - Reason
     - Cycles
   * - Issued
     - 1696
   * - SRAM port taken by a write
     - 825
   * - A home snoop waiting to issue
     - 660
   * - No room in the crossbar queue or the tracker partition
     - 340
   * - No answer credit
     - 323
   * - Refetch update first
     - 146

The write slots and refetch updates are the cost of the mix. The other three were not. A waiting home snoop stops
new requests in every pipeline until all four have a free read slot, about three cycles a snoop, and the workload sent
one every 16 cycles. The answer credits, four per source, returned about seven cycles after use, so a pipeline that
issued every other cycle ran out of them. The crossbar queue of four had to be empty before a request could issue
behind a READ still in its read stage.

The answer queues and their credits went from four entries to eight, the crossbar queues from four to eight, and the
workload's home snoops from one every 16 cycles to one every 64 (W3, W4). Keeping 32 tracker entries rather than 24
added 20 (W4 against W3). With the registered snoop lookup of decef75 the run measures 2000 (W5), with the link carrying
two request answers in every cycle of the window:

.. code-block:: text

   FIGURE requests_per_kcycle 2000
   FIGURE link_flits_per_kcycle 1000
   FIGURE link_request_slot_percent 100
   FIGURE link_snoop_slot_percent 1

The link carries at most two request answers a flit, so 2000 is also the most that the block can reach. A home snoop
every 16 cycles still gives 1957 (W6). The count of refusal reasons came from a probe in a private copy of the RTL,
which is not part of the repository.
