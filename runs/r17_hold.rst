Hold buffers, hold margin and chain order for run 17
====================================================

Run 16 placed 12,900 hold buffers in its clock tree stage and 2,299 in its global route, about a tenth of
its 144,797 cells. Four fifths of them (12,014) sit on scan links, and most of those links join two flops on
different leaf nets of the clock tree. The chains are stitched by location after global placement, before
the tree exists, so a link between neighbours often spans two leaves, and the skew between those leaves
adds to the hold that the link must meet. The flow repairs every endpoint to 20 ps of hold slack, which is
also about the slack of a link between two flops of one leaf without any buffer (20.1 ps median at FF in
run 16's clock tree database). The figures below set a new margin from the measured gap to sign-off and
test an order of the chains along the tree.

Hold buffers by path class
--------------------------

``scripts/hold_buffers.py`` counts the hold buffers of a database that are not in the database of the
stage before. A hold buffer is an instance named ``hold`` and a number, the name that the resizer's hold
repair gives its buffers, whose master is a buffer and whose input is a data net. It sits between a
driver and the loads that it delays, so its class is read from those loads. Every one found is a
``BUFx2_ASAP7_75t_R``, and none lies on a clock net. Without a
database of the stage before, as for a final database, every such instance counts. The class of a buffer
is found from its loads: buffers are followed to their loads, and other gates up to 40 levels deep until a
register, macro or port is reached.

.. list-table::
   :header-rows: 1

   * - Class
     - The buffer reaches
   * - scan link
     - the SI pin of a scan flop, the D pin of the lockup latch or a ``scan_out`` port
   * - functional
     - any other register, clock gate enable or output port
   * - macro input
     - an input pin of an SRAM macro
   * - crossing
     - the D pin of a synchronizer stage (``*_sync.stage*``), or is fed from ``rst_n`` or ``presetn``

A buffer that reaches more than one class takes the first of crossing, macro input, scan link and
functional. A buffer that reaches none fails the count.

.. code-block:: text

   openroad -python -no_splash -exit scripts/hold_buffers.py 4_cts.odb --before 3_place.odb
   openroad -python -no_splash -exit scripts/hold_buffers.py 5_1_grt.odb --before 4_cts.odb
   openroad -python -no_splash -exit scripts/hold_buffers.py 6_final.odb

.. list-table::
   :header-rows: 1

   * - Database
     - Scan link
     - Functional
     - Macro input
     - Crossing
     - All
   * - Run 16, clock tree stage
     - 9,862
     - 472
     - 2,533
     - 33
     - 12,900
   * - Run 16, global route stage
     - 2,152
     - 27
     - 120
     - 0
     - 2,299
   * - Run 15, clock tree stage
     - 10,164
     - 669
     - 2,262
     - 37
     - 13,132
   * - Run 15, global route stage
     - 2,720
     - 53
     - 95
     - 0
     - 2,868
   * - Run 15, final database
     - 12,884
     - 722
     - 2,354
     - 37
     - 15,997

The clock tree stage of run 16 logs ``[INFO RSZ-0032] Inserted 12881 hold buffers.``, while its database
holds 12,900 new instances of that name. The 19 were not traced. Of run 16's 2,533 buffers at macro inputs,
1,257 also reach registers. 2,207 of them reach the queue macros of lanes 2 and 3, whose clocks arrive
11.1 ps and 2.2 ps after those of their launching registers instead of 60 ps before:

.. code-block:: text

   [INFO FLW-0044] gen_lane\[2\].u_lane.u_queue.u_sram.u_macro on gen_lane\[2\].u_lane.gated_clk: clock 447.1 ps, launching registers 436.0 ps, lead -11.1 ps
   [INFO FLW-0044] gen_lane\[3\].u_lane.u_queue.u_sram.u_macro on gen_lane\[3\].u_lane.gated_clk: clock 448.4 ps, launching registers 446.2 ps, lead -2.2 ps

Run 15's final database holds 15,997 hold buffers, three fewer than its two stages placed, and its post-route
ECO added none.

Gap between the flow and sign-off at FF
---------------------------------------

Sign-off's slack check writes the hold slack of every endpoint at FF in each mode. The flow's hold figure
of run 15 was read at the same 33,173 endpoints in three views, each in a session of its own at the FF
corner, and compared with the lower of sign-off's two modes.

.. list-table::
   :header-rows: 1

   * - View
     - Constraints
     - Parasitics
     - Database of run 15
   * - Final report
     - ``lvcd_func.sdc``
     - ``6_final.spef``
     - ``6_final.odb``
   * - Clock tree repair
     - ``lvcd_flow.sdc``
     - placement estimate
     - ``6_final.odb``
   * - Global route repair
     - ``lvcd_flow.sdc``
     - global route estimate
     - ``5_1_grt.odb``

The final report agrees with sign-off at every endpoint within 0.01 ps, and both give +1.14 ps at
``u_ingest.u_search.entry_data[0][95]``. Sign-off extracts the final database with the same rules as the
flow, so at the end of the flow there is no gap. The gap that a margin has to cover lies in the estimates
that the two repairs act on. In its cells the global route database differs from the final one only by
the 72 threshold-voltage swaps of the post-route ECO. Note that the final report also reads
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz``, which its library pattern matches and no stage of the
flow reads. It changed no endpoint of run 15.

Flow slack minus sign-off slack, on sign-off's 300 worst hold endpoints:

.. list-table::
   :header-rows: 1

   * - View
     - Median
     - 95th percentile
     - Largest
     - Smallest
   * - Final report
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
   * - Clock tree repair
     - +8.4 ps
     - +63.6 ps
     - +72.8 ps
     - -22.6 ps
   * - Global route repair
     - +3.8 ps
     - +9.3 ps
     - +33.1 ps
     - +0.7 ps

A sample taken from sign-off's worst endpoints leans towards a positive gap, because it picks the
endpoints that sign-off finds worse than average. The same difference over the 27,800 to 28,000 endpoints
with less than 50 ps in either view, by class, follows. The macro input figures rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Clock tree repair, median
     - Clock tree repair, 99th percentile
     - Global route repair, median
     - Global route repair, 99th percentile
     - Global route repair, 99.9th percentile
   * - register D pin
     - +0.1 ps
     - +12.6 ps
     - +1.7 ps
     - +7.9 ps
     - +13.0 ps
   * - scan link on one leaf net
     - +0.3 ps
     - +2.2 ps
     - +1.0 ps
     - +3.8 ps
     - +7.7 ps
   * - scan link across leaf nets
     - +2.1 ps
     - +36.2 ps
     - +0.9 ps
     - +6.7 ps
     - +9.6 ps
   * - macro input
     - +6.7 ps
     - +48.5 ps
     - -2.2 ps
     - +7.0 ps
     - +8.1 ps
   * - all
     - +0.4 ps
     - +28.3 ps
     - +1.3 ps
     - +6.8 ps
     - +10.4 ps

Two causes stand out. Lane 0's gated tree spreads 72 ps at FF in sign-off (216.7 to 288.9 ps at its 1,953
registers, against 15 to 34 ps in the other lanes), which the placement estimate does not see, so links
across its leaves show up to +72.8 ps at the clock tree repair. The global route estimate sees most of
it. The second cause is the input ports. A hold path from a port starts at the clock of one reference
register, which the port budget takes at the mean arrival, and the two estimates place that register
differently against the capture registers. The largest gaps of such paths are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Endpoints
     - Clock tree repair
     - Global route repair
     - Sign-off, worst
   * - ``s_axis_tdata``
     - 250
     - +22.8 ps
     - +33.1 ps
     - +1.1 ps
   * - ``s_axis_tvalid``
     - 4
     - +37.1 ps
     - +26.5 ps
     - +12.3 ps
   * - ``m_axis_tready``
     - 13
     - +31.0 ps
     - +19.6 ps
     - +5.3 ps
   * - ``s_axis_tkeep``
     - 31
     - +15.9 ps
     - +13.0 ps
     - +12.2 ps
   * - ``apb_pwdata``
     - 143
     - +11.8 ps
     - +11.7 ps
     - +25.3 ps

