Run 20: the clock tree built without the tree builder's obstruction handling
============================================================================

Run 20 lays out the same RTL as run 19 (the mended map commit rule) with one change, to the clock tree
stage's arguments (``CTS_ARGS`` in ``flow/lvcd/config.mk``, section clock tree): the stock arguments
and the BUFx12 list as before, with ``-no_obstruction_aware`` added. Every stage before the clock tree is
run 19's (the build folder copied, the digests unchanged), so the run started with
``make cts grt NUM_CORES=8``, then ``make route NUM_CORES=8`` and ``make final views NUM_CORES=8``.

Cause found at the clock tree stage
-----------------------------------

Run 19's clock misses came from lane 0's level-4 clock nets, whose buffers stood 76 to 110 um from their
farthest sinks (runs/r19_base.rst). The clock tree stage was run alone on run 19's resized placement
(``clock_tree_synthesis`` with the flow's arguments and one trial argument each, then
``detailed_placement``, in a scratch session with the flow's libraries, SDC, wire setting and
``cts_pre.tcl``; about two minutes at three threads each, five side by side). The longest reach from a
tree buffer to its farthest sink (cell origins, an odb script over each result):

.. list-table::
   :header-rows: 1

   * - Trial argument
     - ``clknet_4_11_0`` (lane 0)
     - ``clknet_4_10_0``
     - ``clknet_4_8_0``
     - Detailed placement, largest move
   * - none (the flow's tree; equal to run 19's ``4_cts.odb``)
     - 109.6 um, buffer at (215.7, 126.6)
     - 105.9 um
     - 76.4 um
     - 2.1 um
   * - ``-distance_between_buffers 40``
     - 109.6 um
     - 105.9 um
     - 76.4 um
     - not read
   * - ``-sink_clustering_levels 2``
     - 109.6 um
     - 105.9 um
     - 76.4 um
     - not read
   * - ``-balance_levels``
     - 109.6 um
     - 105.9 um
     - 76.4 um
     - not read
   * - ``-no_obstruction_aware``
     - 55.5 um, buffer at (216.7, 73.4)
     - 51.5 um
     - 46.2 um
     - 6.5 um

