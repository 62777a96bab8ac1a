Run 23: stepping B on run 22's final base
=========================================

Run 23 applies stepping B's patch to run 22's final database (the base with the map commit mend,
figures equal to run 20's) and takes it to its final database, views and sign-off with
``make eco-b NUM_CORES=8``. The first attempt stopped in the detailed route; the route script was
changed and the stage run again.

Patch
-----

The patch (``flow/eco/patch.py``, 6 min 17 s, 3.9 GB) buffered the four long nets of new cells that
run 20's attempt had left unbuffered, and its setup repair met the new paths at global-route parasitics:

.. code-block:: text

   [INFO ECO] functional patch: 161 gates, 1 registers added, 0 removed, 66 sinks changed, 6 inverted cuts
   [INFO ECO] cells added 168, removed 101, moved 0
   [INFO ECO] new paths at 69 endpoints: setup -236.1 ps, hold 16.6 ps
   [INFO ECO] slew round 0: 4 nets of new cells over a slew or capacitance limit: eco_b_net_161, eco_b_net_44, eco_b_net_47, eco_b_net_50
   [INFO ECO] after slew round 0: 4 repair cells, setup -60.0 ps, hold 16.6 ps, 0 nets of new cells over a limit
   [INFO ECO] after repair with 4 cells: setup 3.1 ps, hold 16.6 ps
   [INFO ECO] the patched database matches the revision at every sink
   [INFO ECO] cells added 172, removed 101, moved 0, 370 s, 3913 MB

Detailed route
--------------

The first route of the 4,082 opened nets, with 131,105 routed nets held, passed 9,627 and 451
violations and stopped in its third iteration, 50 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[1\].u_lane.u_input.stage_data\[69\]$_DFFE_PP_/SE does not have access point

The pin belongs to a held scan enable net (``net26935``, 32 pins) that the patch had not touched. Its flop
lies in the row below the patch's ``eco_b_159`` (NOR2x1p5 at x = 144.99 um, y = 153.90 um; the flop at
x = 144.56 um, y = 153.63 um). The revision route (``flow/eco/route.py``, commit "Revision route: open
held nets at cells beside new cells, ...") now opens every held signal net with a pin on a cell within
0.3 um of a new cell before its first round, and on DRT-1231 opens the named pin's net and runs the round
again in a new process, at most three attempts. ``make route-rounds-test NUM_CORES=2`` passed with the
changed script, with the same figures as before (33 markers, 302 nets opened, none left).

The second route opened 717 such nets and converged in one round with no second attempt (1 h 21 min,
45.4 GB peak at eight threads):

.. code-block:: text

   [INFO ECO] 717 held nets with a pin on a cell within 0.3 um of the 171 new cells are opened
   [INFO DRT-0199]   Number of violations = 11780.
   [INFO DRT-0199]   Number of violations = 723.
   [INFO DRT-0199]   Number of violations = 353.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ECO] round 0: 0 markers after routing 4799 nets
   [INFO ECO] 8 of 130388 held nets rerouted by the router, 717 opened at markers, 0 markers left

The last line counts the nets opened beside new cells as opened at markers, since both kinds are
opened in the same way; no marker was left, so no later round ran.

Post-route ECO and final database
---------------------------------

