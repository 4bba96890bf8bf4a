Beaminster-SF integration guide
===============================

Beaminster-SF is one slice of the two-tier snoop filter of the compute chiplet. It is delivered as the hard block
``beaminster_sf``, 208.008 um wide and 291.6 um tall in ASAP7, with the four cluster ports on its west edge against
the mesh stop, the home link on its east edge and APB, clocks, resets and test pins on its south edge. The core
runs on ``clk`` at 900 MHz and the register block on ``pclk`` at 200 MHz. What the ports and registers do is
specified in the interface specification. This guide tells you what you need to place, clock, power and time the
block in the chiplet.

Every figure below names the run that made it. Most come from run F17 with the parasitics of its sign-off run S34,
which ended in SIGNOFF PASS. F17 is the signed-off layout of revision A, laid out with its timing ECO on the RTL of
35d2ee3, and it supersedes revision A of release 1.0 (run F8). Revision B has not yet been rebuilt on F17 and signed
off; where a figure of revision B is given, it is that of run B12 on F15, the layout of the RTL of ea26811, and says
so. The tables of figures from the hand-off views are
generated from the views and their comparison with flat timing (``make integration-tables``). Times are in ps and
capacitances in fF.

Hand-off views
--------------

``make handoff`` writes the views of a revision into the ``handoff`` folder of its build folder, from the database,
netlist and GDS of its final stage. ``make handoff-b`` and ``make check-views-b`` do the same for revision B, with
B's constraints read after each mode's own and the parasitics of B's own sign-off. When a folder of sign-off
parasitics is given (``HANDOFF_SPEF_DIR``, or ``CHECK_SPEF_DIR`` as ``make signoff`` passes it), the parasitics are
copied from the sign-off extraction. Otherwise the final stage's own extraction is copied. The kit's extraction rules
hold one RC corner, so the three SPEF files are the same parasitics under three names. The views of F17 carry the
parasitics of S34.

.. list-table:: Hand-off files
   :header-rows: 1

   * - File
     - Contents
   * - ``beaminster_sf.gds``
     - Layout as streamed by the final stage. The SRAMs have no layout of their own and are left as black boxes
   * - ``beaminster_sf.lef``
     - Abstract with every pin, and an obstruction over the block on M1 to M9
   * - ``beaminster_sf.v``
     - Netlist of the final stage, without fill and taps
   * - ``beaminster_sf_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of each corner in the ``func`` mode, each written in an OpenROAD session of its own
   * - ``beaminster_sf_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of each corner in the ``shift`` mode, for the scan ports, each written in a session of its own
   * - ``beaminster_sf_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the routed block
   * - ``beaminster_sf_func.sdc``, ``beaminster_sf_shift.sdc``
     - The block's constraints of each mode, written out by OpenROAD after they were read on the layout
   * - ``manifest.txt``
     - The source database, the source of the parasitics and the digest of every file

The committed constraints source a procedure of the sign-off tool and use Tcl variables and loops. The hand-off
constraints are plain SDC with every value expanded, so you need no tool of this project to read them. Each input and
output delay names a register clock pin with ``-reference_pin``, so these constraints apply to the block's netlist and
parasitics, not to its timing model.

Clocks
------

The ``clk`` pin is on M5 at x = 3.6 um on the south edge, at the southwest corner, and ``pclk`` at x = 23.0 um. The
clock tree starts at each pin. Balance the mesh stop and the L3 slice to the block's clock arrival in the table
below. The arrivals are measured from the pin with no driver, so your own clock driver comes on top. They carry no
derate.

.. list-table:: Clock arrival at the register and SRAM clock pins in ps (F17 with the parasitics of S34)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Reference register
   * - ``clk``
     - SS
     - 261.5
     - 361.7
     - 319.1
   * - ``clk``
     - TT
     - 211.2
     - 285.9
     - 253.6
   * - ``clk``
     - FF
     - 182.8
     - 248.3
     - 220.0
   * - ``pclk``
     - SS
     - 72.9
     - 82.7
     - 79.8
   * - ``pclk``
     - TT
     - 57.0
     - 64.8
     - 61.9
   * - ``pclk``
     - FF
     - 48.7
     - 55.7
     - 52.6

