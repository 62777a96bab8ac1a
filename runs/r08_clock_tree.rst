Runs 9 and 10: legalization, clock tree and global route
========================================================

Run 9 took run 7's placed database through ``make resize`` and ``make cts`` at ``NUM_CORES=6`` nine times
while the clock-tree hooks were written. Run 10 took run 8's placed database (commit "Register the ingest's
room levels") through ``make resize``, ``make cts`` and ``make grt`` with the hooks of commit "Add the flow
stages from detailed placement to GDS", at 4 threads for the first two stages and 6 for global route.

Legalization
------------

The first detailed placement ran 42 minutes and failed:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.   (6,369 cells not placed)

Every unplaced cell lay in the south-west, under the 45% density limits that the floorplan puts over the
ingest and the register file. The legalizer takes such a partial blockage for a full one, and its search
over the whole window for each of those cells is also what made it slow. The limits only steer global
placement, so ``flow/lvcd/dpl_pre.tcl`` now removes them once the cells are spread. Detailed placement then
took 129 s. After it, run 10 read -19.0 ps of setup at SS and +1.2 ps of hold at FF with ideal clocks.

SRAM clock pins
---------------

``flow/lvcd/cts_pre.tcl`` takes the ten macro clock pins off before the tree is built, and
``flow/lvcd/cts_post.tcl`` hangs each on the register tree at the net whose arrival lies nearest 60 ps ahead
of the registers that drive the macro's inputs, through a buffer of its own. The tries of run 9:

.. list-table::
   :header-rows: 1

   * - Try
     - Hook
     - Lead at SS, column banks 0 to 3 (ps)
     - Lead at SS, lane queues 0 to 5 (ps)
     - Outcome
   * - 1
     - nearest arrival, wire delay estimated
     - bank 2 on the trunk, 197
     - not measured
     - stopped before repair
   * - 3
     - best of three measured candidates, no trunk net
     - 61, 55, 47, 68
     - 42, 11, -10, 0, 13, 63
     - hold repair went round at -47 ps on lane 2's ``wd_in[69]``, 5,594 buffers
   * - 6
     - buffer halfway to the macro behind tree buffers
     - 55, 63, 74, 71
     - 65, 44, -10, 0, 13, 47
     - the same, 10,840 buffers
   * - 7
     - chain of BUFx12 at most 25 um apart to each macro
     - 67, 48, 59, 73
     - -2, -39, -62, -59, -42, 50
     - hold on the macro inputs converged (TNS -42.8 to -1.8 ns)

The lane queues are the hard case. The tree builder puts each lane's clock gate at the root of its gated
tree, about 150 um from the queue macro, and the gate output is the earliest point of that lane's clock.
With one buffer at the gate, the macro clock ran through about 100 um of wire with a 345 ps slew and was
late at FF, where the registers speed up, so lane 2's write data missed hold by 57 ps while the same path
had only 63.5 ps of setup slack at SS: no hold buffer fitted, and the repair went round. A chain of
buffers scales with the corner like the registers, so hold converged, but the lanes' macro clocks now lag
rather than lead. Moving the gate before the tree was tried and had no effect, because the tree builder
moves it again.

Run 10 used the hook of try 6. Its tree stage took 26 minutes (peak 2.7 GB) and inserted 13,126 hold
buffers:

.. code-block:: text

   mode func, placement parasitics, propagated clocks
   setup slow: worst -81.8 ps, total -23232.8 ps, 526 failing endpoints
   hold fast: worst -21.8 ps, total -4084.1 ps, 421 failing endpoints
   standard cells 141904, of which buffers 24530

The worst setup path runs from lane 2's ``take_second`` into its queue macro's ``addr_in[4]``: the macro
clock leads that register by 134 ps, twice the target, and the 890 ps of address logic does not fit. The
worst hold path is a scan hop from lane 0's gated tree into the ingest (``extract_valid/SI``).

Global route
------------

Run 10's global route had no overflow on any layer, with 22.9% of the routing resources used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1418873        558218           39.34%             0 /  0 /  0
   M3             1891093        670633           35.46%             0 /  0 /  0
   M4             1453351        458374           31.54%             0 /  0 /  0
   M5             1557576        154702            9.93%             0 /  0 /  0
   M6             1132643        136919           12.09%             0 /  0 /  0
   M7             1212639          5837            0.48%             0 /  0 /  0
   Total          8666175       1984683           22.90%             0 /  0 /  0

Routing itself took 7 minutes, and the whole stage 82 minutes (peak 4.6 GB), most of it in the repair
after routing. Its hold repair stayed at -32.6 ps on one scan hop
(``gen_lane[0].u_lane.u_decode.fifo_data[161]/SI``) for about 1,000 iterations with TNS held at -483 ps,
and then cleared it. The antenna check found no violation.

.. code-block:: text

   mode func, global_routing parasitics, propagated clocks
   setup slow: worst -7.6 ps, total -10.8 ps, 3 failing endpoints
   hold fast: worst 19.4 ps, total 0.0 ps, 0 failing endpoints
   standard cells 145110, of which buffers 27733

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10, detailed placement
     - Run 10, clock tree
     - Run 10, global route
   * - Setup WNS at SS
     - -19.0 ps
     - -81.8 ps
     - -7.6 ps
   * - Hold WNS at FF
     - +1.2 ps
     - -21.8 ps
     - +19.4 ps
   * - Standard cells
     - 125,745
     - 141,904
     - 145,110
   * - Buffers
     - 9,660
     - 24,530
     - 27,733

The tree and the hold repair added about 19,000 cells, most of them hold buffers, which is the
7,000 to 13,000 cells that the design review expected for the macro inputs and more.

Detailed routing started from this database at 8 threads and was stopped in its first iteration. Its
last progress lines before the stop were:

.. code-block:: text

   Completing 30% with 13372 violations.
   elapsed time = 00:11:23, memory = 35141.50 (MB).
   Completing 40% with 13372 violations.
   elapsed time = 00:18:18, memory = 35216.08 (MB).

At 35 GB for 8 threads, detailed routing of this block must run alone on this machine. It is to be run
again from run 10's global-route database. Run 9's last try, with the chains of macro clock buffers,
also reached global route without overflow and was stopped in detailed routing. Not checked yet:
detailed routing, DRC, extraction and every sign-off check on a routed database.
