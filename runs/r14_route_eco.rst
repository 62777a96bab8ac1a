Run 15: post-route ECO by threshold-voltage swaps
=================================================

Run 15 is run 14's detailed route (``5_3_fillcell.odb``) taken through the post-route ECO stage of commit
"Post-route ECO stage: threshold-voltage swaps against the extracted route first" (``flow/lvcd/route_eco.tcl``)
and then fill, the final report and the GDS, with the commands of the Makefile's ECO stage and of ``make
final``, started by hand in a scratch folder at 8 threads. Run 14 is judged in full below as well, since both runs share
every wire.

The stage
---------

The stage extracts the routed wires with the final report's rules and times the block against the
flow constraints of the global route. It first swaps cells to the faster threshold voltage of the same
cell, which keeps every footprint, pin and wire. Only if a setup, slew or capacitance miss is left, or hold
is worse than before, does it go on to new drives, hold buffers and a new route of the changed nets.

On run 14 the swaps were enough:

.. code-block:: text

   [INFO LVCD-ECO] before the ECO: setup -12.3 ps (TNS -271.7 ps, 51 endpoints), hold -2.1 ps, 1 slew and 0 capacitance violations
   [INFO RSZ-0051] Resized 71 instances: 0 up, 0 up match, 0 down, 71 VT
   [INFO LVCD-ECO] slew: _160216_ AO22x1_ASAP7_75t_R -> AO22x1_ASAP7_75t_L
   [INFO LVCD-ECO] after threshold voltage swaps: setup 12.0 ps (TNS 0.0 ps, 0 endpoints), hold -2.1 ps, 0 slew and 0 capacitance violations
   [INFO LVCD-ECO] 72 cells take another threshold voltage, and no change needs a new route

The hold figure here combines both modes under the flow constraints, whose scan enable is free. It was
-2.1 ps before the stage as well, while sign-off measures +1.1 ps at FF on run 14, and the stage leaves it
as it was. The stage took 6.5 minutes and 3.9 GB. The NETS section of run 15's final DEF equals run 14's
(same checksum), and a comparison of the two databases found 72 cells with another master and no net that
lost its wire. The final report's routing view, shrunk as for run 14, is identical to ``r13_routing.png``,
so that picture and ``r13_congestion.png`` (the same global route) stand for run 15 as well.

Earlier tries of the stage failed and shaped it:

* With resizing and hold repair in one step (56 cells resized, 2 hold buffers, 181 nets to reroute), the
  detailed route on the whole block was killed by the kernel at 30 GB in its first pass, at 8 threads
  with a sign-off run beside it. That branch of the stage has not yet run to its end. It must run
  alone, like the base's detailed route.
