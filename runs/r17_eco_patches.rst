Run 17: patch runs of both late changes on the global route
===========================================================

Both patches were run with the project's netlist patch (``flow/eco/patch.py``, make targets of
``eco/layout.mk``) on run 17's global route rather than on a routed base, which does not exist yet, to
count the cells that each adds before the routed run. The commands were, in a worktree of commit "Clock
tree: each SRAM clock hung in a lead window" with run 17's build:

.. code-block:: text

   make build/eco/b/results/5_1_grt.odb ECO_START_b=build/lvcd/results/5_1_grt.odb NUM_CORES=2
   make build/eco/b_flag/results/5_1_grt.odb ECO_START_b=build/lvcd/results/5_1_grt.odb \
     ECO_START_b_flag=build/eco/b/results/5_1_grt.odb NUM_CORES=2

Stepping B:

.. code-block:: text

   [INFO ECO] functional patch: 126 gates, 1 registers added, 0 removed, 66 sinks changed, 5 inverted cuts
   [INFO ECO] u_ingest.group_partial$_SDFF_PP0_ on the clk tree, chain 3 after u_ingest.u_rows.skid\[103\]$_DFFE_PN_
   [INFO ECO] new paths at 69 endpoints: setup -112.6 ps, hold 18.6 ps
   [INFO ECO] the patched database matches the revision at every sink
   [INFO ECO] cells added 132, removed 86, moved 0, 202 s, 3516 MB

The repair resized two cells and left the new paths at +15.3 ps of setup.

The flag revision, on stepping B's patched global route:

.. code-block:: text

   [INFO ECO] cells added 174, removed 6, moved 0, 210 s, 3534 MB
   [INFO ECO] new paths at 87 endpoints: setup -101.9 ps, hold 17.7 ps

Its repair left the new paths at +5.8 ps of setup.

.. list-table:: Cells added by kind
   :header-rows: 1

   * - Revision
     - Flops
     - Gates
     - Inverters
     - Buffers
     - Added
     - Moved
   * - stepping B, run 17's global route
     - 1
     - 126
     - 5
     - 0
     - 132
     - 0
   * - flag revision, run 17's global route
     - 31
     - 134
     - 9
     - 0
     - 174
     - 0

The flag revision's rewritten set term (commit "Specification and design review for the staging depth of
nine") leaves 26 cells of the limit of 200 for the hold and repair buffers of its routed run, and stepping
B leaves 68. Neither revision has been routed, so those buffers are not counted yet. On run 10's global route the
patches added 173 and 200 cells (r11_eco_patches.rst).

Stepping B on run 17's final route
----------------------------------

``make build/eco/b/results/5_1_grt.odb NUM_CORES=4`` applied stepping B's patch to run 17's
``6_final.odb`` (commit "Run 17 record: the fifth repair route ended with no violation, setup +7.5 ps and
hold +2.7 ps; the hold-buffer count takes the stage's delay buffers", beside the base's sign-off run). It
took 6 minutes 35 seconds and 3.9 GB:

.. code-block:: text

   [INFO ECO] functional patch: 126 gates, 1 registers added, 0 removed, 66 sinks changed, 5 inverted cuts
   [INFO ECO] cells added 132, removed 86, moved 0
   [INFO ECO] 3073 held nets pass over the cells of the 388 touched nets and are opened
   [INFO ECO] 3461 nets touched, 3329 detailed routes removed
   [INFO ECO] new paths at 69 endpoints: setup -121.7 ps, hold 18.5 ps
   [INFO ECO] setup -121.7 ps at u_crossbar.spine_group_valid[2]$_DFF_P_/D
   [INFO ECO] 27024 held nets pass over the cells of the 3461 touched nets and are opened
   [INFO ECO] the patched database matches the revision at every sink

The resizer's sizing of the patch's own cells cleared the setup miss of the new paths (no miss was
reported after it), but the global route that followed it opened held nets over the cells of every
touched net, the 3,073 nets opened for crossing the first time among them, so that 30,485 nets would go
to the detailed router. The patch now opens crossing nets only over the cells of nets that the patch or
its repair touched. The patched route was not routed in detail, and the patch must run again on the
base once its corner-spacing marker is mended.

Stepping B on the mended final route
------------------------------------

After the last fixes on the routed database (the marker's wire moved, two LVT swaps on column bank 2's
input path; runs/r17_base.rst), ``make build/eco/b/results/5_1_grt.odb NUM_CORES=4`` applied stepping
B's patch to the new ``6_final.odb`` (commit "Routed-database fixes: the marker is mended by moving
net23583's M3 wire one track, ..."), in 5 min 56 s at 4.0 GB:

