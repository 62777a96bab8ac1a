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