The H-tree put the branch points of lane 0's east registers inside column bank 3 (x = 198.9 to
215.6 um, y = 16.2 to 100.2 um). With its obstruction handling on, the tree builder set those buffers
down above the macro, at y = 124 to 127 um, 50 to 80 um from the registers at y = 41 to 74 um. With it
off, the buffers stay at their branch points and the detailed placer moves them at most 6.5 um, to the
macro's east edge. Clock slew at TT on each result with placement parasitics (clock wires at M5's
values, OpenSTA's ``slew_max`` at every sink pin of each tree net, before the macros' clocks are hung):
lane 0's ``clknet_4_11_0``, ``4_10_0`` and ``4_8_0`` fell from 131.6, 115.4 and 102.2 ps to 55.1, 51.6
and 49.0 ps, and the nets over 55 ps from 9 to 6 of 1,749 (placement estimates run higher than the
routed figures: run 19's ``clknet_4_8_0`` read 102.2 ps here and 78.5 ps at sign-off). The project's
clock report on the same estimates (shift mode, port registers, macros left out) read the skew at SS
73.7 ps before and 60.3 ps after, and at FF 55.9 ps and 46.0 ps (run 19's routed figure at FF: 65.3 ps).

The other trial arguments changed nothing for lane 0. The change kept is ``-no_obstruction_aware``.

Clock tree stage
----------------

The flow's clock tree stage (9 min 39 s, 2.9 GB) placed 1,839 hold buffers (run 19: 1,782) and read
setup -2.9 ps at SS and hold +10.6 ps at FF (placement parasitics, propagated clocks), with 133,971
standard cells; run 19 read the same slacks with 133,915 cells. The longest reach of a clock net is now
``clknet_0_gen_lane[2]`` at 88.1 um (three sinks, the same as in run 19, where it passed), then lane 0's
``clknet_4_12_0`` at 74.9 um (also run 19's, under the limit there).

Global route
------------

The global route and its repair (15 min 24 s, 4.9 GB) ended with no overflow on any layer (usage 48.2%
on M2, 38.5% on M3, 42.3% on M4) and read setup +0.1 ps at SS and hold +11.1 ps at FF with global-route
parasitics, with 134,241 standard cells (run 19: +1.0 ps, +11.0 ps, 134,216 cells).

Detailed route
--------------

The detailed route and fill (``make route``'s first step, 1 h 37 min, 45.7 GB) left violations of 47,612,
7,274, 5,772, 159, 1 and 0 after its passes (25.3, 32.9, 20.4, 10.9 and 1.0 minutes for the first five).

Post-route ECO and repair route
-------------------------------

The ECO (3 min 39 s, 4.2 GB) timed the extracted route at setup +0.3 ps at SS and hold -10.6 ps at FF
(flow SDC, scan enable free). Its 17 setup swaps and 4 hold swaps took setup to +12.7 ps; eleven hold
endpoints under the floor of 1 ps had no cell left to slow, so 13 delay buffers were placed ahead of them
(two each for ``u_ingest.u_search.entry_last[0]`` and ``[1]``, one each for nine more of
``u_ingest.u_search`` and ``u_packer.slot_valid[0]``) and routed. The worst of them is a port path:
OpenSTA on the routed database with the ECO's SPEF, at FF, reads ``s_axis_tlast`` to
``entry_last[1]`` at -8.5 ps, the input's budget counted from its reference register in lane 2's gated
tree (clock at 211.7 ps) and the capturing register clocked at 239.5 ps on the register tree.

The first repair route opened the nets of every swapped cell as well as the new buffers' (3,567 nets to
route). It left 14,922 violations after its first pass and 974 after its second, and stopped 2 minutes
into its third with ``[ERROR DRT-1231] Pin gen_lane\[3\].u_lane.u_decode.fifo_data\[156\]$_DFFE_PP_/SE
does not have access point``, a held net that no change had touched (45 minutes lost). The stage was
changed (commit "Repair route: a swap to a variant of the same footprint no longer opens its nets, ..."):
a swap that keeps the cell's footprint keeps its wires, as run 19's swaps did with no new route, and a
stop with DRT-1231 opens the named pin's net with its guides and routes again, at most three times.

Run again, the repair route (43 min 5 s, 46.8 GB) opened 802 nets (63 to route and 675 held nets over
their cells), left 4,861, 194, 48, 2, 2 and 0 violations, and needed no second attempt, so the retry on DRT-1231 has not run yet. On its extracted
route: setup +10.3 ps, hold +3.7 ps (flow SDC), no slew or capacitance violation. With no marker left,
the route restore stage left the route as it was.

Final database and sign-off
---------------------------

``make final views NUM_CORES=8`` (16 min 37 s from the start of the final stage to the views): the final
report (func, SPEF, propagated clocks) read setup +10.3 ps at SS and hold +7.9 ps at FF with 134,254
standard cells. ``make keep-views`` kept the base's Liberty views in ``views/lvcd``; the LEF is unchanged.

``signoff run signoff/lvcd.toml --record -j 11 --out build/signoff/lvcd.r20`` (31 min 57 s, 13.3 GB,
beside the own checks and stepping B's patch):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1218 s
   slew/func/TT: 46.895 ps (at most 60), gen_lane[0].u_lane.u_decode.assembly[5]$_DFFE_PP_/CLK; 0 of 15807 pins over
   port_skew/shift/FF/clk: 0.037685 ns (at most 0.5), gen_lane[0].u_lane.u_decode.assembly[54]$_DFFE_PP_/CLK at 0.2643, mean 0.2267
   PASS  routing      5 of 5 items passed, 1904 s
   SIGNOFF PASS lvcd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The register that ended run 19 at 78.5 ps of clock slew reads 46.9 ps, and no clock pin is over the
limit. Other figures of the run: setup +10.3 ps at SS (lane 0's ``u_decode.column_word[0]`` to column
bank 3's ``wd_in[66]``), hold +7.9 ps at FF (lane 5's ``column_word[5]`` to ``column_word[4]``'s scan
input), +18.1 ps at TT and +32.1 ps at SS; shift setup +4.45 ns at SS; slew 0.309 of 0.32 ns and load
16.75 of 23.04 fF; static drop 1.20% on VDD and 1.13% on VSS; no router, DRC or LVS marker; 18,092 um2 of
cells; bench 16 of 16 with 16 bytes and 4 values a cycle and a latency of 19 cycles; coverage 100% of lines
and 314 of 317 branches; mutants 30 of 30 and 19 of 20 in control; power 120.3 mW at TT. Timing, drop and
power rest on the macros' typical-only views and are estimates.

The project's own checks
------------------------

``make own-checks NUM_CORES=2`` on the same database passed every check: floorplan and scan (8 chains of
1,975 or 1,976 flops, 0.00% SLVT), four-state and shift simulation, the views' read-back, and the clock
report:

.. code-block:: text

   mode func, 943 port registers, skew limits slow 30.0 fast 30.0 ps, insertion limit 450.0 ps at slow
   clk    slow        731      379.4      370.8      393.6      22.9  u_packer.occupancy[1]$_SDFF_PP0_
   clk    fast        731      224.5      219.8      234.1      14.3  u_packer.occupancy[1]$_SDFF_PP0_
   mode shift, 2879 port registers, skew limits slow 90.0 fast 60.0 ps, insertion limit 450.0 ps at slow
   clk    slow       2565      382.7      357.7      428.0      70.3  gen_lane[0].u_lane.u_decode.column_word[4]$_SDFFE_PP0P_
   clk    fast       2565      225.2      208.2      264.3      56.2  gen_lane[0].u_lane.u_decode.assembly[54]$_DFFE_PP_

Shift skew at FF fell from 65.3 ps (run 19) to 56.2 ps against the limit of 60, and at SS from 80.0 to
70.3 ps. All ten macros lie inside their clock windows in ``func`` (leads 13.2 to 73.1 ps at SS; column
bank 3 has the least room, a lead of 0.0 ps at FF).

.. figure:: r20_routing.png

   Run 20's final route (the final report's routing picture, shrunk by ``scripts/shrink_picture.py``).

.. figure:: r20_congestion.png

   Run 20's final routing density (the final report's congestion picture).

Stepping B and the flag revision
--------------------------------

Stepping B's patch on this route's final database (3 min 10 s, 3.9 GB): 168 cells added, 101 swept, none
moved; its new paths miss setup by 24.3 ps before their route (run 19's patch: 3.6 ps), hold +16.6 ps.
``make eco-b NUM_CORES=8`` then ran its detailed route, held to the nets that the patch opened, and
its post-route ECO (1 h 11 min in all), and stopped; nothing of stepping B was signed off, and the flag
revision has not run on run 20.

- The detailed route did not converge: 9,684 violations after its first pass, 399 after its second, and
  420 from then to its 64th and last iteration. All 420 markers lie in one box of about 15 by 17 um
  (x = 83 to 98 um, y = 141 to 158 um; 280 end-of-line keep-out, 53 shorts, 48 end-of-line spacing, 26
  metal spacing, 13 cut spacing or cut shorts), among 1,105 cells of lane 1 and the crossbar at 54% of
  the box's area, none of them a patch cell. Why the router could not clear that box with the other
  wires held was not found.
- The post-route ECO read setup -90.3 ps at SS over 70 endpoints, hold +3.6 ps at FF, 18 slew
  violations and the 420 markers. The slew violations are on the loads of three patch cells,
  ``eco_b_42``, ``eco_b_45`` and ``eco_b_48`` (NOR2x1, six ``u_crossbar`` loads each, spread over 70 to
  100 um). The stage gave them their LVT variants and marked their loads to be split, then stopped with
  its error: "the threshold voltage swaps leave setup -1197.9 ps, hold 3.9 ps (3.6 ps before), 0 hold
  pins without room and 18 slew or capacitance violations". It counts setup before the split is made,
  with the unsplit nets' slews, and it writes a repair only where setup is already met, so it cannot
  reach the split that would mend those paths.

Both are open for stepping B on run 20: the patch's long nets need buffering before the route (or the
ECO's setup gate needs to count the planned splits), and the marker box needs its cause read from the
router's report.