.. code-block:: text

   [INFO ECO] functional patch: 126 gates, 1 registers added, 0 removed, 66 sinks changed, 5 inverted cuts
   [INFO ECO] cells added 132, removed 86, moved 0
   [INFO ECO] 3073 held nets pass over the cells of the 388 touched nets and are opened
   [INFO ECO] 3461 nets touched, 3329 detailed routes removed
   [INFO ECO] new paths at 69 endpoints: setup -121.7 ps, hold 18.5 ps
   [INFO ECO] 0 held nets pass over the cells of the 388 touched nets and are opened
   [INFO ECO] the patched database matches the revision at every sink
   [INFO ECO] cells added 132, removed 86, moved 0, 348 s, 3882 MB

With the second round of crossing nets now limited to the cells of the nets that the patch or its repair
touched, it opened none, and 3,461 nets went to the detailed route. The resizer (size-up and pin swaps)
resized 2 cells and left the new paths at +12.5 ps of setup.

``make eco-b NUM_CORES=8`` then routed them with every other wire held (``flow/eco/route.py``), alone
on the machine: violations 7,352, 284, 131, 2 and 0 after the first five passes; 0 of 131,677 held nets
rerouted; 88.3 min and 45.3 GB. No antenna violation.

The post-route ECO stage on the revision's extracted route read setup -24.0 ps (6 endpoints, TNS
-119.1 ps) and hold +3.3 ps, with 12 slew violations. Four threshold-voltage swaps by the resizer and one
for slew left setup at +12.5 ps with no slew or capacitance violation. Two macro input pins under 4 ps of
hold at FF (column bank 3, ``wd_in[28]`` at 3.3 ps and ``wd_in[0]`` at 3.7 ps) were listed for delay
buffers, and two more (``wd_in[29]`` and ``wd_in[57]``, 3.7 and 3.8 ps) were left without a buffer for
want of 50 ps of setup room. The repair that follows stopped at once:

.. code-block:: text

   File "/work/main/flow/lvcd/route_repair.py", line 131, in <module>
     buffer.setLocation(x - hold_master.getWidth() // 2, y)
   AttributeError: 'NoneType' object has no attribute 'setLocation'

The revision's database holds the base's eight delay buffers (``eco_hold_0_0`` to ``eco_hold_7_0``),
so the database refused a cell of a name taken. The repair now numbers new buffers on from the highest
number that the block has, which leaves the base's names as they were, and stops with a message where a
name is still taken (commit "Post-route ECO repair: new buffers are numbered on from those that the
block already has, ...").

The first ``make eco-b NUM_CORES=8`` after the change (23:29) began to rebuild the base: the revision's
start database is the base's ``6_final.odb``, whose chain of stamps takes ``route_repair.py`` in, so the
base's post-route ECO stage was out of date. It had removed the base's ``5_route.odb`` and begun the
stage's extraction when it was stopped, a minute in. The base's ``6_final.odb``, GDS, SPEF and views,
which sign-off passed, were left as they were. The numbering change gives a block without such buffers
the names of before (it counts on from 0), so it would not change the base's result, but the base's
stage has not run again with it; the next ``make`` of the base reruns the post-route ECO and the stages
after it (about 2 h 40 min), and its result has yet to be compared with run 17's.

The revision then ran with the base's final database held as it is, by hand:
``make -o build/lvcd/results/6_final.odb eco-b NUM_CORES=8`` (started 23:36), which reran the
revision's post-route ECO stage with the changed repair and kept its patch and detailed route.

The revision's post-route ECO read as on its first run (setup -24.0 ps on 6 endpoints, hold +3.3 ps,
12 slew violations; 5 threshold-voltage swaps to setup +12.5 ps). The repair numbered its buffers on
from the base's:

.. code-block:: text

   [INFO ECO] eco_hold_8: 1 delay buffers ahead of u_column_buffer.gen_bank\[3\].u_sram.u_macro/wd_in[28]
   [INFO ECO] eco_hold_9: 1 delay buffers ahead of u_column_buffer.gen_bank\[3\].u_sram.u_macro/wd_in[0]
   [INFO ECO] 1058 held nets pass over the cells of the 60 nets to be routed and are opened
   [INFO ECO] 5 threshold voltage swaps, 2 new buffers (2 for hold), 1118 nets to route
   [INFO ECO] after the repair: setup 12.5 ps, hold 3.5 ps, 0 slew and 0 capacitance violations, 5458 s, 45641 MB

Its route of 1,118 nets went through violations 6,917, 348, 125 and 0 in four passes (91 minutes, up to
46.7 GB, alone on the machine). So stepping B adds 134 cells against the base (132 from the patch, 2
delay buffers) and moves none, by the flow's count; sign-off's count has not been run.

The same make then wrote stepping B's final database, GDS and views (final report, GDS and views done
at 01:34). The final report (``build/eco/b/reports/6_final.timing.txt``):

