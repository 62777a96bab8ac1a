Run 17: the changed RTL and the head flow, from synthesis
=========================================================

Run 17 is the first run of the RTL with a staging depth of nine items (commit "Staging depth of nine
items") and of the flow that carries every fix found on runs 14 to 16. It was started by hand in a
worktree of main with ``make synth``, ``make resize`` and ``make grt``, at 4 threads up to detailed
placement and 8 threads from the clock tree on, with the clock-tree stage and its inputs as in commit
"Clock tree: each SRAM clock hung in a lead window". Run 16's detailed route, which had the same flow
without the clock-tree changes, was stopped in its second pass to free the machine for this run: its
first pass took 70 minutes at 8 threads, ended with 30,609 violations and held up to 43 GB.

Changes against run 16
----------------------

* RTL: ``STAGE_DEPTH`` = 9 (bench: the nine-item latency case takes 18 and 19 cycles, was 20 and 21).
* Floorplan: the outline is fixed at 324.324 x 216.216 um, the locked outline at RTL freeze, and no
  longer sized from the netlist.
* Clock tree: each SRAM clock is hung in a lead window derived from its setup at SS and its hold at FF
  (runs/r17_clock.rst), and the scan chains are restitched along the tree's leaf nets before the repair
  (runs/r17_hold.rst).
* Hold: a repair margin of 11 ps (was 20), and 27 ps more at the stream inputs in a flow-only SDC.

Synthesis and placement
-----------------------

.. code-block:: text

   flops           15806       4609.0
   logic           93632      10224.6
   buffers         17329       1271.1
   macros             10      14954.5
   total          135186      31428.7

Synthesis took 15 minutes beside a detailed route. The floorplan check reads 46.40% utilization of the
fixed core (46.00% at freeze, with 318 more flops from the ninth staging entry of each lane). The
``rtl`` check of the sign-off command passes 6 of 6 items on the placed netlist (``3_place.odb``, 255 s),
so the 64 kept registers remove the failure of run 14.

Global placement read setup -91.2 ps (TNS -3.67 ns) on 66 endpoints, all in lane 0's decoder behind a
chain of six placement buffers from one register, where run 16 read -8.6 ps. The unit picture
(runs/r17_units.png) shows lane 0 in three pieces, with 21% of its cells above the column buffer and
1,545 east of bank 3. After resizing and detailed placement setup was -12.7 ps (TNS -0.17 ns, 20
endpoints) and hold +3.3 ps at FF, against -11.4 ps in run 16.

Clock tree
----------

The restitch left 8 chains of 1,975 or 1,976 flops:

.. code-block:: text

   [INFO FLW-0076] restitched 15806 flops with 15797 links within a domain, 10550 across leaf nets before and 1747 after, 2543 capturing late before and 116 after
   [INFO FLW-0077] removed 10 buffers left without a load, buffered 273 links longer than 20 um

Every queue macro's window was empty before the repair, so each lead was held at its input-hold edge
(FLW-0047), and the column banks 1 and 3 landed 6 and 16 ps outside their narrow windows, since the
tree offers only discrete taps:

.. code-block:: text

   gen_lane[0] queue: lead 37.4 ps, window 32.7 to -6.0 ps
   gen_lane[1] queue: lead 19.4 ps, window 17.8 to -17.1 ps
   gen_lane[2] queue: lead 21.3 ps, window 27.4 to -7.9 ps
   gen_lane[3] queue: lead 23.4 ps, window 23.9 to -1.7 ps
   gen_lane[4] queue: lead 21.9 ps, window 21.2 to -11.1 ps
   gen_lane[5] queue: lead 35.2 ps, window 32.0 to -29.4 ps
   bank 0: lead -1.5 ps, window -43.3 to 54.3 ps
   bank 1: lead -37.0 ps, window -31.3 to -32.5 ps
   bank 2: lead 30.1 ps, window 16.8 to 39.1 ps
   bank 3: lead -7.6 ps, window 8.5 to 10.6 ps

The stage took 14 minutes (run 16: 37) and inserted 2,521 hold buffers (run 16: 12,881). By
``scripts/hold_buffers.py`` against ``3_place.odb``:

.. list-table:: Hold buffers at the clock tree
   :header-rows: 1

   * - Class
     - Run 16
     - Run 17
   * - scan link
     - 9,862
     - 20
   * - functional
     - 472
     - 755
   * - macro input
     - 2,533
     - 1,717
   * - crossing
     - 33
     - 35
   * - all
     - 12,900
     - 2,527

.. code-block:: text

   mode func, placement parasitics, propagated clocks
   setup slow: worst -21.5 ps, total -333.9 ps, 63 failing endpoints
   hold fast: worst 2.1 ps, total 0.0 ps, 0 failing endpoints
   standard cells 133662, of which buffers 14487

Run 16 read setup -79.4 ps on 548 endpoints after its tree. Run 17's worst setup path at this stage ends
at lane 4's queue macro, whose clock now leads its registers by 22 ps rather than 60.

Global route
------------

The global route has no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              786314        375680           47.78%             0 /  0 /  0
   M3             1297580        491491           37.88%             0 /  0 /  0
   M4             1164054        489668           42.07%             0 /  0 /  0
   M5             1766550        272151           15.41%             0 /  0 /  0
   M6             1298500        318957           24.56%             0 /  0 /  0
   M7             1402298         22192            1.58%             0 /  0 /  0
   Total          7715296       1970139           25.54%             0 /  0 /  0

Its repair resized 18 cells and added 96 buffers for slew and capacitance, resized 141 cells for setup and
added 381 hold buffers (run 16: 2,299), of which 325 at macro inputs, 44 functional and 12 on scan links.
The stage took 28 minutes and 4.9 GB at 8 threads (run 16: 80 minutes at 4).

.. code-block:: text

   mode func, global_routing parasitics, propagated clocks
   setup slow: worst -3.0 ps, total -21.2 ps, 14 failing endpoints
   hold fast: worst 11.0 ps, total 0.0 ps, 0 failing endpoints
   standard cells 134181, of which buffers 15006

The worst setup path runs from ``m_axis_tready`` to ``u_packer.slot[203]`` through a 40-load buffer, against a
budget referenced to the mean clock arrival at the port registers, which this stage's estimate puts at
483 ps at SS. The clock report's bound on insertion is 450 ps at SS, and run 15 measured 424 ps on its
extracted route, so insertion is the first figure to read on the routed database.

.. list-table:: Run 16 and run 17 at the global route
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - setup WNS, flow report (ps)
     - -10.1
     - -3.0
   * - setup TNS (ps)
     - -30
     - -21.2
   * - hold at FF, flow report (ps)
     - +19.6
     - +11.0
   * - hold buffers, tree and global route
     - 12,881 and 2,299
     - 2,521 and 381
   * - standard cells
     - 144,797
     - 134,181
   * - overflow
     - 0
     - 0

``signoff run signoff/lvcd.toml --early`` on the global route's database passed placement (taps of all
134,182 cells), constrained (19 items), exceptions (3) and sdc (21), with 67,888 timed endpoints.

