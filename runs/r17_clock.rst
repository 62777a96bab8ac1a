Run 17: clock figures and SRAM clock windows
============================================

Run 15's routed database was read level by level at SS and FF, with its extracted parasitics and each corner
in a session of its own, to derive the skew limit of each mode, the insertion delay and a lead window for each
macro clock (the specification, section Clock tree). The clock tree stage of run 16's placed database
(``results/3_place.odb`` with its SDC) was then run again in a build of its own with the new
``flow/lvcd/cts_post.tcl``, by the stock flow's ``do-4_1_cts`` goal with the settings of ``make cts``, and
compared with run 16's own clock tree stage.

Cause
-----

Run 15's worst setup path (12.0 ps) ends at lane queue 2, and every queue macro and column bank sits within
2 to 12 ps of the input setup edge of its lead window. The tree stage hung every macro clock 60 ps ahead of
its launching registers with placement parasitics, whatever its data paths needed. In run 16's tree stage
the two queue macros whose gate output was already too late for that lead came out at -11.1 and -2.2 ps, and
hold repair then spent about 10,000 iterations at -42.4 ps on a queue macro input:

.. code-block:: text

   [INFO FLW-0044] gen_lane\[3\].u_lane.u_queue.u_sram.u_macro on gen_lane\[3\].u_lane.gated_clk: clock 448.4 ps, launching registers 446.2 ps, lead -2.2 ps
       1200 |       0 |    1896 |            0 |    +0.4% | -42.363 | -16437.709 | gen_lane[3].u_lane.u_queue.u_sram.u_macro/wd_in[90]
      10800 |       0 |   11356 |            0 |    +2.5% | -42.363 |  -6326.829 | gen_lane[3].u_lane.u_queue.u_sram.u_macro/wd_in[90]
   [INFO RSZ-0032] Inserted 12881 hold buffers.

The tree itself has no slow level. At SS the trunk takes 75.9 ps, the branches 298.7 ps (lanes) and 307.6 ps
(registers), and the leaves about 35 ps, at 36 to 40 ps a stage. The register branch carries four balancing
buffers (about 107 ps) that match the depth of the lane branch through the clock gates.

Fix
---

``flow/lvcd/cts_post.tcl`` now hangs each macro clock at a first lead of 40 ps, reads the four slacks of
the macro (input setup at SS, input hold at FF, output setup at SS, output hold at FF), turns them into a
window of lead with 10 ps margins, and moves the macro clock to the tree net nearest the middle. Before
repair the setup slacks of five queue macros leave their windows empty, and those are held at the input hold
edge. A first try that split the shortfall of an empty window put lane queue 0 about 40 ps past its input
hold edge, and was stopped before repair. ``scripts/clock_report.tcl`` holds ``func`` to 30 ps of skew at the port registers and ``shift`` to
90 ps at SS and 60 ps at FF, holds the insertion delay at the port registers to 450 ps at SS, and fails a
macro whose lead lies outside the window computed on the final layout. The insertion delay is stated as a
figure of the specification rather than rebuilt, because no level causes the excess.

Clock tree stage
----------------

The tree stage placed the macro clocks as follows (SS, placement parasitics):

.. code-block:: text

   [WARNING FLW-0047] gen_lane\[0\].u_lane.u_queue.u_sram.u_macro: lead window is empty, 30.9 to -48.8 ps, so the lead is held at 30.9 ps
   [INFO FLW-0044] gen_lane\[0\].u_lane.u_queue.u_sram.u_macro on clknet_2_1_0_gen_lane\[0\].u_lane.gated_clk: clock 420.0 ps, launching registers 443.4 ps, lead 23.5 ps, window 30.9 to -48.8 ps
   [INFO FLW-0044] u_column_buffer.gen_bank\[0\].u_sram.u_macro on clknet_5_24_0_clk_regs: clock 446.7 ps, launching registers 433.5 ps, lead -13.2 ps, window -45.3 to 48.8 ps

.. list-table::
   :header-rows: 1

   * - Macro
     - Run 16 lead (ps)
     - Window (ps)
     - New lead (ps)
   * - Lane queue 0
     - 67.1
     - 30.9 to -48.8, held at 30.9
     - 23.5
   * - Lane queue 1
     - 44.8
     - 18.2 to 0.6, held at 18.2
     - 20.0
   * - Lane queue 2
     - -11.1
     - 13.3 to 43.0
     - 30.8
   * - Lane queue 3
     - -2.2
     - 20.2 to 0.6, held at 20.2
     - 20.2
   * - Lane queue 4
     - 44.0
     - 20.1 to 9.7, held at 20.1
     - 23.1
   * - Lane queue 5
     - 44.3
     - 36.3 to -42.1, held at 36.3
     - 34.7
   * - Column bank 0
     - 52.1
     - -45.3 to 48.8
     - -13.2
   * - Column bank 1
     - 59.0
     - -22.3 to 53.1
     - 14.8
   * - Column bank 2
     - 40.6
     - -2.4 to 39.6
     - 32.2
   * - Column bank 3
     - 59.4
     - 2.8 to 94.9
     - 43.8

The tree nets are discrete, so banks 0 and 2 land 14 to 15 ps from the middle and lane queue 0 lands 7.4 ps
past its edge.

Setup repair after the tree started from the same worst path as run 16 (a reset synchronizer input) with
fewer failing endpoints, and ended 6 ps better in fewer iterations. Hold repair no longer stopped at a
macro input. At the same point of the hold repair the worst hold path was a scan hop in lane 0, and the total
negative hold slack was a tenth of run 16's (the lines of the run that was killed at that point):