.. code-block:: text

   mode func, spef parasitics, propagated clocks
   setup slow: worst 12.5 ps, total 0.0 ps, 0 failing endpoints
   hold fast: worst 7.5 ps, total 0.0 ps, 0 failing endpoints
   standard cells 134242, of which buffers 15008

``make keep-views-b`` put the revision's LEF and both Liberty views in ``views/lvcd_b``, which
``signoff/lvcd_b.toml`` compares in its ``[[rebuilt]]`` items. Stepping B's sign-off run
(``signoff run signoff/lvcd_b.toml --record -j 14 --out build/signoff/lvcd_b.r17``) and its own checks
(``make own-checks-b NUM_CORES=4``) were started at 01:36.

``make own-checks-b NUM_CORES=4`` (at low priority beside B's sign-off run) passed every check: the
floorplan and SLVT checks (0 items failed), the four-state and shift simulations, the views' read-back
and the clock report. Func skew 16.3 ps at SS and 15.0 ps at FF against 30; shift skew 55.4 ps at SS and
43.5 ps at FF against 90 and 60; insertion 402.6 ps at SS against 450; every macro inside its window
(column bank 2 at 27.5 ps in 14.1 to 31.7 ps).

``signoff run signoff/lvcd_b.toml --record -j 14 --out build/signoff/lvcd_b.r17`` (59 minutes, on commit
"Views of stepping B's final database (run 17 base): ..."):

.. code-block:: text

   SIGNOFF PASS lvcd_b: 30 passed; not applicable: antenna, levels, faults, record

The frozen check (ports, pins, pin order, outline, clock tree against the base's final database)
passed, and so did the goals: cells_added 134 (at most 200), cells_moved 0 (at most 400), latency 19
cycles. Worst slack: func SS setup +0.0125 ns, func FF hold +0.0075 ns, shift SS setup +4.3028 ns
(estimates where a macro is on the path). The flag revision is next: its patch on B's final route.

The flag revision on stepping B's final route
---------------------------------------------

``make -o build/lvcd/results/6_final.odb -o build/eco/b/results/6_final.odb eco-b_flag NUM_CORES=8``
(03:04, on commit "Stepping B signed off: ...", with both final databases below held as they are)
applied the flag revision's patch to stepping B's ``6_final.odb`` in 295 s at 3.9 GB:

.. code-block:: text

   [INFO ECO] functional patch: 134 gates, 31 registers added, 0 removed, 7 sinks changed, 9 inverted cuts
   [INFO ECO] swept 6 cells without loads
   [INFO ECO] cells added 174, removed 6, moved 0
   [INFO ECO] 6761 held nets pass over the cells of the 409 touched nets and are opened
   [INFO ECO] 7170 nets touched, 6996 detailed routes removed
   [INFO ECO] new paths at 87 endpoints: setup -100.1 ps, hold 17.6 ps
   [INFO ECO] setup -100.1 ps at gen_lane[4].u_lane.overlong$_SDFF_PP0_/D
   [INFO ECO] 0 held nets pass over the cells of the 409 touched nets and are opened
   [INFO ECO] the patched database matches the revision at every sink

The 174 cells are 31 flops, 134 gates and 9 inverters, with no buffer, as on the global route of the
first patch runs. The resizer resized 10 of them (7 up, 3 to LVT) and left the new paths at +8.5 ps of
setup. The 31 flops joined the existing chains, which now hold 1,975 to 1,992 flops (15,838 in all).

The detailed route of the 7,170 nets, with every other wire held, went through violations 15,111, 829,
471, 14 and 0 in five passes (86 minutes, 45.3 GB); the router rerouted 8 of the 128,138 held nets. The
post-route ECO stage then read setup -92.8 ps (15 endpoints, TNS -368.2 ps), hold +4.0 ps and 10 slew
violations. 26 threshold-voltage swaps brought setup to +12.9 ps. Three drivers had no faster variant
and their loads were listed for splitting: the new flag register of lane 4 and two of the patch's
inverters. No pin took a delay buffer (column bank 3's ``wd_in[29]`` is at 4.0 ps of hold at FF, with
41 ps of setup). The repair then stopped on its list:

.. code-block:: text

   [ERROR ECO] unparsed line in 5_4_changes.txt: split gen_lane[4].u_lane.overlong$_SDFF_PP0_

The ECO stage writes a driver under the timer's name, and the database keeps the escapes before the
brackets (``gen_lane\[4\]``). The repair now looks a name up in both forms (commit "Post-route ECO
repair: a driver named with brackets is found under the database's escaped name, ..."). The same make
then reran the revision's post-route ECO stage from its detailed route (04:55), which chose the same 26
swaps and three splits:

.. code-block:: text

   [INFO ECO] eco_slew_gen_lane\[4\].u_lane.overlong$_SDFF_PP0__0 drives 3 of the 3 loads of eco_b_flag_net_5
   [INFO ECO] eco_slew_eco_b_flag_17_0 drives 2 of the 2 loads of eco_b_flag_net_49
   [INFO ECO] eco_slew_eco_b_flag_21_0 drives 2 of the 2 loads of eco_b_flag_net_53
   [INFO ECO] 2466 held nets pass over the cells of the 105 nets to be routed and are opened
   [INFO ECO] 26 threshold voltage swaps, 3 new buffers (0 for hold), 2571 nets to route

Its route of 2,571 nets went through violations 7,179, 212, 15 and 0 in four passes (70 minutes, 45.8
GB), and the repair then stopped at the placement check after the fillers:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

A scratch copy of the repair without its route (the same changes on the same database, then the
placement check with ``-verbose``) named the cell: ``place27642 (BUFx6f_ASAP7_75t_L) overlaps _182931_
(AO21x1_ASAP7_75t_R)``. The resizer's threshold-voltage move had given ``place27642``, a
``BUFx5_ASAP7_75t_R`` of 0.432 um, the LVT buffer of 0.540 um, and the repair held every cell but its
new buffers in place. The ECO stage now names each swap to a cell of another width and sends it to the
repair, which legalizes such a cell with the new buffers, and the repair writes its routed database
(``5_4_route_repair_routed.odb``) ahead of the checks (commit "Post-route ECO: a threshold-voltage move
to a variant of another width ..."). The scratch copy with the change legalized four cells (the three
new buffers and ``place27642``, at most 7.6 um) and passed the placement check with the fillers. The
base's and stepping B's swaps kept their cells' widths, by a comparison of each database before its
post-route ECO with the result (only filler cells of the base changed width). The route lost with the stop was run again
(06:19).

The second repair (``make -o build/lvcd/results/6_final.odb -o build/eco/b/results/6_final.odb
eco-b_flag NUM_CORES=8``, 06:19) chose the same changes, legalized ``place27642`` with the three new
buffers and routed 2,571 nets through violations 7,179, 372, 212, 15 and 0 in five passes (83 minutes
for the stage, 46.8 GB, alone on the machine):

.. code-block:: text

   [INFO ECO] place27642 takes BUFx6f_ASAP7_75t_L of another width and is legalized again
   [INFO ECO] 26 threshold voltage swaps, 3 new buffers (0 for hold), 2571 nets to route
   [INFO ECO] after the repair: setup 10.8 ps, hold 3.9 ps, 0 slew and 0 capacitance violations, 4961 s, 45736 MB

So the flag revision adds 177 cells against stepping B (174 from the patch, 3 buffers that split the
loads of slow new nets) and removes 6, by the flow's count. The same make wrote the final database, GDS
and views (08:22). The final report (``build/eco/b_flag/reports/6_final.timing.txt``):

.. code-block:: text

   mode func, spef parasitics, propagated clocks
   setup slow: worst 10.8 ps, total 0.0 ps, 0 failing endpoints
   hold fast: worst 7.9 ps, total 0.0 ps, 0 failing endpoints
   standard cells 134413, of which buffers 15011

The worst setup path runs from lane 4's decoder (``search_more[3]``) to a slot count of its queue, and
the worst hold is at column bank 3's write data, as in stepping B. ``make keep-views-b_flag`` put the
revision's LEF and both Liberty views in ``views/lvcd_b_flag``.

.. figure:: r17_flag_routing.png

   The flag revision's final route (the final report's routing picture, shrunk by
   ``scripts/shrink_picture.py``).

Own checks and sign-off of the flag revision
--------------------------------------------

``make own-checks-b_flag NUM_CORES=2`` (at low priority beside the sign-off run) passed the clock
report, the floorplan and SLVT checks, the shift simulation (8 chains of 1,975 to 1,992 flops, one
lockup latch, 4,036 cycles) and the views' read-back, and failed the four-state simulation:

.. code-block:: text

   FAIL power_on: read OVERLONG_SAMPLED at 080 returned data 000000Xx, pslverr 0, pready 1
   FAIL power_on: read OVERLONG_TRAFFIC at 080 returned data 000000Xx, pslverr 0, pready 1
   FAIL core_minimum: read OVERLONG_SAMPLED at 080 returned data 000000Xx, pslverr 0, pready 1
   FAIL core_minimum: read OVERLONG_TRAFFIC at 080 returned data 000000Xx, pslverr 0, pready 1

Every other read and output was known. The six lane flags hold 0 while the core reset is applied and
turn unknown at the clock edge that releases it (33.5 ns in ``power_on``), and the unreset snapshot and
the sample carry the unknown to the register. Traced back from lane 0's flag input, every unknown comes
from registers without a reset that the flag cannot see in that state: the decoder's ``search_more`` and
``buffer`` bits and ``clear_mask[0]``. With every ``search_valid`` bit at 0, ``take_first`` is 0 and so is
the set term in the RTL, but three gates take one unreset bit in both polarities and give X where the
result is constant (``_157333_`` AO221, ``sm1 & !sm1 & sm0``; ``_157350_`` AO21; ``eco_b_flag_7`` OA211).
A SAT proof in Yosys of lane 0's input cone (282 gates), with the known state fixed and its 74 unreset
bits free, gave ``SUCCESS`` for a constant 0, and 20,000 random values of those bits gave 0 as well. The
synthesized netlist of the revision reads the same ``000000Xx`` under the same testbench, so the pattern
comes from synthesis of the flag's set term, not from the ECO. The unknown is the gate model's
pessimism. Lanes 1 to 5 show the same timing but were not proved one by one, and the ``core_minimum``
scenario was not traced. The check stays failing, listed in the pending list (row ``fourstate_flag``),
until the testbench gives unreset flops known random values over several seeds or the RTL resets
``search_more``.

The clock report of the flag revision: func skew 16.0 ps at SS and 14.9 ps at FF for ``clk``, 17.4 and
14.3 ps for ``pclk`` (the clear mask's new registers), against 30; shift skew 54.5 ps at SS and 42.9 ps
at FF against 90 and 60; insertion 402.6 ps at SS against 450; every macro inside its window (column
bank 2 at 27.9 ps in 13.1 to 30.4 ps).

``signoff run signoff/lvcd_b_flag.toml --record -j 14 --out build/signoff/lvcd_b_flag.r17`` (08:22, on
commit "Views of the flag revision's final database ...") failed its slack check in mode ``shift``:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 1416 s
           fail hold/shift/SS: -0.21142 ns (at least 0), u_apb.clear_request$_SDFFE_PP0P_/QN to u_apb.u_clear_request_sync.stage1$_DFF_P_/D; 3 of 33813 endpoints miss, by 0.2619 ns in all

The three endpoints are the D inputs of the clear request's first synchronizer stage and of lanes 0
and 1's flags (from ``clear_mask``), which take data from ``pclk`` into ``clk``. The shift constraints
drop the hold check of such D inputs, since every scan flop takes its scan input while ``scan_en`` is 1,
but they named only the base's crossing registers. They now also name the flag revision's, where they
exist, so that the base and stepping B match nothing new (commit "Shift constraints: the flag revision's
clear handshake and lane flags ..."). The change was made while the run went on, so that run's sdc,
exceptions, constrained and clocks checks, which ended after it, may have read either version.
The rerun of the timing checks with the mended constraints (``signoff run signoff/lvcd_b_flag.toml
--only slack,sdc,exceptions,constrained -j 8 --out build/signoff/lvcd_b_flag.r17_shift``) passed all
four, slack 36 of 36, with hold +7.9 ps at FF and +32.5 ps at SS in both modes and 17 exceptions. The
full run ended ``SIGNOFF FAIL lvcd_b_flag (not signed off): 29 passed; failed: slack``. Its goals passed:
cells_added 177 (at most 200) and cells_moved 1 (at most 400), the buffer that the repair legalized.
Its other figures: setup +10.8 ps at SS in func, +4.31 ns in shift, worst slew 0.295 ns against 0.32,
mutants 29 of 30 (survivor 24) and 20 of 20, coverage 1,096 of 1,096 lines and 327 of 330 branches,
119.8 mW and 1.20% IR drop on VDD (estimates). The figures it wrote to ``runs/signoff.csv`` were not kept,
since they hold the failing shift hold. The full run has not been repeated with the mended constraints.