The earliest and latest arrivals are those of the Liberty views, ``min_clock_tree_path`` and ``max_clock_tree_path``
on each clock pin, from the pin with no driver (``make check-views`` on F17, which finds flat timing equal to them).
The reference register is the one that the hand-off ``func`` constraints count their port budgets from
(``g_bank[2].u_bank.s3_row[199]$_DFF_P_/CLK`` for ``clk``, ``u_apb.apb_prdata[12]$_SDFF_PN0_/CLK`` for ``pclk``); the
constraints chose it, when they were read on the layout, as the register nearest the mean arrival at every corner.
Its arrival in the table is the mean of its early and late arrival in flat timing with the constraints' BUFx2 driver
on the clock pin and no derate, so it can lie above the driverless latest arrival. With the block's 5% derate and
that driver, ``make check-clock-tree`` measured 394.7 ps of insertion delay and 93.7 ps of skew at SS (F17 with the
parasitics of S34), against targets of 350 ps and 80 ps, which the block does not meet. The same check found none
of the 17,314 pins of the clock network over the 80 ps transition target, the worst at 73.5 ps at SS.

Port budgets and loads
----------------------

Each budget is a share of the period of the port's clock, and counts from the clock arrival at the reference
register. An input with a 444.4 ps budget must therefore settle at the pin no later than 444.4 ps after the clock edge
reaches the reference register, which at SS is 319.1 + 444.4 = 763.5 ps after the edge at the ``clk`` pin (F17). The
minimum input and output delays are 0 ps against the same register, so an input must hold until the clock edge has
reached it, and an output may change as soon as the edge has reached it.

.. list-table:: Port budgets in the func mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
     - Load on outputs
   * - ``cluN_*`` (west edge)
     - ``clk``
     - 444.4 (40%)
     - 444.4 (40%)
     - 3
   * - ``hn_*`` (east edge)
     - ``clk``
     - 555.5 (50%)
     - 555.5 (50%)
     - 8
   * - ``apb_*`` (south edge)
     - ``pclk``
     - 2250 (45%)
     - 2250 (45%)
     - 4
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 444.4 (40%)
     - 444.4 (40%)
     - 4
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 2000 (40%)
     - 2000 (40%)
     - 4

Every input is driven by a ``BUFx2_ASAP7_75t_R`` in the block's constraints. In the ``shift`` mode both clocks run at
10 ns, every budget is 4000 ps (40%), and the outputs are loaded with 4 fF, the home link with 8 fF.

The table below gives the largest input capacitance of each group in any of the three views of F17 (parasitics of
S34).

.. generated: input_capacitance

.. Generated by scripts/integration_tables.py (make integration-tables) with: python3 scripts/integration_tables.py build/flow/handoff --run 'F17 with the parasitics of S34' --work build/flow/handoff_work --guide doc/integration.rst; from: beaminster_sf views of /work/main/build/flow/final.odb

.. list-table:: Largest input capacitance by group over the SS, TT and FF views (F17 with the parasitics of S34)
   :header-rows: 1

   * - Group
     - Capacitance
     - Pin
   * - ``clk``, ``pclk``
     - 3.0, 6.5
     -
   * - ``cluN_*``
     - 4.3
     - ``clu0_req_data[18]``
   * - ``hn_*``
     - 5.1
     - ``hn_rx_data[43]``
   * - ``apb_*``
     - 1.8
     - ``apb_penable``
   * - ``rst_n``, ``presetn``
     - 0.9
     - ``presetn``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 4.5
     - ``scan_in[13]``

.. end generated: input_capacitance

The ignored input bits listed in the interface specification reach no cell and show 0 fF.

Timing with the views
---------------------

Each Liberty view holds, for its corner, the setup and hold of every input that reaches a register, the late
clock-to-output delay of every output as a table over its load, and the clock tree arrival of each clock pin. There
is no path from an input straight to an output. The table below counts the arcs of the views of F17 (parasitics of
S34) at each corner. The outputs that the block drives constant (reserved snoop and flit bits) have no arc.

.. generated: view_arcs

.. Generated by scripts/integration_tables.py (make integration-tables) with: python3 scripts/integration_tables.py build/flow/handoff --run 'F17 with the parasitics of S34' --work build/flow/handoff_work --guide doc/integration.rst; from: beaminster_sf views of /work/main/build/flow/final.odb

