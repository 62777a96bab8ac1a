Run 19: run 18's flow again from an empty build, with hold by threshold voltage after the route
==============================================================================================

Run 19 lays out the same RTL as run 18 (the mended map commit rule) with the same flow and settings, from
an empty build folder on a new machine of the same kind, because run 18's build folder was lost with its
machine before its route restore ended. One stage changed after the detailed route: the post-route
ECO first slows cells of a hold path by threshold voltage before it places any delay buffer (commit
"Post-route ECO: an endpoint under the hold target first slows cells of its worst fast-corner path ..."),
and nothing else. Every stage ran at 8 threads, started with
``make synth floorplan place resize cts grt NUM_CORES=8``, then ``make route NUM_CORES=8`` and
``make final views NUM_CORES=8``.

Up to the detailed route: the same result as run 18
---------------------------------------------------

Every figure read up to the end of the detailed route equals run 18's (runs/r18_base.rst): synthesis
135,911 cells and 31,505.2 um2; global placement setup -57.5 ps (TNS -2,994.9 ps); after resizing
-21.5 ps over 56 endpoints and hold +1.4 ps; the clock tree stage's restitch line, its 1,782 hold
buffers, setup -2.9 ps and hold +10.6 ps; the global route's setup +1.0 ps, hold +11.0 ps and 134,216
standard cells; and the detailed route's violations after each pass, 47,750, 7,159, 5,793, 207 and 0.
The flow repeats exactly at a fixed thread count.

.. list-table:: Stage times of run 19 (``/usr/bin/time`` of each make step)
   :header-rows: 1

   * - Stage
     - Wall clock
     - Peak memory
   * - resize and detailed placement
     - 2 min 51 s
     - 1.6 GB
   * - clock tree
     - 7 min 43 s
     - 2.9 GB
   * - global route and its repair
     - 14 min 57 s
     - 4.9 GB
   * - detailed route and fill (passes of 24.0, 29.4, 16.6, 9.4 and 1.0 min)
     - 1 h 25 min 31 s
     - 45.9 GB
   * - post-route ECO
     - 3 min 17 s
     - 4.6 GB

Post-route ECO
--------------

The ECO timed the extracted route as run 18's had: setup -19.7 ps at SS (TNS -40.9 ps, 6 endpoints),
hold -0.7 ps at FF, no slew or capacitance violation and no router marker. The same 17 threshold-voltage
swaps took setup to +12.5 ps. Then the endpoints under the hold target of 4 ps slowed cells of their
worst fast-corner paths from LVT to RVT of the same footprint, where the cell's output kept 30 ps of setup
slack:

.. code-block:: text

   [INFO LVCD-ECO] hold swap: _162901_ -> AO221x1_ASAP7_75t_R for u_packer.slot_valid[1]$_SDFF_PP0_/D at -0.7 ps
   [INFO LVCD-ECO] hold swap: input36 -> BUFx12f_ASAP7_75t_R for u_packer.slot_valid[0]$_SDFF_PP0_/D at 0.3 ps
   [INFO LVCD-ECO] hold swap: u_ingest.u_search.entry_keep[0][12]$_DFFE_PP_/D at 1.9 ps has no cell left to slow
   [INFO LVCD-ECO] 2 cells take the slower threshold voltage for hold
   [INFO LVCD-ECO] after threshold voltage swaps: setup 12.5 ps (TNS 0.0 ps, 0 endpoints), hold 1.9 ps, 0 slew and 0 capacitance violations
   [INFO LVCD-ECO] 19 cells take another threshold voltage
   [INFO LVCD-ECO] hold: 2 endpoints under the target of 4.0 ps keep their slack, at least 1.9 ps, since no new route is made