Without the paths from input ports, 9 endpoints of the global route view have a gap above 11 ps, the
largest +22.4 ps on a scan link from lane 3 to lane 2.

Hold margin
-----------

The last repair that works to the margin is the global route stage's, so the margin is taken from the
gap of its view. Its 99.9th percentile over all endpoints with less than 50 ps is 10.4 ps, so the margin
is 11 ps. At 11 ps a scan link between two flops of one leaf needs no buffer, because the least slack of
such a link in run 16's clock tree database is 14.8 ps in the placement estimate, which leaves 3.8 ps for
the change from that estimate to the global route's. The clock tree repair, whose estimate misses up to
12.6 ps on 1% of the register paths, works to the same margin, and what it leaves is repaired at the
global route stage.

Paths from the core clock's input ports need more. With a gap of up to 37.1 ps and a margin of 11 ps, the
flow constraints must start them 27 ps earlier (37.1 - 11 = 26.1, rounded up), which is a minimum input
delay of -27 ps on ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid`` and
``m_axis_tready``. The sign-off constraints keep their zero. In run 15's global route view, 216 of those 300
endpoints have less than 38 ps, 2,090 ps short in all, which is an estimate of about 150 to 250 buffers.
Without that delay, a repair that stops at 11 ps could leave ``m_axis_tready`` to
``u_packer.slot_valid[1]`` (+20.8 ps in the global route view and +5.3 ps in sign-off) at about -4.5 ps.
The APB inputs (at most +11.8 ps) are covered by the margin.