.. list-table:: Arcs in each view (F17 with the parasitics of S34)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Input setup
     - 341
     - 341
     - 341
   * - Input hold
     - 339
     - 339
     - 339
   * - Clock-to-output
     - 351
     - 351
     - 351
   * - Clock tree path
     - 4
     - 4
     - 4
   * - Outputs with no arc
     - 98
     - 98
     - 98

.. end generated: view_arcs

Five things need care at the top:

- Derate and uncertainty. The views are written without them. With the block's 5% derate, flat timing of the block
  needs more than the views give, by up to the margins in the table below (``make check-views`` on F17 with the
  parasitics of S34). Add that margin to the block's arcs, or time the block flat from its netlist and SPEF.

  .. generated: derate_margin

  .. Generated by scripts/integration_tables.py (make integration-tables) with: python3 scripts/integration_tables.py build/flow/handoff --run 'F17 with the parasitics of S34' --work build/flow/handoff_work --guide doc/integration.rst; from: beaminster_sf views of /work/main/build/flow/final.odb

  .. list-table:: Margin that the block's derate adds to the views (F17 with the parasitics of S34)
     :header-rows: 1

     * - Arc
       - SS
       - TT
       - FF
     * - Input setup
       - 38.0 (``scan_en``)
       - 28.6 (``scan_en``)
       - 22.5 (``scan_en``)
     * - Input hold
       - 25.6 (``scan_in[12]``)
       - 19.9 (``scan_in[12]``)
       - 16.8 (``scan_in[12]``)
     * - Clock-to-output
       - 37.4 (``clu0_req_ready``)
       - 28.8 (``clu0_req_ready``)
       - 24.6 (``clu0_snp_data[12]``)

  .. end generated: derate_margin

- The early clock-to-output. Each output arc holds the late delay only, so a hold check at a receiver that reads the
  view counts the output as changing later than it can. The ``write_timing_model`` command of OpenROAD 26Q2
  (OpenSTA 3.1.0) writes the late clock-to-output only and has no option for the early one, so no early view is
  written either. Check hold at the receivers against the table of earliest clock-to-output below.
- The reset bounds. The constraints bound ``rst_n`` to 1111 ps and ``presetn`` to 5000 ps with
  ``set_max_delay -ignore_clock_latency`` and no hold check, because each enters only through its own synchronizer.
  The views turn these into setup arcs that count the clock latency, which means nothing for an asynchronous input.
  The table below gives those arcs of the views of F17 (parasitics of S34) and, for comparison, the figure that flat
  timing finds for the same inputs under the block's ``set_max_delay``, which leaves the latency out. Bound both
  resets at the top in the same way as the block does.

  .. generated: reset_arcs

  .. Generated by scripts/integration_tables.py (make integration-tables) with: python3 scripts/integration_tables.py build/flow/handoff --run 'F17 with the parasitics of S34' --work build/flow/handoff_work --guide doc/integration.rst; from: beaminster_sf views of /work/main/build/flow/final.odb

  .. list-table:: Reset arcs (F17 with the parasitics of S34)
     :header-rows: 1

     * - Arc
       - SS
       - TT
       - FF
     * - ``rst_n`` to ``clk``, setup arc of the view
       - -270.2
       - -222.5
       - -196.5
     * - ``rst_n`` to ``clk``, flat under set_max_delay
       - 43.3
       - 29.5
       - 23.7
     * - ``presetn`` to ``pclk``, setup arc of the view
       - -32.5
       - -27.3
       - -27.6
     * - ``presetn`` to ``pclk``, flat under set_max_delay
       - 47.2
       - 35.3
       - 26.5

  .. end generated: reset_arcs

- The shift mode. The ``func`` views leave ``scan_en`` and ``test_mode`` free, so they hold the scan shift paths as
  well. The ``shift`` views time the scan ports at the 10 ns shift period with ``scan_en`` held high. OpenSTA passes
  no clock through a clock gate whose SE pin is held high, which the shift constraints do through ``test_mode`` and
  ``scan_en``, so the sessions that write and check the ``shift`` views drop the case on ``test_mode`` and hold SE of
  every clock gate low instead. Every register then gets its clock, and the gates' enable checks, which do not exist
  in shift, are timed as well. At 10 ns those paths have nanoseconds to spare.
