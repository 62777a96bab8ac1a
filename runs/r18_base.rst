Run 18: the mended commit rule, from synthesis
==============================================

Run 18 lays out the RTL of commit "Map commit: the core copies a commit whenever it first sees the
request, ...", whose only change against run 17 is the copy condition of the map commit in
``lvcd_ingest_extract.sv`` (a copy no longer waits for a held next map to be applied, and it replaces
that map). The flow is run 17's with the last-fixes stage taken out of the build, because its list names
nets and points of run 17's route. The run was started from an empty build folder with
``make synth floorplan place resize cts grt NUM_CORES=8``, all stages at 8 threads (run 17 ran its
placement at 4).

Sources
-------

``signoff run signoff/lvcd.toml --only lock,design,bench,coverage,mutants -j 5`` on commit "Bench:
test=commit now commits again after APB resets ..." passed every check: bench 16 of 16 items, coverage 3
of 3, and mutants 30 of 30 in the default draw and 19 of 20 in the control draw, with 16 bytes and 4
values a cycle and a batch latency of 19 cycles. The mended RTL gives a new draw. Its survivor is:

.. code-block:: text

   note: survivor 109 (control): rtl/lvcd_lane_queue.sv:147: gen_lane[2].u_lane.u_queue.holding stuck at 0 in 'read_pending || holding', in the logic of gen_lane[2].u_lane.u_queue.queue_busy

The mutant drops ``holding`` from lane 2's clock gate enable, which differs from the design's only in a
cycle where the queue holds unread bytes and no other term keeps the gate open. A lane queue holds bytes
only of a batch that is in the batch FIFO with that lane enabled, so ``lane_in_flight`` is 1 in every such
cycle: the slot that opens a batch is pushed before any of its items reaches a queue, and the packer pops
the entry only after reading the lane's last word, which needs every byte of the batch to have been
read. A monitor in a scratch copy of the lane counted the cycles in which the two enables differ. It
counted none over the 12 bench runs and 40 more random seeds of the base, and the 12 runs of each
revision, and it counted 2 to 116 a run with lane 2's ``lane_in_flight`` tied to 0. The mutant applied by
hand passed all 12 runs. It is argued equivalent and listed in ``signoff/pending``
(``bench_mutant_queue_holding``), with no formal proof of the invariant.

Synthesis and placement
-----------------------

.. code-block:: text

   class           cells     area_um2
   flops           15806       4609.0
   logic           94430      10308.3
   buffers         17146       1259.1
   inverters        8512        372.6
   macros             10      14954.5
   total          135911      31505.2

Synthesis gives 725 more cells than run 17's (135,186) for a change of two terms, which is the spread of
ABC's mapping rather than the change itself. The floorplan check reads 46.51% utilization of the fixed
core, and every floorplan and scan item passes (8 chains of 1,975 or 1,976 flops). ``signoff run
--early`` on the placed database passed placement, constrained (19 items), exceptions (3) and sdc (21),
and the four-state simulation of the synthesized netlist passed.

Global placement read setup -57.5 ps (TNS -2.99 ns) on 132 endpoints, 130 of them inside the ingest, where
run 17 read -91.2 ps in lane 0's decoder. After resizing and detailed placement the worst path, -21.5 ps
over 56 endpoints, runs from the rows stage's skid copy to the extraction stage's active map through the
swap enable, and hold was +1.4 ps at FF.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0076] restitched 15806 flops with 15797 links within a domain, 10537 across leaf nets before and 1756 after, 2520 capturing late before and 140 after
   [WARNING FLW-0047] gen_lane\[0\].u_lane.u_queue.u_sram.u_macro: lead window is empty, 28.9 to -5.5 ps, so the lead is held at 28.9 ps
   [WARNING FLW-0047] gen_lane\[5\].u_lane.u_queue.u_sram.u_macro: lead window is empty, 34.0 to -18.4 ps, so the lead is held at 34.0 ps
   mode func, placement parasitics, propagated clocks
   setup slow: worst -2.9 ps, total -6.2 ps, 4 failing endpoints
   hold fast: worst 10.6 ps, total 0.0 ps, 0 failing endpoints