Repair branch of the post-route ECO stage
-----------------------------------------

The branch of ``flow/lvcd/route_eco.tcl`` that follows the threshold-voltage swaps (new drives, hold
buffers, the trunk rule for Rect Only markers, a legalization and a detailed route of the changed nets)
had never run to its end. It was tried on run 14's routed database, in a scratch folder with the
Makefile's ECO command and a copy of the script.

With a setup margin of 40 ps in place of 12 the swaps were still enough (847 cells, setup +38.2 ps), so
the branch was not entered. With the swap-only exit switched off in the copy, the branch ran:

.. code-block:: text

   [INFO LVCD-ECO] after hold repair: setup 12.0 ps (TNS 0.0 ps, 0 endpoints), hold 5.1 ps, 0 slew and 0 capacitance violations
   [INFO LVCD-ECO] net27185: trunk rule with double spacing only
   [INFO LVCD-ECO] clk: trunk rule with double spacing only
   [INFO LVCD-ECO] added 2 cells, resized 72
   [INFO LVCD-ECO] moved 0 cells; rerouting 228 nets

Its detailed route of the 228 nets was killed by the kernel in its first pass both times: at 44 GB with 6
threads beside run 17's global route, and at 49 GB with 4 threads and nothing else running. The router
held 24 GB 5 minutes into that pass. The full detailed routes of runs 14 and 16 held 46 GB at 11 threads
and 43 GB at 8, so the router's memory on this block does not follow its thread count, and a reroute of
a few nets needs as much as the whole route. Which region of the block drives it was not found.

The branch is therefore taken out of the stage. The stage now ends with an error where the swaps leave
a miss, and the fix of such a miss goes into the flow ahead of the detailed route. The stage as committed
was run again on run 14's routed database and gave run 15's result (72 cells swapped, setup +12.0 ps, rc
0). A copy with the swap-only exit switched off stopped as it should, with no ``5_route.odb`` written:

.. code-block:: text

   Error: route_eco_forced.tcl, 186 the threshold voltage swaps leave setup 12.0 ps, hold -2.1 ps (-2.1 ps before) and 0 slew or capacitance violations

Detailed route
--------------

The detailed route ran alone at 8 threads (``make route``, commit "Run 17 record: the early sign-off
checks pass on its global route", whose stage inputs up to the global route are those of run 17). It
took 2 hours 58 minutes and ended with no violation. The router held up to 45.7 GB of the machine's
47 GB in each of its first three passes, which cover the whole block.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations after the pass
     - 48,039
     - 7,010
     - 5,694
     - 217
     - 7
     - 0
   * - Minutes
     - 48.5
     - 58.5
     - 41.0
     - 17.3
     - 1.9
     - 0.1

.. image:: r17_congestion.png

The map is the global route's use of routing capacity (``gui::dump_heatmap Routing`` on ``5_1_grt.odb``,
drawn by ``scripts/congestion_picture.py``; white under 50%, blue from 50%, light orange from 80%,
orange from 90% and red over 100%). Most of the lane logic north of the column macros runs at 80 to 90%
with patches over 90%, the channel between the column pairs is over 90%, and the macro areas show their
blockage. The router's markers of pass 0 were not
mapped.