With no endpoint under the floor of 1 ps and nothing to place, the stage wrote the swaps onto the
routed database and made no repair route, so the route restore stage had nothing to do ("no repair route
ran, so the route stays as it is"). The repair route that ended with 61 markers in run 18 is not run.

The final report of that database (func, SPEF, propagated clocks) read setup +12.5 ps at SS and hold
+9.2 ps at FF with 134,216 standard cells; the ECO's hold figure of 1.9 ps is read with the flow SDC,
which leaves the scan enable free, so that shift paths count too.

First sign-off run
------------------

``signoff run signoff/lvcd.toml --record -j 12 --out build/signoff/lvcd.r19`` (37 minutes, on the views
kept by ``make keep-views`` from this database) passed 28 checks and failed ``clocks`` on one pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1386 s
   slew/func/TT: 78.471 ps (at most 60), gen_lane[0].u_lane.u_decode.assembly[5]$_DFFE_PP_/CLK; 1 of 15807 pins over
   slew/shift/TT: the same pin

The tree builder hung that register on ``clknet_4_8_0`` of lane 0's gated clock, a branch net that runs
from its buffer at (240.3, 98.0) um down to seven leaf buffers at y = 45 um, where the register sits.
OpenSTA on the final database and SPEF at SS read 82.8 ps at the register and 80 to 84 ps at the leaf
buffer inputs beside it, and 36.7 ps at the branch buffer's output.

Sign-off figures of this database (``build/signoff/lvcd.r19``, every other check passed): setup +12.5 ps
at SS (``gen_lane[2].u_lane.u_input.first_length[4]`` to lane 2's queue macro ``wd_in[36]``), hold
+9.2 ps at FF (``gen_lane[5].u_lane.u_input.stage_data[157]`` to ``stage_data[152]``'s scan input), +17.4 ps
at TT and +30.6 ps at SS, the same in both modes; shift setup +4.47 ns at SS; slew 0.311 of 0.32 ns and
load 15.4 of 23.04 fF; static drop 1.20% on VDD and 1.13% on VSS; no router, DRC or LVS marker;
134,217 placed cells, 18,089.9 um2 of cells; bench 16 of 16 items with 16 bytes and 4 values a cycle and a
latency of 19 cycles; coverage 100% of lines and 314 of 317 branches; mutants 30 of 30 and 19 of 20 in
control; power 120.3 mW. Timing, drop and power rest on the macros' typical-only views and are estimates.

The project's own checks
------------------------

``make own-checks NUM_CORES=2`` on the same database, beside the sign-off run: the floorplan, scan and
SLVT checks passed every item (8 chains of 1,975 or 1,976 flops, 0.00% SLVT), as did the four-state
simulation, the shift simulation and the read-back of the views at both corners. The clock report failed
on the shift mode's skew at FF:

.. code-block:: text

   mode func, 943 port registers, skew limits slow 30.0 fast 30.0 ps, insertion limit 450.0 ps at slow
   clk    slow        731      385.5      372.5      395.2      22.8  u_packer.slot[260]$_DFFE_PP_
   clk    fast        731      227.8      218.9      234.7      15.9  u_packer.shifted[303]$_SDFFE_PP0P_
   mode shift, 2879 port registers, skew limits slow 90.0 fast 60.0 ps, insertion limit 450.0 ps at slow
   clk    slow       2565      385.3      356.6      436.6      80.0  gen_lane[0].u_lane.u_decode.assembly[54]$_DFFE_PP_
   clk    fast       2565      226.5      208.3      273.6      65.3  gen_lane[0].u_lane.u_decode.assembly[54]$_DFFE_PP_
   FAIL: skew at the clk port registers, fast corner, is 65.3 ps, over 60.0 ps

All ten macros lie inside their clock windows in ``func`` (leads 18.6 to 75.0 ps at SS).

Cause of both clock misses
--------------------------

Both misses lie in lane 0's gated clock. OpenSTA on the final database and SPEF at SS, with the SDC's
on-chip-variation derates (``report_checks -path_delay min -format full_clock_expanded``, the early
clock path), follows the clock to ``gen_lane[0].u_lane.u_decode.assembly[54]``:

.. code-block:: text

   fanout  cap fF  slew ps  delay ps  time ps
        4    17.7     30.0      31.0    278.8 ^ clkbuf_2_2_0_gen_lane[0].u_lane.gated_clk/Y (BUFx12_ASAP7_75t_L)
       11    33.6     43.4      43.2    322.0 ^ clkbuf_4_11_0_gen_lane[0].u_lane.gated_clk/Y (BUFx12_ASAP7_75t_L)
       13     6.7     21.4      82.2    404.2 ^ clkbuf_leaf_137_gen_lane[0].u_lane.gated_clk/Y (BUFx12_ASAP7_75t_L)

On the same read, lane 1's register of that name reaches its pin at 336.1 ps, its level-4 and leaf
buffers taking 27.6 and 28.6 ps (the delay of each line includes the wire ahead of the cell). Lane 0's level-4 nets run far from their buffers to their leaves (read from
the database): ``clkbuf_4_11_0`` sits at (215.7, 126.6) um and its eleven leaf buffers at y = 42.7 to
74.3 um, and ``clkbuf_4_8_0`` at (240.3, 98.0) um with its seven leaf buffers and one register near
y = 45 um. Each leaf behind them takes about 80 ps at SS where others take 30, and the register that the
tree builder hung on ``clknet_4_8_0`` itself sees that wire's slew. The fix belongs to lane 0's tree:
buffers of those nets placed near their leaves, or the tree built again for that clock. It has not been
made.

The longest reach from a clock tree buffer to its farthest sink, over all ``clknet_*`` nets, is the same
in the clock tree stage's database (``4_cts.odb``) as in the final one, so the tree builder made these
nets and no later stage lengthened them (an odb script over both databases, cell origins):

.. code-block:: text

   109.6 um  clknet_4_11_0_gen_lane\[0\].u_lane.gated_clk  11 sinks  driver at (215.7, 126.6)
   105.9 um  clknet_4_10_0_gen_lane\[0\].u_lane.gated_clk  9 sinks  driver at (213.0, 123.9)
    88.1 um  clknet_0_gen_lane\[2\].u_lane.gated_clk  3 sinks  driver at (150.1, 152.0)
    79.7 um  clknet_5_8_0_clk_regs  7 sinks  driver at (106.7, 83.2)
    76.4 um  clknet_4_8_0_gen_lane\[0\].u_lane.gated_clk  9 sinks  driver at (240.3, 98.0)
    74.9 um  clknet_4_12_0_gen_lane\[0\].u_lane.gated_clk  10 sinks  driver at (147.8, 118.8)

Lane 0's registers lie apart, from x = 100 um to 245 um (the pending row ``placement_lane_regions``
reads the same spread in run 17), and the tree builder's branch buffers of that clock stand between the
groups. The flow sets no distance between clock buffers (the ORFS setting ``CTS_BUF_DISTANCE`` is
unset), which would have the tree builder buffer such long branches; that was not tried.

A first remedy was tried and is not kept: a scripted stage on the routed database moved the register's
clock pin to the leaf net of ``clkbuf_leaf_145`` (5.1 um away, worst sink slew 21.4 ps at SS) and routed
the two nets again with every other wire held. The router's first pass sweeps the whole die even for two
nets; at 8 threads it held 42.7 GB at 20% of that pass and was killed by the memory limit (49.0 GB
resident). The move would also have made the register's clock about 46 ps later at SS (406.6 ps to about
452 ps), past the latest port register of the shift mode's clock report (436.6 ps at SS), had that
register been one of them, which was not read. The stage was taken out before it ran to the end.

.. figure:: r19_routing.png

   Run 19's final route (the final report's routing picture, shrunk by ``scripts/shrink_picture.py``).

.. figure:: r19_congestion.png

   Run 19's final routing density (the final report's congestion picture).

Not run yet
-----------

Stepping B's patch was applied to this route's final database: 168
cells added, 101 swept and none moved, new paths at setup -3.6 ps and hold +16.4 ps before its route
(``build/eco/b/results/5_1_grt.odb``). Its detailed route, post-route ECO, sign-off and the flag
revision's patch have not run on run 19.