- A load that slows another output. In F2 the flip-flop ``u_apb.apb_prdata[22]$_SDFF_PN0_`` drives ``scan_out[15]``
  straight from its QN pin, and ``apb_prdata[22]`` through an inverter and the port buffer, so the load on
  ``scan_out[15]`` slows ``apb_prdata[22]``. A Liberty arc depends only on the load of its own pin, and
  ``write_timing_model`` times the block with no load on any port. The ``apb_prdata[22]`` arc of the views therefore
  holds the delay with ``scan_out[15]`` open, which is 19.5 ps early at SS against the 4 fF of the constraints. Add
  the difference from the table below for the load that you put on ``scan_out[15]``, or time that output flat.

.. list-table:: Clock-to-output of ``apb_prdata[22]`` in ps, with 4 fF on the pin itself (F2, parasitics of S6)
   :header-rows: 1

   * - Load on ``scan_out[15]``
     - SS
     - TT
     - FF
   * - Any, in the view
     - 199.7
     - 144.9
     - 114.7
   * - 0 fF, flat
     - 200.4
     - 145.6
     - 115.3
   * - 4 fF, flat
     - 219.2
     - 158.3
     - 124.1
   * - 8 fF, flat
     - 233.4
     - 167.8
     - 131.0

``scan_out[0]`` and ``scan_out[1]`` are also driven straight by flip-flops that feed logic inside the block
(``u_apb.held_error`` and ``u_apb.held_read_data[21]``), and seven more scan outputs share their net with a buffer
that repair placed in front of internal logic. On F2 no other output arc departs from flat timing beyond its
tolerance, but these loads also move register paths inside the block, which sign-off timed at 4 fF. Keep every
scan output at 4 fF or less, or time the block flat. The flow now drives each scan output from a buffer of its own,
which separates these loads from the logic. On F3, which has those buffers, every output agrees with flat timing.

The table below gives the earliest clock-to-output of each group in flat timing of F17 with the parasitics of S34,
and by how much the late delay of the view exceeds it.

.. generated: early_outputs

.. Generated by scripts/integration_tables.py (make integration-tables) with: python3 scripts/integration_tables.py build/flow/handoff --run 'F17 with the parasitics of S34' --work build/flow/handoff_work --guide doc/integration.rst; from: beaminster_sf views of /work/main/build/flow/final.odb

.. list-table:: Earliest clock-to-output by group, from the clock pin (F17 with the parasitics of S34)
   :header-rows: 1

   * - Outputs
     - SS
     - TT
     - FF
     - View later by up to, at SS
   * - ``cluN_*``
     - 386.0
     - 300.2
     - 253.5
     - 273.1 (``clu0_req_ready``)
   * - ``hn_*``
     - 438.2
     - 338.3
     - 281.4
     - 22.3 (``hn_rx_credit``)
   * - ``apb_*``
     - 180.9
     - 133.0
     - 106.2
     - 64.1 (``apb_pslverr``)
   * - ``scan_out[14:0]``
     - 434.9
     - 337.1
     - 283.5
     - 20.1 (``scan_out[14]``)
   * - ``scan_out[15]``
     - 187.4
     - 137.8
     - 109.3
     - 6.9

.. end generated: early_outputs

These figures carry no derate either, so take 5% off them for the early side.

