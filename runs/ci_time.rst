CI time
=======

CI runs ``make -j3 ci NUM_CORES=6`` on a clean clone with an empty HOME. The function checks start at
once beside synthesis, the four-state simulation runs beside the floorplan, and the floorplan check runs
beside ``signoff run --early``. Everything else is one chain: synthesis, floorplan, global placement, the
flow's placement report and the early run. That chain sets the CI time. The clean clones of commits
"Record runs 14 and 15 in full sign-off" (clone A) and "Record run 16 up to its global route" (clone B)
took 2,326 s and 2,384 s, against an aim of 1,200 s.

Steps
-----

The times of clones A and B are wall-clock times between the files that each step wrote, with the tools'
own figures for the parts of a step. The times after the change come from single steps at two threads on
a shared machine with a load of about 20, on commit "Staging depth of nine items" with the changes below.
Synthesis was not repeated for them, because its inputs have the same digest as in run 17, whose netlist
was used. Steps marked beside run in parallel with the chain and add nothing to the total.

.. list-table::
   :header-rows: 1

   * - Step
     - Clone A (s)
     - Clone B (s)
     - After, two threads (s)
   * - package installs
     - 0
     - 0
     - 0
   * - function checks, beside
     - 310
     - 326
     - 980
   * - design, bench, coverage, mutants, as the command reports them
     - 7, 53, 64, 310
     - 8, 52, 66, 326
     - 20, 197, 219, 976
   * - synthesis (of which ABC)
     - 489 (358)
     - 530 (395)
     - 632 (406) in run 17
   * - synthesized database and cell report
     - 31
     - 29
     - 22
   * - four-state simulation, beside
     - 85
     - 81
     - 60
   * - outline from the netlist
     - 3
     - 3
     - removed with the fixed outline
   * - floorplan, first step (of which stock metrics)
     - 333 (about 285)
     - 338 (about 290)
     - 52 (none)
   * - macros, taps and power grid
     - 64
     - 67
     - 51
   * - placement without pins, pin placement
     - 43
     - 41
     - 31
   * - global placement (of which the placer)
     - 1,110 (812)
     - 1,108 (824)
     - 1,112 (1,043)
   * - cell report and the flow's placement report
     - 52
     - 56
     - 77
   * - floorplan and scan check, beside the early run
     - not timed
     - 8, later on its databases
     - 11
   * - ``signoff run --early``
     - 199
     - 212
     - 516
   * - total
     - 2,326
     - 2,384
     - about 1,880 expected at six threads

The lock check was not applicable in either clone, because a bare clone has no locked limits beside it
to compare.

Cause
-----

The stock flow ends its floorplan and its global placement with a metrics report (timing, unconstrained
paths, slew, capacitance and power) in ``2_floorplan_final.rpt`` and ``3_global_place.rpt``. No check
reads either file, and at about 134,000 cells the power report alone takes minutes. The stages after
global placement already skip it. Run 17 built both steps with the report at four threads, and the same
steps without it at two threads wrote the same databases:

.. code-block:: text

   2_1_floorplan                    352           1296 9b623fcf069de358b32a    run 17
   2_1_floorplan                     49           1262 9b623fcf069de358b32a    without the report
   3_3_place_gp                    1432           2458 33b30b420ae606c7da65    run 17
   3_3_place_gp                    1110           2505 33b30b420ae606c7da65    without the report

Outside the placer and its parasitic estimate, the global placement step took 40 s without the report,
256 s in clone B and 305 s in run 17. The report therefore cost about 215 s there and about 290 s in the
floorplan.

Fix
---

The ``ci`` target exports ``SKIP_REPORT_METRICS = 1`` to every stage that it builds. The CI-only steps
(``function``, ``check-floorplan``, ``early``, ``fourstate``) each write their wall-clock time to
``build/lvcd/logs/STEP.time`` beside the flow's logs, so that the next record can take every time from
one run. The CI script no longer installs rsync, which nothing uses, and it also checks for ``vvp``.

The thread count does not change the placed database. Run 16 at four threads and both clones at six
wrote the same ``3_3_place_gp.odb`` (66b0b835daa64939937d), and run 17 at four threads matches the
steps above at two. CI keeps six threads.

What is left
------------