Chain order along the leaf nets
-------------------------------

``flow/lvcd/restitch.tcl`` runs in the clock tree stage after the tree is built and the SRAM clocks are
hung, and before the timing repair. It traces the eight chains from their port buffers, keeps each chain's
flops, its length, its scan ports and the lockup latch of chain 0, and orders the flops of each clock
domain of a chain by the tree:

* The flops are grouped by the net on their clock pin.
* The leaf nets are visited depth first from the clock port, through buffers and clock gates. Of two
  sibling branches, the one with the later mean arrival at the flops is visited first, so that a link
  between branches launches late and captures early.
* Within a leaf net, each flop is followed by the nearest one left.
* As in the stitch, no chain ends on the first stage of a synchronizer.

Each scan input is then moved straight onto the output of the element before it. A link longer than
20 um is driven through a buffer (``scan_link_buffer_*``) placed beside its launch flop. Buffers left
without a load are removed, and the port buffers and the lockup latch are placed beside their new
neighbours and legalized. The script stops with an error when a chain lacks its port buffers, forks,
loops or holds another lockup latch, or when the chains do not hold every scan flop.

The test took a copy of run 16's ``4_cts.odb``. The 9,825 hold buffers that lay only on scan links were
removed first and the 10,467 scan inputs behind them put back on their links, so that the database stood
as the tree left it. Hold slack was then read at every SI pin and at the lockup latch, at FF with
``estimate_parasitics -placement`` and without any repair, under the flow constraints, before and after
``restitch.tcl``. The counts of links across leaf nets are of the 15,479 links within a clock domain, the
slacks of the 15,487 timed SI and latch inputs.

.. code-block:: text

   [INFO FLW-0076] restitched 15488 flops with 15479 links within a domain, 10102 across leaf nets before and 1721 after, 2348 capturing late before and 128 after
   [INFO FLW-0077] removed 8 buffers left without a load, buffered 250 links longer than 20 um

.. list-table::
   :header-rows: 1

   * - Scan links
     - Stitched order
     - Tree order
   * - across leaf nets
     - 10,102
     - 1,721
   * - capture clock later than launch by over 1 ps
     - 2,348
     - 128
   * - worst hold slack
     - -38.35 ps
     - -9.30 ps
   * - below 0 ps
     - 897 (-7,948 ps in all)
     - 5 (-16 ps in all)
   * - below 11 ps
     - 2,331 (24,032 ps short)
     - 30 (150 ps short)
   * - below 20 ps
     - 10,541 (73,771 ps short)
     - 7,581 (17,058 ps short)
   * - longer than 20 um
     - 22
     - 250, each behind a buffer
   * - sum of link distances
     - 51.5 mm
     - 44.6 mm