The pin access took 6.5 minutes. Pass 3 still had 123 eolKeepOut markers on M2, and the last seven
were cleared in pass 4. Neither of run 14's causes came back: no Rect Only marker on the clock trunk,
and no M4 spacing marker at the queue macros' read-data pins.

Post-route ECO
--------------

The stage's extraction read setup -29.4 ps (TNS -112.2 ps, 15 endpoints), hold -4.8 ps under the flow's
SDC and 63 slew violations:

.. code-block:: text

   [INFO LVCD-ECO] before the ECO: setup -29.4 ps (TNS -112.2 ps, 15 endpoints), hold -4.8 ps, 63 slew and 0 capacitance violations
   [INFO LVCD-ECO] router markers before the ECO: 0
   [INFO LVCD-ECO] after threshold voltage swaps: setup 12.6 ps (TNS 0.0 ps, 0 endpoints), hold -4.8 ps, 63 slew and 0 capacitance violations

Twenty-five swaps to LVT restored setup to +12.6 ps. The hold figure is that of ``m_axis_tready`` into
``u_packer.slot_valid[0]`` at FF, under the flow's SDC, whose minimum input delay on the stream inputs
lies 27 ps below the sign-off SDC's, so the path keeps about 22 ps by the sign-off SDC.

Every slew violation lies on one scan-enable net, ``net27504``, whose driver ``place27505``
(BUFx5_ASAP7_75t_L) reaches 70 SE pins of lane 0's decoder, the ingest's row counters, the packer's
counts and the register file's snapshot, with 73 to 91 fF of load. The worst pin sees 487 ps at SS
against the library's 320 ps. The net had 37 loads after the clock tree and 71 pins after the global
route, whose setup repair removed two buffers (``RSZ-0059 Removed 2 buffers``) and so merged a second
branch of the scan-enable tree into this one. Scan enable is held by case analysis in both sign-off
modes, so no timing check reads this slew, but the library's limit holds for every pin.

No threshold voltage helps, since the driver is LVT already. A larger driver did not help either. A copy
of the stage that gave the driver BUFx10 and then BUFx24 still left 36 pins over the limit, which points at the
resistance of the wire across the cluster (17.4 fF of wire), and the length of the wire was not read. The stage now splits such a net.
``flow/lvcd/route_eco.tcl`` writes the swaps and the driver to split, and ``flow/lvcd/route_repair.py``
groups the loads by place (k-means, at most about 16 a group), gives each group a BUFx4_ASAP7_75t_L at
its centre, legalizes the new buffers with every other cell held, and routes only the nets that the
change opens, with the guides of every other net taken away for the route so that their wires stay as
they are. It then refills, extracts and fails if setup, slew or capacitance misses, or if hold is worse
than before the stage.

.. code-block:: text

   [INFO ECO] eco_slew_place27505_0 drives 16 of the 70 loads of net27504
   [INFO ECO] eco_slew_place27505_1 drives 9 of the 70 loads of net27504
   [INFO ECO] eco_slew_place27505_2 drives 12 of the 70 loads of net27504
   [INFO ECO] eco_slew_place27505_3 drives 23 of the 70 loads of net27504
   [INFO ECO] eco_slew_place27505_4 drives 10 of the 70 loads of net27504
   [INFO ECO] 25 threshold voltage swaps, 5 new buffers, 66 nets to route

The 66 nets are the scan-enable net and its five branches and the nets of the 25 swapped cells, which
the global router opens as well. The router still visits the whole block in its first passes. Its pass
0 took 32.5 minutes and up to 45.6 GB and ended with 709 violations on M1 to M7, and pass 1 (36.4
minutes) with 122. From pass 3 on the count stood at 104, all metal spacing, 41 on M1 and 63 on M2,
through pass 7, so the route was stopped there after 1 hour 30 minutes. The markers' report is written
only at the end, so their places were not read. A scan of the held wires after the legalization found
16 held nets whose M2 wires lie within 0.1 um of the five new buffers, two of them clock leaf nets
(``clknet_leaf_16_pclk``, ``clknet_leaf_28_clk_regs``). The router keeps a held wire where it is, so
such a wire and a new cell's pins cannot be moved apart, which is the likely cause. M1 carries no
routing on this block, so the M1 markers must involve pins or via enclosures.

The repair now opens every held net whose M1 or M2 wires pass within 0.1 um of a new cell, before the
global router's incremental pass (``flow/eco/wires.py``), and the late changes' patch does the same for
its new and moved cells. The scan takes 22 s on this block.

Run again with the 16 nets opened (82 nets to route), the route's pass 0 took 36.2 minutes and up to
45.6 GB and ended with 739 violations, 41 of them metal spacing on M1, the count at which the first
route had stood. The route was stopped in its pass 1. The same changes were then routed in five crops
of the block, each holding every cell inside a window and the nets that stay inside it, with the macros
kept: around the new buffers (17 nets), the buffers at bank 2's write data (25 nets) and three smaller
groups of swapped cells. Each crop ended clean in at most four passes, and none had an M1 marker:

.. list-table::
   :header-rows: 1

   * - Crop (um)
     - Nets routed
     - Violations by pass
     - Time
   * - 8 to 38 by 36 to 74, new buffers
     - 17
     - 54, 2, 1, 0
     - 5.2 min
   * - 195 to 234 by 66 to 114, bank 2 write data
     - 25
     - 143, 5, 4, 0
     - 12.1 min
   * - 226 to 264 by 136 to 158
     - 11
     - 19, 0
     - under 7 min
   * - 146 to 192 by 0 to 14
     - 3
     - 1, 0
     - under 7 min
   * - 146 to 160 by 140 to 152, and 282 to 300 by 62 to 78
     - 1 and 1
     - 1, 0 and 0
     - under 7 min

The repair then opened every held net with wires or via pads within 0.1 um of any cell of a net to be
routed (2,193 nets, 2,259 to route), and the router wrote its markers after each pass. Pass 0 took 37.1
minutes and ended with 9,574 violations, pass 1 took 40.0 minutes and ended with 688, and M1 still held
41 metal-spacing markers. The report of pass 1 names their sources. All 41 on M1 and 63 on M2, the 104
at which the first route had stood, lie between a clock-trunk net and a rail:

.. code-block:: text

   srcs: net:clknet_0_pclk net:VSS   bbox = (31.5540, 48.6090) - (31.5900, 48.6270) on Layer M1
   srcs: net:clknet_1_0_0_gen_lane\[1\].u_lane.gated_clk net:VSS   bbox = (111.6000, 137.1690) - (111.6180, 137.1940) on Layer M1
   srcs: net:clknet_0_clk_regs net:VDD   bbox = (106.7220, 97.9830) - (106.7580, 98.0010) on Layer M1

These are the block's 41 nets with a non-default rule (``clock_trunk`` and the tree's ``CTS_NDR_*``).
Held, with no guides, their wires at the cell pins are checked against the rails with the rule's
spacing, and the router cannot move them. In the full route of the block the same wires gave no
marker. The repair and the late changes' patch now open every net with a non-default rule together
with the nets to be routed (``rule_nets`` in ``flow/eco/wires.py``), so the tree's trunk is routed again
on its own guides.

The third repair route opened the 41 nets and 2,756 held nets at the cells of the 107 nets to be routed:

.. code-block:: text

   [INFO ECO] 2756 held nets pass over the cells of the 107 nets to be routed and are opened
   [INFO ECO] 25 threshold voltage swaps, 5 new buffers, 2863 nets to route

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations
     - Metal spacing on M1
   * - 0
     - 33.4
     - 11,766
     - 4
   * - 1
     - 35.7
     - 747
     - 0
   * - 2
     - 5.6
     - 345
     - 0

The router ended after pass 8, 90 minutes after the repair started, which it does once no violation is
left, and the repair went on to its fill and antenna check. The disk of the build had filled by then,
so the reports of passes 3 to 8 and the final one are empty files, and the repaired database was lost
in its write (``5_4_route_repair.odb`` of 0 bytes). The final count of the route was therefore not read,
and the route must run again. The route and the post-route stage now check for 20 GB of free room on
the build's disk before they start. Each repair and crop run had also written about 113 MB of leak
warnings to its log, one for each saved guide's box still held when the session ended. The saved
guides are now kept as numbers.

A bad line in the list of changes stops the script (seen on a copy):

.. code-block:: text

   [ERROR ECO] unparsed line in 5_4_changes.txt: split place27505 extra

The same route with held guides serves the late changes (``flow/eco/route.py``). On a 70 by 50 um crop of
run 15's route with 60 nets opened, its 6,009 held nets came back with the same wires, and the 60 nets
routed with no violation in two passes (473 s, 4.9 GB).