* ``repair_design`` on the routed database stopped with RSZ-0074 ("Failed to build tree from global
  routes"), so the stage repairs slew by changing the driver of each pin over the limit. One try of that
  repair stopped on a wrong call in the script (``sta::equiv_cells`` compares two cells).
* A cell swap without the global router in incremental mode crashed in its database callback (SIGSEGV in
  ``GlobalRouter::addDirtyNet``). Ending incremental mode after the swaps then destroyed the wires of all
  222 nets on the swapped cells. A count of routed nets in the final database showed this before any
  sign-off. Since then the swaps are applied to a fresh copy of the routed database, which also keeps the
  wires in the router's order rather than the extraction's.

The marker parser of the stage fails on a report line that it does not know and on a missing report. On
a copy of run 14's router report with one foreign line appended it stopped with "unparsed line in ...:
something else", and on a missing file with "no router report".

Final database
--------------

.. code-block:: text

   setup slow: worst 12.0 ps, total 0.0 ps, 0 failing endpoints
   hold fast: worst 1.0 ps, total 0.0 ps, 0 failing endpoints
   standard cells 145053, of which buffers 27679

The final report took 15.5 minutes and 5.4 GB, the GDS 38 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup at SS, flow's report
     - -12.3 ps, 51 endpoints
     - +12.0 ps
   * - Hold at FF, flow's report
     - +1.0 ps
     - +1.0 ps
   * - Router violations
     - 10
     - 10 (same wires)
   * - Standard cells
     - 145,053
     - 145,053

Sign-off of run 14
------------------

``signoff run signoff/lvcd.toml --record -j 8`` judged run 14 in full, every check in one run:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 1572 s
           fail slew/func/SS: 1 pins over; worst _160217_/C 0.3206 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 1575 s
           fail setup/func/SS: -0.012312 ns (at least 0), gen_lane[3].u_lane.u_input.first_length[5]$_DFFE_PP_/QN to gen_lane[3].u_lane.u_queue.u_sram.u_macro/wd_in[203]; 51 of 32994 endpoints miss, by 0.2717 ns in all
   OPEN  rtl          4 of 6 items passed, 2501 s
           fail registers: 5542 of 15233 registers' next states differ from the RTL
           fail macros: 1584 of 2146 macro inputs differ from the RTL
   FAIL  drc          3 of 4 items passed, 3227 s
           fail pending/*: nothing fails under the pending row lvcd:drc: remove the row
           note: the deck ran on 146 of the die's 726 windows; --seed draws others
   OPEN  routing      4 of 6 items passed, 5619 s
           fail rules/Metal_Spacing/M4: 4 ...
           fail rules/Rect_Only/M5: 6 ...
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_max_batch_latency_cycles: 21 (at most 20)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row lvcd:record: remove the row
   SIGNOFF FAIL lvcd (not signed off): 22 passed; failed: drc, record; open: rtl, routing, slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, size, design, structure, placement, bench, coverage (3 of 3), grid, crossings, equiv, LVS (traced
metal, since the kit has no device deck), macros, gatesim (24 of 24), power (119.8 mW on the workload at
TT, an estimate since the macro views are typical only), parasitics, corners, mutants, IR drop (1.19% on
VDD and 1.09% on VSS, an estimate), clocks (16 of 16), constraints, exceptions and sdc passed. The kit has
no antenna rules, so ``antenna`` does not apply. DRC found nothing in the 146 windows that it drew
(70,869 markers in 15 rules that stock blocks break too are not judged), so its pending row went. The
record wrote ``runs/signoff.csv`` for the first time, so that row went too. The routing check reported
last, 94 minutes into the run. It found exactly the router's 10 markers, and notes that it holds nets
with a non-default rule to the LEF's spacing only.

Own checks and views of run 15
------------------------------

The project's own checks ran on run 15's final database, each with the command of its make target:

.. code-block:: text

   scripts/check_floorplan.py --final     PASSED: 0 items failed (scan chains: 8 chains of 1928 to 1928 flops; slvt share: 0.00% of 374173 cells)
   scripts/shift_sim.py                   SHIFT PASS (8 chains, 1,928 edges each)
   scripts/fourstate_sim.py on the view   FOURSTATE PASS
   scripts/clock_report.tcl, func         clk skew 18.9 ps at SS and 17.8 ps at FF, insertion 424.0 ps at SS
   scripts/clock_report.tcl, shift        FAIL: skew at the clk port registers is 81.9 ps at SS and 53.6 ps at FF, over 30.0 ps

The clock figures equal run 14's, since the ECO touched no clock cell. The hand-off views (LEF, netlist,
SDC, and Liberty and SPEF at SS and FF, each corner in a session of its own) were written with
``flow/write_views.tcl``. The fast Liberty gives ``m_axis_tvalid`` a clock-to-output of 351 to 472 ps
against 596 to 887 ps in the slow one, so neither view carries the other corner's delays. The views
were not committed and were not checked against a top.

Sign-off of run 15
------------------

``signoff run signoff/lvcd.toml --record -j 8`` judged run 15 in full:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1619 s
   PASS  electrical   13 of 13 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 3135 s
   OPEN  routing      4 of 6 items passed, 5046 s
           fail rules/Metal_Spacing/M4: 4 ...
           fail rules/Rect_Only/M5: 6 ...
   OPEN  rtl          4 of 6 items passed, 1636 s
           fail registers: 5542 of 15233 registers' next states differ from the RTL
           fail macros: 1584 of 2146 macro inputs differ from the RTL
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_max_batch_latency_cycles: 21 (at most 20)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lvcd (not signed off): 25 passed; open: rtl, routing, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as on run 14, and the three open items are the pending rows ``lvcd:routing``,
``lvcd:rtl`` and ``lvcd:goals:bench_max_batch_latency_cycles``. The worst path of each kind, mode and
corner, from the slack check:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +12.0 ps, ``gen_lane[2].u_lane.u_input.first_length[3]`` to lane 2's queue macro ``wd_in[145]``
     - +28.9 ps, ``u_ingest.credits[8]`` to ``gen_lane[2].u_lane.u_input.credit_release[1]/SI``
   * - func, FF
     - +303.8 ps, ``m_axis_tready`` to ``u_packer.m_axis_tdata[22]``
     - +1.1 ps, ``s_axis_tdata[95]`` to ``u_ingest.u_search.entry_data[0][95]``
   * - shift, SS
     - +4,287.9 ps, ``rst_n`` to lane 5's clock gate enable
     - +28.9 ps, as in func
   * - shift, FF
     - +4,931.3 ps, ``u_apb.sample[97]`` to ``scan_lockup_0``
     - +1.1 ps, as in func

The worst setup path at SS runs from the lane's staged length through two 16-load nets and two hold
buffers into the queue macro, whose clock leads the register's by 122 ps. Slew peaks at 305.6 ps against
320 at SS, capacitance at 14.9 fF against 23.0. Power is 119.8 mW on the workload at TT and the static drop
1.19% on VDD and 1.09% on VSS, both estimates since the macro views are typical only. The routing check
reported last, 84 minutes into the run, and again found exactly the router's 10 markers.

Run 16, up to the global route
------------------------------

Run 16 is the first run from synthesis with the flow of commit "Next run from synthesis: keep both
registers of the 64 bit pairs that synthesis merged", started with ``make grt`` at 4 threads. It keeps
both registers of each merged pair, gives the clock trunk double spacing at the default width, and leaves
0.288 um (six M4 pitches) between the stacked queue macros. A first start with a gap of 0.27 um (one row)
was stopped during its global route, since that gap put every pin of the lower macros off the M4 track
grid. With 0.288 um a count of the macro pins against the M4 tracks of the floorplan found none off the
grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 8 to 14
     - Run 16
   * - Flip-flops at synthesis
     - 15,424
     - 15,488
   * - Cells at synthesis
     - 132,668
     - 133,114
   * - Outline
     - 323.352 x 215.568 um
     - 324.324 x 216.216 um
   * - Setup at global placement
     - -20.5 ps, TNS -1.3 ns (run 8)
     - -8.6 ps, TNS -79.1 ps
   * - Setup after the tree, placement parasitics
     - -81.8 ps, 526 endpoints (run 10)
     - -79.4 ps, 548 endpoints
   * - Hold buffers of the tree stage
     - 13,126 (run 10)
     - 12,881
   * - Hold buffers of the global route
     - 1,486 (run 14)
     - 2,299
   * - Global route overflow
     - 0 (run 14)
     - 0
   * - Global route wire length
     - 1,429,809 um (run 14)
     - 1,410,655 um
   * - Setup and hold of the written database, flow's report
     - -5.8 ps and +19.6 ps (run 14)
     - -10.1 ps on 5 endpoints and +19.6 ps
   * - Standard cells after the global route
     - 145,053 routed (run 14)
     - 144,797

The synthesis hook added exactly the 64 flip-flops. The placement of CI at 6 threads gave the same setup
figures as run 16's at 4. The global route took 80 minutes and 5.0 GB, and its heat map for the congestion
picture was not written (GUI-0072, "Routing Congestion" is not populated with data), so run 16 has no
congestion picture yet. Its detailed route, which must run alone, has not been started.

.. image:: r15_placement.png

The picture is drawn by ``scripts/layout_picture.py`` from the global route's database. Most cells of the
flat netlist carry no unit name and are drawn grey.
