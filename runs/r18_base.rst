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

Not run yet
-----------

The routed database with fill cells (``5_3_fillcell.odb``) was not timed. The post-route ECO, the final
database, the views, the sign-off run, the project's own checks and both late changes on this route have
not run. No congestion picture was drawn for this run.