The stage took 13.5 minutes and inserted 1,782 hold buffers (run 17: 2,521). The leads on the tree's
discrete taps are, for each macro, lane queues 0 to 5: 21.6, 16.4, 41.7, 34.6, 30.2 and 36.2 ps, and
column banks 0 to 3: 20.4, 27.3, 49.5 and 22.5 ps. The clock report judges them on the extracted route.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              786328        378972           48.20%             0 /  0 /  0
   M3             1297580        500180           38.55%             0 /  0 /  0
   M4             1164054        494277           42.46%             0 /  0 /  0
   M5             1766550        284680           16.12%             0 /  0 /  0
   M6             1298500        313043           24.11%             0 /  0 /  0
   M7             1402298         19085            1.36%             0 /  0 /  0
   Total          7715310       1990237           25.80%             0 /  0 /  0

   mode func, global_routing parasitics, propagated clocks
   setup slow: worst 1.0 ps, total 0.0 ps, 0 failing endpoints
   hold fast: worst 11.0 ps, total 0.0 ps, 0 failing endpoints
   standard cells 134216, of which buffers 14097

The repair on the global route's parasitics started from -91.8 ps over 794 endpoints, resized 30 cells
and added 163 buffers for slew, resized 97 cells (72 of them threshold-voltage swaps) and added 32
buffers for setup, and added 107 hold buffers (run 17: 381). The stage took 24 minutes and 4.9 GB. The
worst path of the ``clk`` group runs from lane 0's staging length through its decoder's adder chain to
a decode buffer register, and the worst of all is the ``rst_n`` input's 1.0 ns path delay with 226.9 ps
to spare.

.. list-table:: Runs 17 and 18 at the global route
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - setup WNS, flow report (ps)
     - -3.0
     - +1.0
   * - hold at FF, flow report (ps)
     - +11.0
     - +11.0
   * - hold buffers, tree and global route
     - 2,521 and 381
     - 1,782 and 107
   * - standard cells
     - 134,181
     - 134,216
   * - overflow
     - 0
     - 0

.. image:: r18_placement.png

The picture is drawn by ``scripts/layout_picture.py`` from the global route's database. The ingest (blue)
lies in two parts, one along the south edge west of the column macros and one above the column macros
beside the crossbar (cyan). Which of its stages lie in each part was not read.

Detailed route
--------------

The detailed route ran at 8 threads (``make build/lvcd/results/5_3_fillcell.odb NUM_CORES=8``) and ended
with no violation after 2 hours 41 minutes, pin access included. The router held up to 44.7 GB. For 20
minutes of its first pass a clean-clone CI run went on beside it, and with 1 GB left free that run was
stopped to keep the router alive.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations after the pass, run 18
     - 47,750
     - 7,159
     - 5,793
     - 207
     - 0
   * - Minutes, run 18
     - 45.8
     - 51.5
     - 33.7
     - 16.3
     - 1.5
   * - Violations after the pass, run 17
     - 48,039
     - 7,010
     - 5,694
     - 217
     - 7

Post-route ECO
--------------

``make route NUM_CORES=8`` (started 02:24 on 12-29, alone on the machine) timed the extracted route with
fill cells: setup -19.7 ps at SS (TNS -40.9 ps, 6 endpoints), hold -0.7 ps at FF, no slew or capacitance
violation, and no router marker. Seventeen threshold-voltage swaps took setup to +12.5 ps (TNS 0), and
three endpoints under the hold floor took a delay buffer each (stage 4 minutes 48 seconds, 4.1 GB):

.. code-block:: text

   [INFO LVCD-ECO] hold: u_packer.slot_valid\[1\]$_SDFF_PP0_/D at -0.7 ps, setup 249.9 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_packer.slot_valid\[0\]$_SDFF_PP0_/D at 0.3 ps, setup 313.9 ps, takes 1 buffers
   [INFO LVCD-ECO] hold: u_ingest.u_search.entry_keep\[0\]\[12\]$_DFFE_PP_/D at 1.9 ps, setup 316.4 ps, takes 1 buffers
   [INFO ECO] 2506 held nets pass over the cells of the 99 nets to be routed and are opened
   [INFO ECO] 17 threshold voltage swaps, 3 new buffers (3 for hold), 2605 nets to route
   [INFO ECO] after the repair: setup 11.0 ps, hold 3.7 ps, 0 slew and 0 capacitance violations, 9357 s, 45762 MB