Comparison with flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` holds each view to flat timing of the same database. For each corner, one OpenROAD session reads
the database with the SPEF of that corner, and an OpenSTA session reads the view as the only cell of a wrapper with
the block's ports. Both sessions read the hand-off ``func`` constraints without port delays, drivers, derates and
uncertainty, put an input delay of 0 ps on every input and an output delay of 0 ps on every output against each
clock in turn, and time every port. The setup of an input is the clock period less its slack, its hold is its hold
slack negated, and the clock-to-output of an output is its late arrival. The check also compares the clock tree
arrivals and requires every register named by ``-reference_pin`` to exist, and that both hand-off SDC files are plain.

An arc passes when the view is within 5 ps or 3% of flat timing, whichever is larger. The view comes from the same
delay calculation on the same parasitics, so it can depart from flat timing only where it condenses the block: scalar
checks taken over both edges, output tables rebuilt from the driving cell for a load outside, and a path that the load
of another port slows. 5 ps is the hold uncertainty of revision A, the smallest margin that sign-off allows on any
path, so an error below it cannot hide a hold miss that the block's own sign-off would see. 3% is less than the 5%
derate that sign-off applies to every path, so on the long clock-to-output arcs an error within it stays inside the
window that the derate already covers.

Before the real views, the check runs on a copy whose SS view has every home link setup 20 ps later, the hold of
``scan_en`` and ``test_mode`` removed and the cluster 1 clock-to-output shortened by 10%, and whose ``shift`` SDC
sources a file, sets a variable, holds a clock gate's enable low and sets a false hold path on the scan inputs, and
whose ``shift`` SS view has the scan input setup 20 ps later and no arcs for ``scan_out[2]``. It must fail, and each
rule that ``tests/cases/broken_views.expect`` lists must fail, among them ``sdc_shift``, ``setup_hn_SS``,
``hold_test_SS``, ``output_clu1_SS`` and the ``shift`` rules on scan port arcs and register clocks.

On the views of F17, written with the parasitics of S34, the check finds the differences in the table below.

.. generated: view_differences

.. Generated by scripts/integration_tables.py (make integration-tables) with: python3 scripts/integration_tables.py build/flow/handoff --run 'F17 with the parasitics of S34' --work build/flow/handoff_work --guide doc/integration.rst; from: beaminster_sf views of /work/main/build/flow/final.odb

.. list-table:: Largest difference between view and flat timing (F17 with the parasitics of S34)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - Input setup
     - 0.0
     - 0.0
     - 0.0
   * - Input hold
     - 0.0
     - 0.0
     - 0.0
   * - Clock-to-output
     - -3.5 of 475.3 (``hn_tx_data[115]``)
     - -3.7 of 496.9 (``clu0_snp_data[12]``)
     - -4.3 of 308.3 (``hn_tx_data[115]``)
   * - Clock tree arrival
     - 0.0
     - 0.0
     - 0.0
   * - Paths through an SRAM
     - 0
     - 0
     - 0
   * - Rules of ``make check-views`` passed
     - 37 of 37
     - 37 of 37
     - 37 of 37

.. end generated: view_differences

Every rule passed at every corner, and both SDC files are plain. A negative difference means that the view is faster
than flat timing. The clock-to-output arcs are the only ones that differ by more than 1 ps, and every one of them is
faster in the view. No path that the check timed passes through an SRAM, whether it is compared or early.

On the views of F2, written with the parasitics of S6, every group passes at every corner except ``output_apb``, which
fails on ``apb_prdata[22]`` alone. Its view is early by 19.5 ps at SS (6.6 ps allowed), 13.3 ps at TT and 9.4 ps at
FF, while the other APB outputs are within 1.3 ps. Both sides carry the constraints' 4 fF on ``scan_out[15]``, and
the view leaves that load out of the ``apb_prdata[22]`` arc, as described under Timing with the views. With
``scan_out[15]`` open, flat timing gives 200.4, 145.6 and 115.3 ps, within 0.7 ps of the view. The failure is left
in, because a Liberty view cannot carry the load of one pin into the arc of another.

F3 drives every scan output from a buffer of its own. On its views, written with the parasitics of S7, all 83
comparisons pass at SS, TT and FF after the broken case fails as it must. The APB outputs are within 1.2 ps of flat
timing (``apb_prdata[29]`` at SS, 194.1 ps flat and 193.0 ps view) and the scan outputs within 0.4 ps.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is asserted asynchronously, synchronized by two
flip-flops in its own domain and then applied synchronously, so its clock must run while it is low. The two are
independent and may be asserted and released in any order. Release ``rst_n`` away from a rising edge of ``clk``,
because a release inside the synchronizer's setup window is seen one edge later.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 4 ``clk`` cycles
     - The slice clears its 16 SRAMs with every request ready low. Counting the first rising edge of ``clk`` with
       ``rst_n`` high as edge 1, ``cluN_req_ready`` and ``hn_rx_credit`` are first high at edge 260, and the 8
       initial receive credits are returned at edges 260 to 267
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB completer is cleared and an access in progress is abandoned. The core registers keep their values

An APB access that is in the core domain when ``rst_n`` is asserted completes after the reset with ``apb_pslverr``
high and without effect.

``rst_n`` must also reset the far end of every core interface, because the home link and the cluster ports have no
ready on some paths. The home node must reset its side of the link with ``rst_n``. Its receive buffer must then be
empty, because the slice starts with 8 transmit credits. It holds no receive credit after the reset and may send one
flit for each receive credit that the slice returns, from the first one on. Every cluster must reset its side of the
request, snoop and response ports with ``rst_n`` and hold no lines when it is released, because the slice forgets
every line that it tracked.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins on M9 only, seven straps each, 1.6 um wide
at a pitch of 32 um and running from y = 2.151 um to 289.449 um. The ``VDD`` straps start at x = 11.36 um and the
``VSS`` straps at x = 9.36 um. The grid below them is built from the M1 and M2 rails, straps on M5, M6 and M7, and
power straps on M8 and M9. Signals use M1 to M7 and never M8 or M9. The abstract obstructs M1 to M9 over the whole
block, so route nothing across it and join its supplies only at the M9 pins.

The limit on static IR drop is 3% per rail. The sign-off measures it in the ``func`` mode at the typical corner, with
each 256x64 SRAM counted at 2.0 mW and each 256x128 SRAM at 3.0 mW, and feeds each net over the whole length of its
seven M9 pins.

.. list-table:: Static IR drop of the layouts in the hand-off folders
   :header-rows: 1

   * - Layout
     - Power
     - ``VDD``
     - ``VSS``
     - Margin to 3%
   * - Revision A, run F17 (sign-off S34, signed off)
     - 106.5 mW
     - 2.30% (16.1 mV)
     - 2.00% (14.0 mV)
     - 0.70 points
   * - Revision B, run B12 on F15 (sign-off S32; not yet rebuilt on F17)
     - 106.3 mW
     - 2.30% (16.1 mV)
     - 2.00% (14.0 mV)
     - 0.70 points

A chiplet grid that feeds the pins at fewer points adds drop to these figures, so include the block in the
chiplet's own drop analysis with your real bumps.

Scan and test
-------------

Every flip-flop is a scan flip-flop, and the 16 chains run from ``scan_in[N]`` to ``scan_out[N]``. Hold ``scan_en``
and ``test_mode`` low in functional operation. To shift, hold both high, which also makes every clock gate pass its
clock, and run both clocks. The block's ``shift`` constraints time this at 10 ns. The scan pins are on the south edge
in its west half.

The table below lists the chains of the F17 netlist and the cell that drives each scan output.

.. generated: scan_chains

.. Generated by scripts/integration_tables.py (make integration-tables) with: python3 scripts/integration_tables.py build/flow/handoff --run 'F17 with the parasitics of S34' --work build/flow/handoff_work --guide doc/integration.rst; from: beaminster_sf views of /work/main/build/flow/final.odb

.. list-table:: Scan chains (F17 with the parasitics of S34)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - Output
     - Driven by
   * - 0 to 3
     - ``clk``
     - 979
     - Inverted
     - ``BUFx4_ASAP7_75t_L``
   * - 4
     - ``clk``
     - 980
     - True
     - ``BUFx4_ASAP7_75t_L``
   * - 5 to 8
     - ``clk``
     - 979
     - Inverted
     - ``BUFx4_ASAP7_75t_L``
   * - 9
     - ``clk``
     - 980
     - True
     - ``BUFx4_ASAP7_75t_L``
   * - 10 to 13
     - ``clk``
     - 979
     - Inverted
     - ``BUFx4_ASAP7_75t_L``
   * - 14
     - ``clk``
     - 980
     - True
     - ``BUFx4_ASAP7_75t_L``
   * - 15
     - ``pclk``
     - 62
     - True
     - ``BUFx4_ASAP7_75t_L``

.. end generated: scan_chains

A chain inverts at every stage because the scan flip-flops have only an inverted output, so a chain of odd length
shifts out the inverse of what it shifted in. ``make check-scan`` shifted a pattern through all 16 chains of the F17
netlist, 14,750 scan flip-flops in all. In F1 no scan output had a buffer of its own, and three of them missed the
120 ps transition limit. The flow now gives every scan output a buffer of its own, as the table shows for F17.

SRAM timing
-----------

The fakeram macros have a typical Liberty view only. The block's constraints derate their cell delays by 10% early and
late at every corner, and the plan budgets their 218 ps clock-to-output and 50 ps setup with that derate. These
figures therefore rest on the typical view: every setup and hold result of the block on paths into or out of an SRAM,
the load of the 16 SRAM clock pins in the clock tree arrivals above, and the SRAM power behind the IR drop figure. The
hand-off views carry no derate, so an SRAM's typical delay would enter an SS or FF view unchanged. No port path that
``make check-views`` timed on F17 passes through an SRAM (see the table of differences above), so the views themselves
do not rest on the typical SRAM timing.

Revisions A and B
-----------------

Revision B is a timing ECO on revision A's routed database. It keeps the RTL, the pins, the SRAM placement and the
clock tree with its wires, and adds at most 3% of instances.

.. list-table:: Differences between the revisions
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Hold uncertainty at SS and FF
     - 5 ps
     - 10 ps
   * - Data transition limit
     - 120 ps
     - 90 ps
   * - Setup uncertainty, OCV derate, clock transition limit
     - 33 ps, 5%, 80 ps
     - Same
   * - Database
     - Routed by the flow
     - A's final database with added buffers, resized cells and rerouted nets; the clock gates and the registers
       keep their size and place
   * - Pins, abstract pin shapes, port budgets, clock tree
     - As above
     - Same

Revision B has not yet been rebuilt on F17. Its last layout, B12, is built on F15, the revision A layout of the RTL
of ea26811, and B12 is not a layout of the current design. On a revision A layout, B keeps the pins, the abstract and
the clock tree with its wires. B's timing views are written again (``make handoff-b``), because hold buffers on input
paths raise the input hold and setup arcs, and resizing for the 90 ps limit changes the clock-to-output tables;
``make check-views-b`` compares them with flat timing of B's database. The constraints of B's views are each mode's
own with B's limits read after them, written out resolved as for A. B12's views were built at 7f4404c with the
parasitics of B's sign-off run S31 (``make handoff-b`` and ``make check-views-b``, which run ``make handoff`` and
``make check-views`` with ``HANDOFF_BUILD=build/rev_b``, B's constraints and
``HANDOFF_SPEF_DIR=build/signoff/b/parasitics``) and passed 113 of 113 rules after the broken case failed. The tables
of this guide are A's.

What was run
------------

``make handoff`` and ``make check-views`` ran on the database, netlist and GDS of F1 with the parasitics of S4, in a
build folder of their own. The hand-off took 12 minutes and the check 42 minutes at 4 threads, with at most 4.5 GB
in one session. Two runs of ``make handoff`` wrote files with the same digests, and the check passed every rule at
every corner after its broken case failed on exactly the four rules listed above. The views were read into no tool
other than OpenROAD and OpenSTA, the GDS and the abstract were copied and written but not checked against each
other, and no view of the ``shift`` mode was written.

On F4, ``make handoff`` and ``make check-views`` ran in the build folder of F4 with the parasitics of S8, and the
check passed every rule at every corner after its broken case failed on the same four rules. On F5 they ran in the
build folder of F5 with the parasitics of S9, with the timing models of the ``shift`` mode added, and on F8 in its
build folder with the parasitics of S12: both times the check passed all 113 of its rules (the ``func`` rules, the
``shift`` rules on the scan ports, and a rule at each corner and mode that every register clock pin gets a clock)
after its broken case failed on the eight rules that it lists. Run M1 wrote the views of F8 again with the parasitics
of its sign-off run S20, and they passed all 113 rules.

On F17, ``make handoff`` and ``make check-views`` ran in its build folder with the parasitics of S34. The check passed
all 113 rules after its broken case failed on the eight rules that it lists and on two more ``shift`` rules of
``scan_out[2]``. The tables of this guide that come from the views were written from F17's folder by
``make integration-tables``. The generator writes each table into this guide between a pair of comments
(``.. generated: NAME`` and ``.. end generated: NAME``), replaces what lies between them and leaves every other line
as it was, so edit the text around a generated table and not the table itself. The tables are not kept in separate
files because some web renderers of reStructuredText disable ``include``. Before writing, the generator stopped as it
must, leaving the guide as it was, on a copy whose SS view ends inside a pin group and on copies of the guide with a
marker missing, duplicated and out of order. A second run left the guide unchanged, and docutils 0.19 renders it
without a warning. The clock arrival table and the F2 table of ``apb_prdata[22]`` are not generated.