.. code-block:: text

   run 16     0* | ... | -467.677 |  -100278.7 |  -169713.4 |   2371 | u_apb.u_core_reset_sync.stage1$_DFF_P_/D
   new        0* | ... | -461.681 |   -99576.3 |  -158092.2 |   2165 | u_apb.u_core_reset_sync.stage1$_DFF_P_/D
   run 16  final | ... |   -9.463 |   -97897.3 |      -17.8 |      2 | gen_lane\[5\].u_lane.u_gate.u_icg/ENA
   new     final | ... |   -3.467 |   -97891.3 |       -5.8 |      2 | gen_lane\[5\].u_lane.u_gate.u_icg/ENA
   run 16   7200 |       0 |    7812 |            0 |    +1.7% | -42.363 | -9185.326 | gen_lane[3].u_lane.u_queue.u_sram.u_macro/wd_in[90]
   new      7040 |       0 |    7607 |            0 |    +1.7% | -21.225 |  -822.770 | gen_lane[0].u_lane.u_decode.fifo_data[4]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 tree stage
     - New tree stage
   * - Setup repair, iterations
     - 2,464
     - 1,735
   * - Setup repair, final WNS at SS
     - -9.5 ps
     - -3.5 ps
   * - Hold endpoints failing before repair
     - 12,343
     - 12,883
   * - Hold repair at about 7,000 iterations, WNS and TNS at FF
     - -42.4 ps, -9,185 ps
     - -21.2 ps, -823 ps
   * - Hold repair at its end, WNS and TNS at FF
     - -38.4 ps, -3,959 ps (lane queue 3 input)
     - -21.2 ps, -820 ps (lane 0 scan hop)
   * - Hold buffers inserted
     - 12,881
     - 12,579
   * - Stage time and peak memory
     - 37 minutes, 2.8 GB
     - 35 minutes, 2.8 GB (3 threads)

The hold buffer count hardly changed. Once the macro inputs were clear, the repair went round on the lane 0
scan hop for about 5,000 iterations and added a buffer in nearly each of them without gain:

.. code-block:: text

      12880 |       0 |   12576 |            0 |    +2.8% | -21.225 | -820.024 | gen_lane[0].u_lane.u_decode.fifo_data[4]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12579 hold buffers.

The flow's own report on the written database (``flow/report_timing.tcl``, as ``make cts`` runs it):

.. code-block:: text

   run 16   setup slow: worst -79.4 ps, total -24510.3 ps, 548 failing endpoints
            hold fast: worst -7.5 ps, total -89.1 ps, 44 failing endpoints
            standard cells 142284, of which buffers 24365
   new      setup slow: worst -24.2 ps, total -791.7 ps, 105 failing endpoints
            hold fast: worst -5.1 ps, total -46.3 ps, 31 failing endpoints
            standard cells 141981, of which buffers 24062

Clock report
------------

``scripts/clock_report.tcl`` on run 15's final database in ``func``, with the command of ``make clock-report``
and one thread:

.. code-block:: text

   mode func, 943 port registers, skew limits slow 30.0 fast 30.0 ps, insertion limit 450.0 ps at slow
   clk    slow        731      424.0      413.6      432.4      18.9  u_packer.slot[278]$_DFFE_PP_
   clk    fast        731      257.0      247.6      265.4      17.8  u_packer.slot[278]$_DFFE_PP_
   gen_lane[2].u_lane.u_queue.u_sram.u_macro             68.7      15.9     -27.1      70.7  12.0 41.7 631.5 168.7
   u_column_buffer.gen_bank[0].u_sram.u_macro            52.9      23.1     -16.8      55.9  13.0 43.0 202.7 218.1
   exit status 0

Given a SPEF that does not exist, it stops before reading anything and exits with status 1:

.. code-block:: text

   Error: clock_report.tcl, 8 cannot read /var/cache/lvcd/build/lvcd/results/no_such.spef
   exit status 1

In ``shift`` it passes as well, with 81.9 ps of skew at SS and 53.6 ps at FF over 2,556 ``clk`` port
registers, and 416.2 ps of insertion delay at SS. In this mode the macro windows reach up to about 300 ps,
since the 10 ns period leaves over 9 ns of input setup.

A copy of the script with the ``func`` skew limit set to 15 ps and the setup margin to 15 ps fails on the same
database, as it must:

.. code-block:: text

   FAIL: skew at the clk port registers, slow corner, is 18.9 ps, over 15.0 ps
   FAIL: skew at the clk port registers, fast corner, is 17.8 ps, over 15.0 ps
   FAIL: the clock of gen_lane[2].u_lane.u_queue.u_sram.u_macro leads its registers by 68.7 ps at SS, outside -27.1 to 65.7 ps
   FAIL: the clock of u_column_buffer.gen_bank[3].u_sram.u_macro leads its registers by 82.4 ps at SS, outside 5.6 to 81.3 ps
   Error: clock_report_tight.tcl, 215 clock report failed in mode func, see build/report_test/tight.txt
   exit status 1

One ``shift`` session was killed for memory by the kernel before it wrote its table, and exited with status
137, which ``make clock-report`` counts as a failure.

Not done
--------

The tree stage of the test was killed by the kernel for memory three times, at the OOM score that every
long job here carries, while a detailed route shared the machine. The fourth run, at 3 threads, finished.
The scan hop on which its hold repair went round was not looked into, and the skew and insertion delay of the
new tree at the port registers were not measured. The macro leads were measured only with placement
parasitics. Whether their hold at FF holds after global route, with leads of 20 to 35 ps at the queue macros,
is first seen in run 17. The clock report was not run on a database with a moved macro clock pin.
