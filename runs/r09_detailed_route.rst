Runs 10 to 13: detailed route
=============================

Runs 10 to 12 routed run 10's global-routed database (run 8's placement, commit "Add the flow stages from
detailed placement to GDS") in detail with the stock ``detailed_route`` settings of the flow. Run 13 repeated
run 10's global route with other layer adjustments to find where the detailed router's violations come from.
Runs 11 to 13 were started by hand with the commands of ``make route`` and ``make grt`` in a scratch folder,
because their settings differ from the committed ones (thread count, iteration limit, the allocator).

Memory
------

The router's memory rises with each batch of workers and, under the default allocator, never falls back.
Run 10 (8 threads) held 16 GB at 10% of its first pass and 45.7 GB at 90%, on a machine of 47 GB, and was
stopped there. With jemalloc preloaded (run 11, 7 threads) the same pass rose to between 24 and 45 GB within
each batch and fell back to 5 to 10 GB between batches:

.. code-block:: text

       Completing 20% with 0 violations.
       elapsed time = 00:10:02, memory = 29601.56 (MB).
       Completing 30% with 13372 violations.
       elapsed time = 00:13:01, memory = 8249.70 (MB).
   [INFO DRT-0267] cpu time = 08:33:35, elapsed time = 01:18:56, memory = 4805.64 (MB), peak = 45459.45 (MB)

A trial with ``glibc.malloc.arena_max=2`` took over twice as long for pin access and was stopped. ``make route``
now preloads jemalloc (Debian package libjemalloc2) and fails when it is missing. The peak stays near the
machine's size, so the detailed route must run alone.

Violations
----------

Run 11 finished its first pass with 62,319 violations after 79 minutes and was stopped 24 minutes into the
second, at 47,730. Run 12 (11 threads, ``DETAILED_ROUTE_END_ITERATION = 1``, which runs passes 0 and 1)
repeated the first pass exactly, 62,319 violations, and ended its second with 12,659, after 1 hour 43 minutes of
routing and a peak of 46.6 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12659.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    136      0     46      0     30      0
   EOL                  0   1389      0    158      0     93      0      4      0      4
   Metal Spacing       96    265      0   1410      0     73      0      7      0      7
   Recheck             21    400      0    317      0     40      0      0      0      0
   Rect Only            0      0      0      0      0      0      0     33      0      3
   Short                0    687     13    288      0     92      0      2      0      0
   eolKeepOut           0   6105      0    513      0    397      0     18      0     12

.. list-table::
   :header-rows: 1

   * - Figure
     - After pass 0
     - After pass 1
   * - Violations
     - 62,319
     - 12,659
   * - of them on M2
     - 45,494
     - 8,846
   * - Wire on M2, M3, M4 (um)
     - 271,187, 395,060, 307,787
     - 263,483, 393,227, 312,364
   * - Wire on M5, M6, M7 (um)
     - 94,320, 86,148, 6,903
     - 94,931, 86,804, 6,878

Seven of ten violations lie on M2, most of them end-of-line keep-outs between wire ends at the cells' pins.
The global route of run 10 gave the detailed router that load: with the platform's flat adjustment of 0.25 it
used M2 to 39%, M3 to 35% and M4 to 32% of their resources, and M7 to 0.5%.

Run 13 set the adjustments to 0.55 on M2, 0.45 on M3, 0.35 on M4 and 0.15 on M5 to M7 in the global-route hook.
Its global route, again without overflow, moved a third of the M2 demand and a fifth of the M3 demand upwards:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 10 demand
     - Run 13 demand
     - Run 13 usage
   * - M2
     - 558,218
     - 372,711
     - 47.5%
   * - M3
     - 670,633
     - 532,129
     - 41.3%
   * - M4
     - 458,374
     - 481,836
     - 41.6%
   * - M5
     - 154,702
     - 292,004
     - 16.6%
   * - M6
     - 136,919
     - 282,953
     - 21.9%
   * - M7
     - 5,837
     - 16,954
     - 1.2%

Run 13 ran beside run 12 with the lower claim on memory and was ended by the kernel in the repair after
routing, so its timing and its detailed route are not known. Whether the shift to M5 and M6 shortens the detailed
route is the next run's question.

Not done
--------

Run 12 stopped after two passes by its setting, so its database keeps 12,659 violations. It was finished with
fill, the final report and GDS to let the sign-off command judge every other class of fault on a whole layout.