On the extracted route the post-route ECO stage read setup -49.6 ps (65 endpoints, TNS -908.3 ps) and
hold +3.7 ps at FF, with no slew or capacitance violation and no router marker. Six cells took a faster
threshold voltage and one (``_246364_``, hold +3.7 ps at ``u_ingest.u_search.head_valid``'s D pin) a
slower one, in place, so no repair route ran:

.. code-block:: text

   [INFO LVCD-ECO] after threshold voltage swaps: setup 12.1 ps (TNS 0.0 ps, 0 endpoints), hold 4.0 ps, 0 slew and 0 capacitance violations
   [INFO ECO] no repair route ran, so the route stays as it is

The final report (func, SPEF, propagated clocks) read setup +12.1 ps at SS and hold +8.5 ps at FF with
134,325 standard cells (14,119 buffers). ``make keep-views-b`` kept stepping B's Liberty views in
``views/lvcd_b``; the LEF is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stepping B, run 17 (RTL before the mend)
     - Stepping B, run 23
   * - Cells added, moved (patch)
     - 132 and 2 delay buffers, 0
     - 172, 0
   * - Setup at SS, final report
     - +12.5 ps
     - +12.1 ps
   * - Hold at FF, final report
     - +7.5 ps
     - +8.5 ps
   * - Standard cells
     - 134,243
     - 134,325

.. figure:: r23_routing.png

   Run 23's final route of stepping B (the final report's routing picture, shrunk by
   ``scripts/shrink_picture.py``).

.. figure:: r23_congestion.png

   Run 23's final routing density of stepping B (the final report's congestion picture).

Sign-off and the project's own checks
-------------------------------------

``signoff run signoff/lvcd_b.toml --record -j 10 --out build/signoff/lvcd_b.r22`` (47 min 25 s, beside
the flag revision's patch):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 594 s
   PASS  mutants      2 of 2 items passed, 595 s
   PASS  slack        36 of 36 items passed, 965 s
   PASS  clocks       16 of 16 items passed, 1840 s
   PASS  routing      5 of 5 items passed, 2845 s
   SIGNOFF PASS lvcd_b: 30 passed; not applicable: antenna, levels, faults, record

The frozen check counts 172 cells added, 101 removed, 7 resized and none moved, with 3,952 nets
rerouted and no change to ports, pins, pin order, outline or clock tree beyond the listed register.
Other figures of the run: setup +12.1 ps at SS (lane 1's ``u_input.first_length[5]`` to its queue
macro's ``wd_in[176]``), hold +8.5 ps at FF (lane 5's ``u_input.stage_data[157]`` to
``stage_data[152]``'s scan input) and +32.0 ps at SS; shift setup +4.45 ns at SS; slew 0.311 of 0.32 ns
and load 16.75 of 23.04 fF; clock slew 47.5 of 60 ps at TT; static drop 1.20% on VDD and 1.13% on VSS;
no router, DRC or LVS marker; 18,101 um2 of cells; bench 16 of 16 with 16 bytes and 4 values a cycle,
a latency of 19 cycles and 2.0 single-tag fields a cycle; coverage 100% of lines and 314 of 317
branches; mutants 29 of 30 and 19 of 20 in control (survivors 24 and 109, both listed in
``signoff/pending``); power 120.0 mW at TT. Timing, drop and power rest on the macros' typical-only
views and are estimates.

``make own-checks-b NUM_CORES=2`` on the same database passed every check: floorplan and scan (8 chains
of 1,975 to 1,977 flops, 0.00% SLVT), four-state and shift simulation, the views' read-back and the
clock report:

.. code-block:: text

   mode func, 943 port registers, skew limits slow 30.0 fast 30.0 ps, insertion limit 450.0 ps at slow
   clk    slow        731      379.2      370.6      394.1      23.5  u_packer.occupancy[1]$_SDFF_PP0_
   clk    fast        731      224.4      219.7      234.4      14.7  u_packer.occupancy[1]$_SDFF_PP0_
   mode shift, 2880 port registers, skew limits slow 90.0 fast 60.0 ps, insertion limit 450.0 ps at slow
   clk    slow       2566      382.6      358.1      427.7      69.5  gen_lane[0].u_lane.u_decode.column_word[4]$_SDFFE_PP0P_
   clk    fast       2566      225.2      208.1      264.5      56.3  gen_lane[0].u_lane.u_decode.assembly[54]$_DFFE_PP_

All ten macros lie inside their clock windows in ``func`` (column bank 3 has the least room, a lead of
0.1 ps at FF).
