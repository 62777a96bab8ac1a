Run 24: the flag revision on run 23's stepping B
================================================

Run 24 applies the flag revision's patch to run 23's final database of stepping B with
``make -o build/lvcd/results/6_final.odb -o build/eco/b/results/6_final.odb eco-b_flag NUM_CORES=8``,
the two final databases below held as they are (run 23's stepping B was built before the patch's
sizing step, which does not change stepping B's patch but changes the digest of its inputs).

Patch
-----

The functional patch is 23 gates larger than run 17's (157 against 134), since both revisions now
carry the map commit mend, and the patch's cell count reached the bound before its slew step:

.. code-block:: text

   [INFO ECO] functional patch: 157 gates, 31 registers added, 0 removed, 7 sinks changed, 6 inverted cuts
   [INFO ECO] cells added 197, removed 32, moved 0
   [INFO ECO] new paths at 88 endpoints: setup -39.3 ps, hold 15.1 ps
   [INFO ECO] slew round 0: 8 nets of new cells over a slew or capacitance limit: eco_b_flag_net_11, ...
   [ERROR ECO] 8 slew buffers would take the patch past 200 cells added

Where buffers would pass the bound, the patch now sizes up each such driver to the first size of its
own kind and threshold voltage with at least twice its drive, which adds no cell (commit "Patch: size up
the drivers of slow new nets ..."). Run again (5 min 45 s, 3.9 GB):

.. code-block:: text

   [INFO ECO] eco_b_flag_93: INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
   [INFO ECO] gen_lane\[3\].u_lane.overlong$_SDFF_PP0_: SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
   [INFO ECO] eco_b_flag_134: NOR2x1_ASAP7_75t_R -> NOR2x2_ASAP7_75t_R
   [INFO ECO] eco_b_flag_108: AO221x1_ASAP7_75t_R -> AO221x2_ASAP7_75t_R
   [INFO ECO] after slew round 0: 8 drivers sized up, 0 repair cells, setup -37.2 ps, hold 15.1 ps, 0 nets of new cells over a limit
   [ERROR EST-0104] inconsistent parasitics state
   [INFO ECO] repair_timing failed: EST-0104
   [INFO ECO] new paths still miss: setup -37.2 ps, hold 15.1 ps
   [INFO ECO] the patched database matches the revision at every sink
   [INFO ECO] cells added 197, removed 32, moved 0, 345 s, 3919 MB

The eight sized drivers are two inverters, a NOR2, an AO221 and four scan flops (lanes 2 and 3's
``overlong``, ``u_apb.clear_strobe`` and ``u_apb.clear_mask[3]``). The 197 cells are 31 flops, 157 gates
and 9 inverters. The patch's setup repair (``repair_timing`` held to the patch's cells) stopped with
EST-0104, in a first attempt that swapped the masters in odb and in a second with the resizer's
``replace_cell``, and a fresh ``estimate_parasitics -global_routing`` before a second call did not clear
it (a trial, not kept). Stepping B's patch on run 23, whose slew step inserted buffers, ran the same
repair without the error; the cause was not found. The new paths therefore go to the route 37.2 ps
short at global-route parasitics, and the post-route stage's threshold-voltage swaps are left to meet
them (run 17's flag revision went from -92.8 ps to +12.9 ps there).

Detailed route
--------------

The revision route opened 692 held nets beside the 166 new cells, with 7,454 nets to route and 127,898
held:

.. code-block:: text

   [INFO ECO] 7454 nets to route, 127898 routed nets held
   [INFO ECO] 692 held nets with a pin on a cell within 0.3 um of the 166 new cells are opened
   [INFO DRT-0199]   Number of violations = 17807.
   [INFO DRT-0199]   Number of violations = 1173.
   [INFO DRT-0199]   Number of violations = 688.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ECO] round 0: 0 markers after routing 8146 nets
   [INFO ECO] 13 of 127206 held nets rerouted by the router, 692 opened at markers, 0 markers left

It converged in one round, with no DRT-1231 stop (1 h 25 min, 44.4 GB peak at eight threads; the first
iteration alone took about 55 minutes).

Post-route ECO
--------------

On the extracted route the post-route stage read setup -168.8 ps at SS over 15 endpoints (TNS
-658.5 ps) and hold +4.1 ps at FF, with no slew or capacitance violation and no router marker. 39
threshold-voltage swaps and 5 sizes of another width (lane 3's ``u_decode.search_more[0]`` to ``[2]``
to SDFHx2, ``eco_b_flag_137`` to AO221x2 and ``eco_b_flag_71`` to NOR2x1p5) give setup +12.0 ps by the
stage's own estimate:

.. code-block:: text

   [INFO LVCD-ECO] after threshold voltage swaps: setup 12.0 ps (TNS 0.0 ps, 0 endpoints), hold 4.1 ps, 0 slew and 0 capacitance violations
   [INFO LVCD-ECO] the loads of 0 drivers are to be split and 0 pins take delay buffers, with a new route

The five cells of another width need the repair route (``flow/lvcd/route_repair.py``), which legalized
them and opened 1,104 nets (57 to route and 983 held nets over their cells). It was stopped a few
minutes in, since it takes 75 to 90 minutes at about 45 GB, and the final stage, views, sign-off and own
checks did not fit after it in the time set for this run. The patched global
route, the revision route and its fill (``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``) are
kept in the build folder; ``make -o build/lvcd/results/6_final.odb -o build/eco/b/results/6_final.odb
-o build/eco/b_flag/results/5_1_grt.odb eco-b_flag NUM_CORES=8`` goes on from the post-route stage.

What is open
------------

- The flag revision's repair route, final database, views, sign-off and own checks on the mended RTL
  have not run, so its last finished layout is still run 17's.
- The patch's setup repair stops with EST-0104 after sizing, for a cause not found.
- The patch ran with ``flow/eco/patch.py`` as at commit "Patch: size up the drivers of slow new nets
  ...", apart from one comment that was corrected after the run, so the digest of the patch's inputs
  no longer matches the kept result and make holds it with ``-o``.