The chain after the fix is about 1,880 s (clone B's 2,384 s less the two reports and the outline step),
so the aim of 1,200 s is still missed. Synthesis (ABC alone
358 s and 395 s, on one thread) and the placer (812 s and 824 s at six threads) make up most of it, and
faster settings for either would change the design that CI checks. Two smaller items lie in the
placement rules, outside the CI targets. The flow's placement report runs inside the global placement
rule, so the checks after it wait about 55 s for it. The stock macro placement, placement without pins
and pin placement steps leave the database unchanged in every run and cost about 60 s.

A clean clone with these changes has not been timed as a whole.

The floorplan check fails on the placed database of commit "Staging depth of nine items":

.. code-block:: text

   FAIL utilization: 46.40% of the core at synthesis (target 46.0%)

With the ninth staging item the fixed outline is filled 0.40 points above the target, and the check
allows 0.25, so CI fails on that commit whatever its time.

Clean clone after the change
----------------------------

A clean clone of commit "Hand-off: one common sign-off file for the three configurations", with the
changes above and the staging depth of nine, passed ``.ci/run`` with an empty HOME in 1,677 s, on a
machine that ran one clock-tree trial beside it. Its steps took: synthesis 548 s, floorplan 42 s,
global placement 709 s, the function checks 328 s beside the flow (bench 64 s, coverage 78 s, mutants
324 s), the four-state simulation 75 s beside the floorplan, the floorplan check 9 s and ``signoff run
--early`` 203 s. Synthesis, global placement and the early run are 1,460 s of the chain, so the aim of
1,200 s is not met. Cutting it further would change the synthesis or placement settings, and with them
the design that CI checks.

A clean clone of commit "Specification: macro positions of run 17 in the fixed outline" passed in 1,500 s
with nothing else running but a small fault run. Synthesis took 397 s, global placement 741 s and the
early run 178 s, and the function checks 264 s beside the flow (bench 46 s, coverage 56 s, mutants
262 s, as the command reports them).

A clean clone of commit "Bench: the catch-up passes release the column stream from the first eight slow
rows" passed in 2,300 s beside run 17's detailed route, which held 8 threads and up to 45 GB, so its time
says nothing about an idle machine.

A clean clone of commit "Run 17 record: the congestion map's colour steps as the script draws them"
passed in 2,066 s beside the post-route repair of run 17.

A clean clone of commit "Post-route repair and ECO patch: nets with a non-default rule are always routed
again" passed in 1,828 s, its first 15 minutes beside the post-route stage's extraction and the repair's
preparation, and the rest beside the repair route.

A clean clone of commit "README: the repair route's M1 figure named as metal spacing" passed in 2,004 s
with no other run on the machine.

A clean clone of commit "Views of run 17's final database: LEF and both Liberty views kept; the rtl,
routing and rebuilt rows leave the pending list for the sign-off run" passed in 1,659 s beside the
sign-off run of run 17 (8 threads). The function checks took 296 s, the four-state simulation 81 s, the
floorplan check 9 s and ``signoff run --early`` 200 s.

A clean clone of commit "Scripted stage after the post-route ECO: the nets at sign-off's corner-spacing
marker routed again on the routed database, the trunk's rule off for the route, checked before and after
by the router's checker" passed in 1,935 s, its first ten minutes beside a 4-thread run of the post-route
stage on a scratch folder; global placement took 802 s there.

A clean clone of commit "Post-route ECO repair: new buffers are numbered on from those that the block
already has, ..." passed in 2,047 s beside the own checks and the first sign-off run of the mended
route (8 threads). A clean clone of commit "Records: stepping B routed on the mended base (3,461 nets,
88 min, no violation) and its repair's stop on a taken name; integration notes read the Liberty views
of run 17" passed in 2,093 s beside the second sign-off run (8 threads).

A clean clone of commit "Stepping B bench: round-robin passes at both parities of the bank gap, ..."
passed in 1,598 s beside the flag revision's detailed route and its post-route ECO stage (8 threads).

A clean clone of commit "Shift constraints: the flag revision's clear handshake and lane flags ..."
passed in 1,814 s beside the flag revision's sign-off runs. ``signoff run --early`` on the base gave the
same 16 exceptions and 866 excepted endpoints as before the change.

A clean clone of commit "Design review: the bench's mutant and coverage figures brought to the mended
RTL's draw" was stopped after 20 minutes beside run 18's detailed route, when the router held 43 GB and
the machine had 1 GB free; its function checks had passed. A second clean clone of the same commit
passed in 1,937 s with nothing else running.

A clean clone of commit "Route stage after the post-route ECO: ..." with an empty HOME passed in 1,855 s,
beside the route restore stage of run 18 (8 threads).

On a new machine of the same kind, a clean clone of commit "Run 18 record: the tiled route restore's
first four rounds ..." with an empty HOME passed in 1,083 s at the lowest scheduling priority, beside
run 19's placement, clock tree and global route (8 threads). A clean clone of commit "Run 19 record:
run 18's flow again from an empty build ..." passed in 1,144 s with nothing else running.

A clean clone of commit "Run 20 record: detailed route clean after five passes; ..." with an empty HOME
passed in 1,060 s at the lowest scheduling priority, beside run 20's final stage and its sign-off run.
A clean clone of commit "Run 20 record: stepping B's route on run 20 stopped in its post-route ECO ..."
passed in 1,096 s with nothing else running.

On a new, slower machine of the same kind, a clean clone of commit "Run 21 record: run 20's base rebuilt
from an empty build folder ..." with an empty HOME passed in 1,812 s with ``.ci/run``'s make line
lowered to ``make -j2 ci NUM_CORES=3`` (to leave memory for run 21's repair route, which was killed for
memory all the same 10 minutes in); the CI line itself, ``make -j3 ci NUM_CORES=6``, was not timed on
this machine.
