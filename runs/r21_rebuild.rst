Run 21: run 20's base rebuilt from the committed files, and stepping B's patch and route mended
==============================================================================================

Run 21 builds the base from an empty build folder on a new machine of the same kind, with the
sources and flow settings of run 20 (the stages of the base have the same inputs; the only change
to a base stage input is that the route restore reads the router's marker reports through
``flow/eco/markers.py``, the same parser moved to a file of its own). ``make views NUM_CORES=8``
ran every stage from synthesis to the views, at eight threads as in run 20. Stepping B's patch and
route, which stopped on run 20, were changed first and tried on small cases.

The machine was slower than run 20's: the clock tree stage took 14 min 39 s (run 20: 9 min 39 s), the
global route 21 min 56 s (15 min 24 s), and the detailed route's first three passes about 40% longer.

Base: every stage equal to run 20
---------------------------------

The flow's own reports read the same figures as run 20 at each stage (func, SS setup and FF hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 21
     - Run 20
   * - clock tree (placement parasitics)
     - -2.9 ps, +10.6 ps, 133,971 cells
     - -2.9 ps, +10.6 ps, 133,971 cells
   * - global route (global-route parasitics)
     - +0.1 ps, +11.1 ps, 134,241 cells
     - +0.1 ps, +11.1 ps, 134,241 cells
   * - detailed route, violations after each pass
     - 47,612, 7,274, 5,772, 159, 1, 0 (2 h 41 min, 45.8 GB)
     - 47,612, 7,274, 5,772, 159, 1, 0 (1 h 37 min, 45.7 GB)
   * - post-route ECO
     - setup +12.7 ps and hold -10.6 ps after 21 threshold-voltage swaps; 13 hold buffers (5 min 12 s, 4.2 GB)
     - the same (3 min 39 s, 4.2 GB)
   * - repair route
     - 802 nets (63 to route, 675 held nets opened over their cells); 4,861 violations after the first pass
     - the same nets; 4,861, 194, 48, 2, 2 and 0
   * - final report (SPEF, propagated clocks)
     - not reached when this record was written
     - +10.3 ps, +7.9 ps, 134,254 cells

Every figure read equals run 20's, and the router's violation counts agree pass for pass, so the
committed files rebuild run 20's base, at eight threads, up to the repair route's first pass.

The repair route did not finish: 12 minutes into its second pass the kernel's out-of-memory killer
ended it at 46.4 GB resident (exit 137), while a rehearsal of CI (``.ci/run`` on a clean clone, with
``make -j2 ci NUM_CORES=3``) ran beside it. Run 20's repair route peaked at 46.8 GB alone, on a
machine of 47 GB, so this stage leaves no room for anything beside it, and little even alone. The
route restore, the final report and the views were not reached, and the views were not compared with
those kept in ``views/lvcd``.

Stepping B's patch: long nets of new cells buffered before the route
--------------------------------------------------------------------

On run 20, three of stepping B's new NOR2x1 cells drove six crossbar loads each over 70 to 100 um, which
left 18 slew violations and setup -90.3 ps after the route, and the post-route ECO's setup gate stopped
before the load splits that it had planned. The patch (``flow/eco/patch.py``) now reads
``report_check_types -max_slew -max_capacitance -violators`` at global-route parasitics after its first
timing of the new paths, and gives each net driven by a new cell that is over a limit a BUFx4 between
its driver and the centre of its loads, in up to three rounds, within the bound of 200 cells added.

Tried on this run's base global route (``build/lvcd/results/5_1_grt.odb``, two threads, while the
detailed route had not yet started), the patch read setup -218.8 ps over 69 endpoints, buffered 4 nets
in one round (setup -62.3 ps after it, no net of a new cell over a limit), and its setup repair reached
+0.6 ps; hold +16.6 ps; 172 cells added, none moved (322 s, 3.5 GB). That start is not a revision's
start (it has no detailed route), so these figures only show that the new step runs.

Stepping B's route: rounds that open the held nets at the markers
-----------------------------------------------------------------

On run 20, stepping B's detailed route, held to the nets that the patch opened, kept 420 markers in one
15 by 17 um box from its second iteration to its 64th, among cells that the patch had not touched. The
revision route (``flow/eco/route.py``) now runs at most three rounds of 24 iterations. After a round
with markers, the nets routed so far are held, the held nets with a wire within 1 um of a marker and the
nets that the markers name are opened, and the next round runs in a new OpenROAD process on the saved
database.

``make route-rounds-test NUM_CORES=2`` builds the stock flow's small design to its detailed route and
plants a case in it (``tests/cases/route_rounds.py``): one net without its wires, and a stray M2 wire on
a held net across that net's pins. Round 0 ended with 33 markers after 24 iterations (1,128 s), round 1
opened 302 nets, 301 of them held until then, and ended with none; 9 of the 129 nets still held were
changed by the router (PASS). Three cases run by hand with the same script and gates:

- the net opened and no stray wire: round 0 ended with 18 markers between held nets away from the opened
  net (end-of-line keep-out, spacing and shorts), round 1 opened 237 nets and ended with none. Holding
  every other net's wires is enough to leave markers that the router cannot clear, as on run 20;
- every net opened, none held: round 0 ended with no marker, and the test's first gate failed as it
  should;
- the planted case routed in one round of three iterations: 6 markers left, and the second gate failed
  as it should.

Stepping B and the flag revision
--------------------------------

Neither ran on this build. The base took about five hours from synthesis to the repair route's second
pass on this machine, so stepping B's patch, route and post-route ECO on the base's final database, and
the flag revision's on stepping B's, were not started before the repair route was killed.

What is open
------------

- Stepping B and the flag revision have no layout of the current RTL: their patch and route changes have
  run only on the base's global route (the patch) and on the small design (the route).
- The base rebuild is not recorded past the repair route's first pass; the repair route was killed for
  memory with CI beside it, and must run again alone (``make route`` runs the post-route ECO and the
  repair route again).
- The repair route's peak (46.4 to 46.8 GB at eight threads) is within 1 GB of the machine's memory.
- Why the router leaves markers between held nets whose wires nothing changed (18 on the small design,
  420 on run 20's stepping B) was not found; the rounds work around it by opening those nets.