Fourth repair route: clean, with a hold miss at a port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair ran again with nothing else on the machine (``make final NUM_CORES=8``, commit "CI record: a
clean clone passed in 2,004 s on an idle machine"). Its route took the same course as the third and
ended with no violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations
   * - 0
     - 38.8
     - 11,766
   * - 1
     - 39.7
     - 747
   * - 2
     - 5.6
     - 345
   * - 3 to 8
     - 6.3 together
     - 15, 4, 4, 1, 1, 0

The route took 90.4 minutes and the whole repair 1 hour 47 minutes, with up to 46.8 GB resident. The
antenna check wrote no violation. On the extracted route the repair read:

.. code-block:: text

   [INFO ECO] after the repair: setup 7.5 ps, hold -6.2 ps, 0 slew and 0 capacitance violations, 6397 s, 45669 MB
   [ERROR ECO] the repaired route still misses

The stage's bound on hold was the worst hold before the ECO, -4.8 ps: it accepted a hold miss that the
detailed route had made, as long as the ECO did not deepen it. A session on the repaired database
(scratch script, both corners loaded, the stage's SPEF read once and then once for each corner, with the
same figures) put the worst hold ends at the fast corner in the packer's slot valid bits, behind the
output stream's ready input:

.. code-block:: text

   u_packer.slot_valid[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  256.19  249.98   -6.21 (VIOLATED)
   u_packer.slot_valid[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  256.19  250.90   -5.29 (VIOLATED)
   u_packer.slot_valid[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  256.32  252.43   -3.89 (VIOLATED)
   u_ingest.u_search.head_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  265.40  263.56   -1.84 (VIOLATED)
   u_column_buffer.gen_bank[3].u_sram.u_macro/wd_in[35] (fakeram_256x128)  312.30  314.03    1.73 (MET)

The worst path runs from ``m_axis_tready`` (minimum input delay 0 at the mean arrival at the port
registers, 211.7 ps) through four cells, 65 ps, to a flop clocked at 243.6 ps. The functional SDC of
sign-off gives the port the same budget, so sign-off would read the same miss.

Fix: the post-route stage now adds delay buffers on hold. After the swaps it lists every endpoint under
a hold slack of 4 ps at the fast corner, and each takes one BUFx2 RVT (about 12 ps there) for each
12 ps it is short of that target, where its setup slack gives each buffer 50 ps. The repair places
them at the endpoint's cell, or at the driver where the endpoint is a macro pin, and routes them with
the other changes. Its bound on hold is now 0: no hold miss may be left. A hold miss whose setup slack
has no room, or at a port, stops the stage. With a copy of the script that asks 100,000 ps of setup slack
for each buffer, run on ``5_3_fillcell.odb`` in a scratch folder, it stopped so:

.. code-block:: text

   [INFO LVCD-ECO] hold: u_packer.slot_valid\[0\]$_SDFF_PP0_/D (hold -4.8 ps, setup 318.6 ps) leaves no room for delay buffers
   Error: route_eco.tcl, 262 the threshold voltage swaps leave setup 12.6 ps, hold -4.8 ps (-4.8 ps before), 4 hold pins without room and 63 slew or capacitance violations

The last figure of that message counts the slew violations before the split of their driver, which the
stage would have mended. The new buffers are numbered (``eco_hold_N_I``), since the
endpoints' names carry brackets and dollar signs. On the routed database before the repair, after the
swaps, the list reads eight pins:

.. code-block:: text

   [INFO LVCD-ECO] hold: u_packer.slot_valid\[0\]$_SDFF_PP0_/D at -4.8 ps, setup 318.6 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_packer.slot_valid\[1\]$_SDFF_PP0_/D at -3.9 ps, setup 285.7 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_packer.slot_valid\[2\]$_SDFF_PP0_/D at -2.5 ps, setup 265.1 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_ingest.u_search.head_valid$_SDFF_PP0_/D at -0.5 ps, setup 95.6 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_column_buffer.gen_bank\[3\].u_sram.u_macro/wd_in[35] at 3.1 ps, setup 63.5 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_ingest.u_search.write_pointer$_SDFF_PP0_/D at 3.6 ps, setup 270.2 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_ingest.u_search.entry_data\[1\]\[63\]$_DFFE_PP_/D at 3.9 ps, setup 304.9 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_ingest.u_search.entry_data\[0\]\[63\]$_DFFE_PP_/D at 3.9 ps, setup 304.6 ps, takes 1 buffers
   [INFO LVCD-ECO] the loads of 1 drivers are to be split and 8 pins take delay buffers, with a new route

On the scratch session of the repaired database the same query read eleven pins under 4 ps, and left
out two write-data pins of column bank 3 for want of setup slack (40.0 and 49.2 ps, at a hold of 3.2 and
3.4 ps).

Fifth repair route: no violation and no hold miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make final NUM_CORES=8`` at commit "Post-route ECO: endpoints under 4 ps of hold at the fast corner
take delay buffers in the repair, which now leaves no hold miss", with the buffers numbered as above,
alone on the machine. The stage took the same 25 swaps and the split of ``place27505``, and the eight
delay buffers: 13 new buffers, 123 nets to route and 2,833 held nets opened over their cells, 2,956 in
all.

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations
   * - 0
     - 41.2
     - 12,059
   * - 1
     - 37.0
     - 740
   * - 2
     - 5.0
     - 362
   * - 3 to 8
     - 4.6 together
     - 19, 4, 4, 1, 1, 0

The route took 88.2 minutes and the repair 1 hour 42 minutes, with up to 46.7 GB resident:

.. code-block:: text

   [INFO ECO] after the repair: setup 7.5 ps, hold 2.7 ps, 0 slew and 0 capacitance violations, 6136 s, 45649 MB

Final database and sign-off
---------------------------

The final report, the GDS and the views followed in the same ``make final`` and ``make views
NUM_CORES=8`` (final report 14 minutes, GDS 13, views 12). The final report (``6_final.timing.txt``, one
SPEF read for each corner):

.. code-block:: text

   mode func, spef parasitics, propagated clocks
   setup slow: worst 7.5 ps, total 0.0 ps, 0 failing endpoints
   hold fast: worst 6.0 ps, total 0.0 ps, 0 failing endpoints
   standard cells 134194, of which buffers 15019

The repair's own reading of hold, 2.7 ps, came from one SPEF read for both corners; the final report and
sign-off read 6.0 ps. ``scripts/hold_buffers.py`` on ``6_final.odb`` counts 2,916 hold buffers, all
BUFx2 RVT: 32 on scan links, 806 functional, 2,043 at macro inputs (161 of them also reaching another
class) and 35 on the reset crossings.

``signoff run signoff/lvcd.toml --record -j 8 --out build/signoff/lvcd.r17`` on commit "Views of run 17's
final database: LEF and both Liberty views kept; the rtl, routing and rebuilt rows leave the pending list
for the sign-off run" took 78 minutes, partly beside a clean-clone CI run and the project's own checks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2713 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (182.76, 145.32) in lvcd; stock blocks have none
           note: the deck ran on 146 of the die's 726 windows; --seed draws others
   FAIL  routing      4 of 5 items passed, 4672 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net23583 and net27840 at 182.763 145.323 um
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL lvcd (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, levels, faults, record

Every other check passed, rtl (6 of 6), slack (36 of 36), electrical (13 of 13), clocks, lvs and
rebuilt (3 of 3) among them, and the latency goal with 19 cycles. Both failures are one place: the M3
via pads of ``net23583`` and ``net27840``, whose corners stand 18 nm apart across x and 8 nm across y
(19.7 nm against 20). The routing check covers the whole die and found nothing else; the deck's sample
found the same place. The router's own count on the repaired route was 0: it did not report this corner
between two nets. The fix is a move of one of the two wires on the routed database (section Last fixes on the
routed database).

Worst slack by mode and corner, from sign-off's timing reports (ns; the ``path delay`` group of the
reset input is left out, 0.18 ns and more):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func, SS
     - +0.0075
     - ``u_crossbar.spine_slot_length[1]`` to ``gen_lane[1].u_lane.u_input.stage_data[121]``
     - +0.0325
     - ``gen_lane[5].u_lane.u_input.stage_data[126]`` to ``stage_data[243]`` (scan link)
   * - func, FF
     - +0.2822
     - ``m_axis_tready`` to ``u_packer.slot[178]``
     - +0.0060
     - ``gen_lane[3].u_lane.u_decode.fifo_data[28]`` to column bank 3's macro
   * - shift, SS
     - +4.3533
     - ``rst_n`` to lane 5's clock gate
     - +0.0325
     - as in func
   * - shift, FF
     - +4.9115
     - ``u_apb.staged_map[91]`` to ``scan_lockup_0``
     - +0.0060
     - as in func

Sign-off's figures: 134,195 placed cells, 49.0% utilization of the core, 1,147,801 um of wire, clock
latency 405.6 ps at SS, clock skew 70.0 ps, port skew 28.7 ps, clock slew 43.4 ps, 120.1 mW at TT and
1.20% static drop on VDD (8.39 mV); the timing, power and drop rest on the macros' typical-only views
and are estimates.

The project's own checks (``make own-checks NUM_CORES=6``) on the same database: the floorplan and SLVT
checks (every item), the four-state simulation, the shift simulation (8 chains, 4,004 cycles) and the
read-back of the views passed. The clock report fails on one macro:

.. code-block:: text

   mode func, 943 port registers, skew limits slow 30.0 fast 30.0 ps, insertion limit 450.0 ps at slow
   clk    slow        731      402.5      393.8      411.2      17.3  u_ingest.u_search.entry_data[1][116]$_DFFE_PP_
   clk    fast        731      238.7      232.3      248.0      15.7  u_ingest.u_search.entry_data[0][125]$_DFFE_PP_
   u_column_buffer.gen_bank[2].u_sram.u_macro            27.0       9.4      14.2      27.0  9.9 11.1 342.9 209.5
   FAIL: the clock of u_column_buffer.gen_bank[2].u_sram.u_macro leads its registers by 27.0 ps at SS, outside 14.2 to 27.0 ps
   mode shift, 2879 port registers, skew limits slow 90.0 fast 60.0 ps, insertion limit 450.0 ps at slow
   clk    slow       2565      403.5      379.6      434.3      54.7  gen_lane[0].u_lane.u_decode.fifo_read$_SDFFE_PP0P_
   clk    fast       2565      238.0      220.2      263.1      43.0  gen_lane[0].u_lane.u_decode.fifo_read$_SDFFE_PP0P_

Skew and insertion pass in both modes (17.3 ps at SS against 30 in ``func``; 54.7 and 43.0 ps against 90
and 60 in ``shift``; 402.5 ps of insertion against 450). Nine of the ten macros lie inside their
windows, against five outside before the post-route ECO. Column bank 2's input setup slack is 9.9 ps,
0.1 ps under the report's 10 ps margin, which closes its window at the lead that it has.

.. figure:: r17_routing.png

   Run 17's final route (the final report's routing picture, shrunk by ``scripts/shrink_picture.py``).

.. figure:: r17_final_congestion.png

   Run 17's final routing density (the final report's congestion picture).

Last fixes on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scripted stage follows the post-route ECO (``flow/lvcd/route_fix.py``, make target
``5_5_route_fix.done``) and works on ``5_route.odb`` in place from the list in
``flow/lvcd/route_fix.txt``.

First form: route again. The stage first routed the two nets at the marker again with every other
wire held and without guides. The router's checker (``drt::check_drc``) was run over the nets' wires
and 2 um around them before the route and named the sign-off marker. Pin access took 8.4 minutes. The
router's first pass swept the whole die even for two nets, and after 16 minutes it stood at 50% with
96 violations among the held wires, at up to 42 GB. That run was stopped there, since the final
report, GDS and views after it would not have ended in the session's time. The checker also lists
markers near the edges of its box (Min Width, end-of-line and spacing on held nets) that sign-off's
routing check did not count, because it clips the shapes at the box edge.

Second form, the one in the flow now: move the wire. The list names a net, a wire point and an
offset, ``shift NET X Y DX DY``. The stage writes the routing as DEF, moves every point of the net's
wire at (X, Y) (the vias and the segment ends there move together), destroys the net's wire and reads
the edited routing back (``read_def -floorplan_initialize`` with a DEF of the NETS section alone).
It then checks that the block's cells, nets and die are unchanged and that the net's wire shapes
differ only within 1 um of the moved points. The router's checker runs in a box 2 um around the points
before and after; markers within 50 nm of the box edge are left out, since the checker cuts the shapes
there. Before the move a marker must name each shifted net. After the move no marker may name one and
none may be new. The router's checker keeps the design that it read first, so the after check reads
the written database in a process of its own (on a first try in one process the check after the move
still reported the old wire).

The list also takes ``swap INST MASTER``: a cell takes a variant of the same size, site and pin
shapes, here the LVT variants of the two cells ahead of column bank 2's worst input pin, against the
clock window that failed by 0.1 ps on run 17.

First move tried, on a copy of run 17's ``5_route.odb`` (by hand with the stage's environment): the
via stack of ``net27840`` one M3 track to the right. The after check caught a short with the net on
that track, and the stage stopped:

.. code-block:: text

   [INFO ECO] after: 1 markers inside the box, 1 name a shifted net, 1 new
     Short/M3: net26209 net27840 at (182.808, 145.327) - (182.826, 145.378) um
   [ERROR ECO] a marker names a shifted net or is new after the shift

The shapes within 0.5 um showed a free M3 track at x = 182.709 um, left of ``net23583``'s M3 wire at
x = 182.745 um. That wire joins two M2 tracks (y = 145.143 and 145.305 um), so the list now moves its
two via points 36 nm to the left. In the make run (``make final views NUM_CORES=8``, log
``5_5_route_fix.log``, 49 s and 2.1 GB):

.. code-block:: text

   [INFO ECO] swap: _238856_ AO222x2_ASAP7_75t_R -> AO222x2_ASAP7_75t_L
   [INFO ECO] swap: _238859_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_L
   [INFO ECO] before: 1 markers inside the box, 1 name a shifted net
     Corner Spacing/M3: net23583 net27840 at (182.754, 145.319) - (182.772, 145.327) um
   [INFO ECO] shift: net23583, 6 wire points moved at 2 places
   [INFO ECO] net23583: 5 wire shapes changed, 214 in all
   [INFO ECO] after: 0 markers inside the box, 0 name a shifted net, 0 new
   [INFO ECO] mended: Corner Spacing/M3: net23583 net27840 at (182.754, 145.319) - (182.772, 145.327) um

On a copy of the script with a bad list beside it, run on the same database, the stage also stopped
on a swap to a cell of another size and on a shift where no marker names the net:

.. code-block:: text

   [ERROR ECO] AO22x1_ASAP7_75t_L differs from AO222x2_ASAP7_75t_R in size or site
   [ERROR ECO] no marker names _003987_ before the shift, so the list does not fit this route

The list names nets, points and cells of run 17, so a run with another route stops at the stage
until the list is brought to it.

Final database and sign-off after the last fixes
------------------------------------------------

The same ``make final views NUM_CORES=8`` ran the last-fixes stage, the final report (14 minutes), the
GDS and the views (done at 19:41). The final report reads as before the fixes:

.. code-block:: text

   mode func, spef parasitics, propagated clocks
   setup slow: worst 7.5 ps, total 0.0 ps, 0 failing endpoints
   hold fast: worst 6.0 ps, total 0.0 ps, 0 failing endpoints
   standard cells 134194, of which buffers 15019

``make keep-views`` left the committed LEF and both Liberty views unchanged: the two swaps lie on a
path from a register to a macro, which no port view shows.

``make own-checks NUM_CORES=6`` passed every check: the floorplan and SLVT checks, the four-state
simulation, the shift simulation (8 chains, 4,004 cycles), the views' read-back and the clock report,
where column bank 2 now lies inside its window:

.. code-block:: text

   u_column_buffer.gen_bank[2].u_sram.u_macro            27.0       9.4      14.2      30.6  13.5 11.1 342.9 209.5

Its input setup slack went from 9.9 to 13.5 ps, and the window's late edge from 27.0 to 30.6 ps. The
skew and insertion figures are those of the section above (func 17.3 ps at SS and 15.7 ps at FF against
30; shift 54.7 and 43.0 ps against 90 and 60; insertion 402.5 ps at SS against 450).

``signoff run signoff/lvcd.toml --record -j 8 --out build/signoff/lvcd.r17b`` on commit "Post-route ECO
repair: new buffers are numbered on ..." (76 minutes, beside the own checks and a clean-clone CI run)
passed every check but two, which failed only on their pending rows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3069 s
           fail pending/*: nothing fails under the pending row lvcd:drc: remove the row
   FAIL  routing      5 of 6 items passed, 4554 s
           fail pending/*: nothing fails under the pending row lvcd:routing: remove the row
   SIGNOFF FAIL lvcd (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, levels, faults, record

So sign-off's routing check over the whole die and the deck's sample find no marker on the mended route.
Both rows left the pending list, and the command ran again:

``signoff run signoff/lvcd.toml --record -j 8 --out build/signoff/lvcd.r17c`` on commit "Pending
list: the routing and drc rows leave it, ..." (68 minutes, its first 35 beside a clean-clone CI run):

.. code-block:: text

   PASS  routing      ... 4107 s   (inside, opens, rules: 0 violations, shorts: 0, top_layer)
   PASS  drc          ... 2856 s   (GDS against the database, deck of 258 rules)
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lvcd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed: rtl (6 of 6), slack (36 of 36), electrical (13 of 13), clocks (16 of 16), lvs (7 of
7), routing, drc, rebuilt (3 of 3) and the goals (latency 19 cycles, die 70,124 um2). The worst slacks
by mode and corner are those of the table above, to the last digit (func SS setup +0.0075 / hold
+0.0325 ns, func FF +0.2822 / +0.0060, shift SS +4.3533 / +0.0325, shift FF +4.9115 / +0.0060), with
the same worst paths; at TT, func +0.2003 / +0.0174 and shift +4.8587 / +0.0174. Clock slew 43.4 ps
against 60; port skew in func 11.8 ps at SS against 50. Electrical: worst slew 0.294 ns against 0.32,
worst load 15.7 fF against 23.04. ``runs/signoff.csv`` holds the run's figures (the file's content is
unchanged from the earlier run: 135,176 synthesized cells, 1.1478e6 um of wire, 120.05 mW, setup
0.007475 ns, hold 0.006004 ns).

Clock figures on the route
--------------------------

The project's clock report was run on the routed database before the post-route ECO
(``5_3_fillcell.odb`` with the stage's extraction, ``make clock-report`` by hand with those two
files). The final database does not exist yet, so these are not the sign-off figures.

.. code-block:: text

   mode func, 943 port registers, skew limits slow 30.0 fast 30.0 ps, insertion limit 450.0 ps at slow
   clk    slow        731      402.0      393.1      411.2      18.1  u_ingest.u_search.entry_data[1][116]$_DFFE_PP_
   clk    fast        731      238.2      231.5      248.0      16.5  u_ingest.u_search.entry_data[0][125]$_DFFE_PP_
   mode shift, 2879 port registers, skew limits slow 90.0 fast 60.0 ps, insertion limit 450.0 ps at slow
   clk    slow       2565      403.6      380.4      438.4      58.0  gen_lane[0].u_lane.u_decode.fifo_read$_SDFFE_PP0P_
   clk    fast       2565      238.1      220.7      266.1      45.4  gen_lane[0].u_lane.u_decode.fifo_read$_SDFFE_PP0P_

Skew and insertion pass in both modes: 18.1 ps at SS against 30 in ``func``, 58.0 ps at SS and 45.4 ps
at FF against 90 and 60 in ``shift``, and 402.0 ps of insertion at SS against 450 (the global route's
estimate was 483 ps). The SRAM clock leads fail for five of the ten macros, so ``func`` fails:

.. code-block:: text

   FAIL: the clock of gen_lane[4].u_lane.u_queue.u_sram.u_macro leads its registers by 29.7 ps at SS, outside -4.5 to 23.3 ps
   FAIL: the clock of u_column_buffer.gen_bank[0].u_sram.u_macro leads its registers by -2.5 ps at SS, outside -37.6 to -7.6 ps
   FAIL: the clock of u_column_buffer.gen_bank[1].u_sram.u_macro leads its registers by -35.3 ps at SS, outside -39.6 to -74.6 ps
   FAIL: the clock of u_column_buffer.gen_bank[2].u_sram.u_macro leads its registers by 28.5 ps at SS, outside 14.7 to -3.6 ps
   FAIL: the clock of u_column_buffer.gen_bank[3].u_sram.u_macro leads its registers by -11.7 ps at SS, outside -14.1 to -27.9 ps

The windows of banks 1, 2 and 3 are empty: their input setup at SS (-29.4, -22.1 and -6.2 ps before the
threshold-voltage swaps) leaves no lead that keeps 10 ps on every check. The swaps raise those setup
slacks, so the windows must be read again on the final database. Lane 4's queue macro lies 6.4 ps past
its window and bank 0's 5.1 ps, with positive slack on every check (3.6 and 4.9 ps of input setup).

Cause for the next run
----------------------

The global route's setup repair may remove a buffer of the scan-enable tree. The fix ahead of the route
is to repair slew again after that repair, or to keep the scan-enable buffers out of buffer removal. It
changes the global-route stage, so it waits for the next run from that stage, and the post-route split
stands in for it on run 17.

Not done
--------

The corner-spacing marker between ``net23583`` and ``net27840`` is not mended, so sign-off fails routing
and drc, and column bank 2's clock lies 0.1 ps outside its window by the project's clock report. No
sign-off run of the mended route exists. Each route of the whole block, the repair's included, needs up
to 46 GB and must run alone.