Under the shift constraints, in sessions of their own on the two databases, the worst link went from
+0.67 ps to +6.76 ps (tree order without link buffers). Those sessions timed only the 3,335 and 3,707 links
outside the lanes and found no path to the SI pins of the lane flops, while sign-off times all of them.
The cause was not found, so those figures are partial.

The link buffers were added after a first version of the script without them. The tree order shortens
most links but makes longer ones where a chain passes from one branch of the tree to another (56 over
50 um, the longest 237 um, against 12 and 138 um in the stitched order). Each such wire loads the
functional output of its launch flop. Setup at SS under the flow constraints, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Run 16's clock tree database, scan hold buffers removed
     - Worst setup
     - Endpoints under 0 ps
     - Total
   * - stitched order
     - -79.4 ps
     - 558
     - -24.6 ns
   * - tree order, no link buffers
     - -80.5 ps
     - 975
     - -37.9 ns
   * - tree order, links over 20 um buffered
     - -80.5 ps
     - 540
     - -24.2 ns

Without the link buffers, five links (112, 237, 87, 128 and 69 um long) put 435 register and macro
inputs under 0 ps, 360 of them behind ``u_column_buffer.write_open[1]``, whose link had grown from 4 to
112 um. The worst path is the same in all three (lane 3's ``first_length[2]`` to its queue macro), 1.1 ps
worse in the tree order, where the link of its launch flop grew from 0.4 to 6.7 um. The 8
buffers that the script removes (``wire*``) were the placement's drive repair on links that no longer
exist.

The test session took about four minutes and 2.0 GB. The script also connects the supply pins of the
cells it places (``global_connect``), which connected those of the hold buffers already in the copy as
well. The floorplan check passes its chain and supply items on the changed database. Its one other
failure stands as on run 16's own ``4_cts.odb``, whose density regions are removed before detailed
placement:

.. code-block:: text

   PASS supply pins: every supply pin on its net
   PASS scan flops: 15488 scan flops, 0 plain flops
   PASS scan chains: 8 chains of 1936 to 1936 flops, 15488 of 15488 flops
   FAIL low density regions: 0 partial blockages (ingest and register file)

The chains of the changed database still shift:

.. code-block:: text

   python3 scripts/shift_sim.py build/restitch4/after.odb --work build/sim/shift_after4 --threads 2
   chain 0: 1936 flops, 1 lockup latches, not inverting
   15488 of 15488 scan flops on traced chains, balance 1.0000 (longest over shortest)
   compiled build/sim/shift_after4/after.v with verilator in 434 s
   chain 0: 1989 bits arrived after 1936 edges
   SHIFT PASS

The first version of the script passed the same simulation. One run of the shift simulation was killed by
the kernel when the machine ran out of memory, and its rerun is the one above.

With one scan input of the stripped database cut, the script stops before it changes anything:

.. code-block:: text

   [ERROR FLW-0074] the chains hold 15401 of 15488 scan flops

The count fails the same way on a copy of run 16's ``4_cts.odb`` with the output of ``hold30000`` cut
(``FAIL 1 hold buffers reach no register, macro or port``) and on a missing database.

Clock tree stage with these settings
------------------------------------

Run 16's clock tree stage was run again on a copy of its ``3_place.odb``, at 2 threads, with the ORFS
target of the Makefile's clock tree step and three changes on scratch copies: ``restitch.tcl`` sourced from
``cts_post.tcl`` before the repair, ``HOLD_SLACK_MARGIN=11``, and -27 ps at the stream inputs in the flow
constraints. The stage ran 24 minutes and peaked at 2.8 GB. A first start, with the script still without
link buffers, was killed by the kernel after 19 minutes when the machine ran out of memory.

.. code-block:: text

   [INFO FLW-0076] restitched 15488 flops with 15479 links within a domain, 10102 across leaf nets before and 1721 after, 2359 capturing late before and 128 after
   [INFO FLW-0077] removed 8 buffers left without a load, buffered 252 links longer than 20 um
   [INFO RSZ-0094] Found 2291 endpoints with setup violations.
   [INFO RSZ-0046] Found 1545 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3839 hold buffers.
   Took 608 seconds: repair_timing -setup_margin 0 -hold_margin 11 -repair_tns 100 -max_iterations 3000 -verbose

.. list-table::
   :header-rows: 1

   * - Clock tree stage of run 16
     - As run
     - With these settings
   * - hold buffers, by ``scripts/hold_buffers.py``
     - 12,900
     - 3,858
   * - on scan links
     - 9,862
     - 30
   * - functional
     - 472
     - 693
   * - at macro inputs
     - 2,533
     - 3,104
   * - crossing
     - 33
     - 31
   * - scan link buffers
     - none
     - 252
   * - standard cells
     - 142,284
     - 133,485
   * - endpoints under the hold margin before the hold repair
     - 12,343
     - 1,545
   * - hold after the repair, flow constraints
     - -38.4 ps (``Unable to repair all hold checks within margin``)
     - +11.0 ps
   * - setup after the repair, flow constraints
     - -9.46 ps, 2 endpoints
     - -9.51 ps, 2 endpoints
   * - repair time
     - 1,562 s at 4 threads
     - 608 s at 2 threads

The functional class grew by the paths from the stream inputs, which the -27 ps now sends to the repair.
The macro input class grew by 571, while its buffers that also reach registers fell from 1,257 to 84.
That shift was not traced further.
As before, the log counts 19 hold buffers fewer than the database holds.

The flow's own report of the stage (``flow/report_timing.tcl``, ``func`` with placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 as run
     - With these settings
   * - setup at SS
     - -79.4 ps, 548 endpoints, -24.5 ns in all
     - -78.2 ps, 555 endpoints, -29.0 ns in all
   * - hold at FF
     - -7.5 ps, 44 endpoints
     - +5.1 ps, 0 endpoints
   * - standard cells, of which buffers
     - 142,284, 24,365
     - 133,485, 15,566

Every failing setup endpoint in both is an input of a lane's queue macro. The total grew in lane 2
(-10.6 ns to -14.6 ns over about 255 endpoints), whose macro clock arrives after its registers' clock. There
the repair now reaches its margin at the macro inputs, where in run 16 it stopped at -38.4 ps, and its
buffers lengthen the setup paths into the same pins. Hold and setup meet at those pins because of the
macro clock, not the margin.

Settings that follow
--------------------

* ``HOLD_SLACK_MARGIN = 11`` in ``flow/lvcd/config.mk``, in the clock tree section, since only the clock
  tree and global route stages read it.
* ``flow/lvcd/cts_post.tcl`` sources ``restitch.tcl`` after the detailed placement that follows the SRAM
  clocks and before the repair, and the Makefile lists it among the clock tree stage's inputs.
* A minimum input delay of -27 ps on the core clock's stream inputs in ``constraints/lvcd_flow.sdc``.

Not checked
-----------

* The settings were taken through the clock tree stage only. Their effect on the global route stage, on
  sign-off hold and setup, and on routing is not measured.
* The gap was measured on run 15 only, whose lane 0 tree is the main source of the clock tree view's gap.
  A different tree in run 17 can move the figures.
* The global route view was read on ``5_1_grt.odb``, which differs from the signed-off netlist in the 72
  cells that the post-route ECO swapped.
* The shift constraints did not time the lane flops in the test sessions, although their clocks
  propagate through the lane clock gates there. The shift figures cover the other links only.
* Slew and capacitance of the changed links were not measured, nor setup at the scan links themselves
  beyond the totals above.
* The 19 hold buffers of run 16's clock tree stage that its log does not count were not traced.
* The queue macros of lanes 2 and 3, whose clocks arrive after those of their registers, take 2,207 hold
  buffers at their inputs in run 16 and cost lane 2 another 4 ns of setup total with these settings. That
  is a matter of the SRAM clock hang in the clock tree stage, not of the margin.
