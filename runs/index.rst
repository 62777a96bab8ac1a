Runs
====

Timing is ``func`` at SS with placement parasitics (the flow's own report, ``flow/report_place.tcl``), before
any repair after placement, up to run 8, with the parasitics of the stage reached after that, and from the
sign-off command for run 12. The timing of runs 14 and 15 is the sign-off command's, which equalled the flow's own report within 0.1 ps. Area is standard cells and macros at the stage reached. Hold, overflow and DRC
are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - r01_eight_lanes.rst
     - uncommitted RTL, eight lanes
     - global placement
     - -270.7
     - -1252.0
     - not run
     - not run
     - not run
     - 37,781
   * - 2
     - r01_eight_lanes.rst
     - uncommitted RTL, eight lanes, SYNTH_ARGS = -noabc
     - global placement
     - -207.8
     - -603.0
     - not run
     - not run
     - not run
     - 38,355
   * - 3
     - r02_six_lanes.rst
     - commit "Add the ci target", six lanes
     - global placement
     - -215.1
     - -644.8
     - not run
     - not run
     - not run
     - 31,056
   * - 4
     - r03_lane_fences.rst
     - run 3 netlist, lane fences
     - stopped in global placement
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
   * - 5
     - r03_lane_fences.rst
     - run 3 netlist, lane fences, blockages lifted
     - crashed in global placement (RSZ-2008)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
   * - 6
     - r04_lane_timing.rst
     - commit "Restructure the lane's staging read"
     - global placement
     - -188.3
     - -73.2
     - not run
     - not run
     - not run
     - 31,835
   * - 7
     - r05_lane_paths.rst
     - commit "Shorten the lane's staging, search and prefix-sum paths"
     - global placement
     - -170.7
     - -17.7
     - not run
     - not run
     - not run
     - 31,785
   * - 8
     - r07_ingest_levels.rst
     - commit "Register the ingest's room levels"
     - global placement
     - -20.5
     - -1.3
     - not run
     - not run
     - not run
     - 32,064
   * - 9
     - r08_clock_tree.rst
     - run 7's placement, clock-tree hook tries
     - clock tree, nine tries
     - see record
     - see record
     - see record
     - not run
     - not run
     - not measured
   * - 10
     - r08_clock_tree.rst
     - run 8's placement, commit "Add the flow stages from detailed placement to GDS"
     - global route
     - -7.6
     - -0.01
     - +19.4 ps at FF
     - 0
     - not run
     - not measured
   * - 11
     - r09_detailed_route.rst
     - run 10's global route, jemalloc, 7 threads
     - detailed route, stopped in pass 1
     - not measured
     - not measured
     - not measured
     - 0
     - 62,319 after pass 0
     - not measured
   * - 12
     - r09_detailed_route.rst, r10_signoff.rst
     - run 10's global route, jemalloc, 11 threads, two passes
     - GDS and sign-off
     - -33.4
     - -1.11
     - +0.8 ps func at FF, -258.7 ps shift at SS
     - 0
     - 12,659 (router)
     - not measured
   * - 13
     - r09_detailed_route.rst
     - run 10's tree, global-route layer adjustments
     - global route, ended in repair
     - not measured
     - not measured
     - not measured
     - 0
     - not run
     - not measured
   * - 14
     - r13_route_layers.rst, r14_route_eco.rst
     - run 10's tree, layer adjustments, repair 20% under slew and capacitance limits
     - GDS and sign-off
     - -12.3
     - -0.27
     - +1.1 ps at FF, both modes
     - 0
     - 10 (router and sign-off)
     - not measured
   * - 15
     - r14_route_eco.rst
     - run 14's route, post-route ECO stage (72 threshold-voltage swaps)
     - GDS and sign-off
     - +12.0
     - 0
     - +1.1 ps at FF, both modes
     - 0
     - 10 (router and sign-off)
     - not measured
   * - 16
     - r14_route_eco.rst
     - kept registers, trunk at double spacing only, gaps between stacked macros
     - global route; detailed route stopped in its second pass
     - -10.1
     - -0.03
     - +19.6 ps at FF
     - 0
     - not run
     - not measured
   * - 17
     - r17_base.rst
     - staging depth of nine, fixed outline, SRAM clock windows, chains restitched along the tree, hold margin 11 ps
     - GDS, views and sign-off; post-route ECO of 25 swaps, one split scan-enable net and 8 delay buffers for hold; last fixes: one M3 wire moved off a corner-spacing marker, two LVT swaps; SIGNOFF PASS
     - +7.5
     - 0
     - +6.0 ps at FF, both modes
     - 0
     - 0 in sign-off after the last fixes (1 before them, 0 in the router)
     - 33,002 (18,047 cells, 14,955 macros)
   * - 18
     - r18_base.rst
     - RTL with the mended commit rule, run 17's flow without its last-fixes stage
     - detailed route with fill cells; post-route ECO's repair route left 61 markers; build lost before the route restore ended
     - +11.0 after the repair
     - 0
     - +3.7 ps at FF after the repair
     - 0
     - 61 in the repair route
     - 33,247 (18,292 cells, 14,955 macros)
   * - 19
     - r19_base.rst
     - run 18 again from an empty build; post-route ECO mends hold by threshold voltage first
     - GDS, views and sign-off; post-route ECO of 17 setup and 2 hold threshold-voltage swaps, no repair route; SIGNOFF FAIL on one clock pin's slew at TT (78.5 of 60 ps)
     - +12.5
     - 0
     - +9.2 ps at FF, both modes
     - 0
     - 0 in sign-off
     - 33,044 (18,090 cells, 14,955 macros)
   * - 20
     - r20_base.rst
     - run 19's placement; clock tree without the tree builder's obstruction handling
     - GDS, views and sign-off; post-route ECO of 21 threshold-voltage swaps and 13 hold buffers, repair route with no marker; SIGNOFF PASS, clock slew 46.9 of 60 ps
     - +10.3
     - 0
     - +7.9 ps at FF, both modes
     - 0
     - 0 in sign-off
     - 33,047 (18,092 cells, 14,955 macros)
   * - 21
     - r21_rebuild.rst
     - run 20's sources and settings, built from an empty folder on a new machine
     - repair route (first pass; killed for memory in its second with CI beside it); every figure read equal to run 20's
     - +0.1 at global route
     - 0
     - +11.1 ps at FF, global route
     - 0
     - 4,861 after the repair route's first pass
     - not read
   * - 22
     - own_checks.rst
     - run 21 again from an empty build folder; make views also writes the clock report
     - GDS and views, equal to run 20's; the sign-off command's read-back faults passed
     - +10.3
     - 0
     - +7.9 ps at FF
     - 0
     - 0 after the repair route
     - not read
   * - 23
     - r23_stepping_b.rst
     - stepping B's patch on run 22's final base; the revision route opens held nets beside new cells
     - GDS, views and sign-off of stepping B; 172 cells added, none moved; SIGNOFF PASS
     - +12.1
     - 0
     - +8.5 ps at FF, both modes
     - 0
     - 0 in sign-off
     - 33,055 (18,101 cells, 14,955 macros)
   * - 24
     - r24_flag.rst
     - the flag revision's patch on run 23's stepping B; slow new nets' drivers sized up within the bound
     - post-route ECO (setup -168.8 ps before, +12.0 ps by its estimate after 39 swaps and 5 sizes); repair route stopped a few minutes in
     - -168.8 on the extracted route, before the post-route ECO
     - -0.66
     - +4.1 ps at FF, before the post-route ECO
     - 0
     - 0 after the revision route
     - not read

The patch runs of the late changes on run 10's global route are recorded in r11_eco_patches.rst. The bench,
clock-tree, hold and unit records of run 17's changes are r17_bench.rst, r17_clock.rst, r17_hold.rst and
r17_units.rst, and the CI step times are in ci_time.rst.

The failures of run 12's ``rtl`` check and their cause, registers merged by synthesis, are recorded in
r12_register_merges.rst.

Run 3 also passed ``make check-floorplan`` (19 items) and ``signoff run signoff/lvcd.toml --early`` on the
placed database: lock, taps, constrained (19 items), exceptions (3) and sdc (21) passed in both modes, with
59,029 timed endpoints and 14 exceptions.

The project's own checks and where each was seen failing on a bad input are in own_checks.rst.

``.ci/run`` on a clean clone of commit "Run the floorplan, four-state and shift checks on the final
database in make signoff", with an empty HOME, passed in 41.5 minutes: the function checks (27 of 30
mutants, 20 of 20 in control logic, worst bench latency 17 cycles), the flow through global placement with
the same figures as run 8 (setup WNS -20.5 ps, TNS -1.3 ns), the floorplan check (20 items), ``signoff run
--early`` (constrained, exceptions and sdc passed) and the four-state simulation on the synthesized netlist.
With the function checks beside the flow (``make -j3 ci``), a clean clone of commit "Add the physical ECO flow
and the sign-off configurations of both late changes" passed in 44 minutes with the same placement figures, on a machine that ran run 12's
final report and both parts of its sign-off at the same time, so its time says nothing about an idle
machine. A clean clone of commit "Record runs 14 and 15 in full sign-off", the first with the kept
registers, the stack gap and the new bench, passed in 39 minutes (2,326 s) beside run 16's global route:
29 of 30 mutants, a global placement at setup WNS -8.6 ps and TNS -79.1 ps, the floorplan check with an
outline of 324.324 by 216.216 um and 8 chains of 1,936 flops, ``--early`` and the four-state simulation.