The 99 nets are those of the new buffers and swapped cells and every net with a non-default rule (the
clock tree). The repair route did not converge: its violations after each reported pass were 11,571, 796, 401,
13, 8 and 8, then 4 for seven passes, then rose through 12, 11, 42, 66 and 74 and ended at 61 after the
64th iteration (2 hours 36 minutes in all, 46.9 GB resident, its first two passes 39 and 43 minutes). The markers
lay in one place, lane 4's decoder buffer registers at x 240 to 252 um, y 69 to 82 um, on M2 to M4 (37
end-of-line keep-out, 10 shorts, 6 end-of-line spacing, 5 metal spacing, 3 cut spacing), among lane 4's
clock leaf nets, which the repair routes again. The full route had routed the same place with no marker.

Route restore
-------------

A new stage (``flow/lvcd/route_restore.py``, commit "Route stage after the post-route ECO: ...") gives
nets that the repair routed again, with their pins and cells unchanged, their wires of the full detailed
route back, starting at the markers. The router's checker (``drt::check_drc``) reports markers in the full
route too, which its router did not count (257 in the 5,438 um2 box of the first round, 172 of them
end-of-line keep-out), so a marker counts only where the full route has none of its kind, nets and
place. Each changed net that a counted marker names is given back in the next round.

Two first versions were stopped: one that closed the set by nearness alone (0.2 um) reached a net whose
old wire passes the new delay buffer ``eco_hold_1_0`` and stopped, and one that counted every marker of
the checker did not converge (1,492 markers in its first round).

.. code-block:: text

   [INFO ECO] the repair route left 61 markers
   [INFO ECO] the repair changed the wires of 2827 nets, 6 of which cannot take their old wire back
   [INFO ECO] 157 changed nets lie at the markers

The rounds of the version that gave back only nets named beside a net given back (sequential checks,
started 06:15 without a CI run beside it):

.. list-table::
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Nets given back
     - 157
     - 504
     - 1,014
     - 1,219
     - 1,281
     - 1,293
     - 1,296
   * - Checker box, um2
     - 5,438
     - 15,213
     - 15,534
     - 18,033
     - 18,033
     - 18,033
     - 18,033
   * - Markers not in the full route
     - 1,287
     - 2,872
     - 867
     - 178
     - 45
     - 19
     - 16

It was stopped in round 8: of round 6's 19 markers, 10 named no net given back (single-net end-of-line
keep-out and spacing markers on M2 at x 158 to 171 um, a short at (202.1, 122.3) um, markers on M4 at
(251.4, 149.1) um), which that rule could never take back. The rule now gives back every changed net
that a counted marker names. Run with the checks of both databases at once, the stage lost a check to
the machine's memory limit in round 2 (each check held 24 GB over 15,000 um2); run one check at a time
beside a clean-clone CI run, round 4's check held 43.5 GB and was killed the same way. The checks now
cover 40 um tiles that overlap by 2 um. That version was started at 07:01 and its rounds went:

.. code-block:: text

   [INFO ECO] round 1: 157 nets given back, 6 checker tiles over 5866 um2, 1275 markers not in the full route, 1232 naming a net given back, 356 more changed nets named
   [INFO ECO] round 2: 513 nets given back, 12 checker tiles over 16447 um2, 2863 markers not in the full route, 2833 naming a net given back, 517 more changed nets named
   [INFO ECO] round 3: 1030 nets given back, 12 checker tiles over 16781 um2, 781 markers not in the full route, 780 naming a net given back, 198 more changed nets named
   [INFO ECO] round 4: 1228 nets given back, 16 checker tiles over 19685 um2, 173 markers not in the full route, 170 naming a net given back, 62 more changed nets named

Round 5 was running when the session's results were committed (a round takes 5 to 15 minutes, longer
where the tiles change and the full route is checked again), so the stage has not ended on this route
and ``5_route.odb`` is still the repair's result with its 61 markers.

End of run 18
-------------

Run 18's build folder was lost with its machine while the route restore's fifth round ran, so the stage
never ended on this route, and no marker-free ``5_route.odb``, final database, views or sign-off of run
18 exist. Run 19 (runs/r19_base.rst) repeats the same flow from an empty build folder; its figures
equal run 18's up to the end of the detailed route, and its post-route ECO, which now mends hold by
threshold voltage before it places a buffer, needs no repair route. The routed database with fill cells
(``5_3_fillcell.odb``) of run 18 was timed only by the post-route ECO, and no congestion or routing
picture was drawn for this run.
