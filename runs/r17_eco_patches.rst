Run 17: patch runs of both late changes on the global route
===========================================================

Both patches were run with the project's netlist patch (``flow/eco/patch.py``, make targets of
``eco/layout.mk``) on run 17's global route rather than on a routed base, which does not exist yet, to
count the cells that each adds before the routed run. The commands were, in a worktree of commit "Clock
tree: each SRAM clock hung in a lead window" with run 17's build:

.. code-block:: text

   make build/eco/b/results/5_1_grt.odb ECO_START_b=build/lvcd/results/5_1_grt.odb NUM_CORES=2
   make build/eco/b_flag/results/5_1_grt.odb ECO_START_b=build/lvcd/results/5_1_grt.odb \
     ECO_START_b_flag=build/eco/b/results/5_1_grt.odb NUM_CORES=2

Stepping B:

.. code-block:: text

   [INFO ECO] functional patch: 126 gates, 1 registers added, 0 removed, 66 sinks changed, 5 inverted cuts
   [INFO ECO] u_ingest.group_partial$_SDFF_PP0_ on the clk tree, chain 3 after u_ingest.u_rows.skid\[103\]$_DFFE_PN_
   [INFO ECO] new paths at 69 endpoints: setup -112.6 ps, hold 18.6 ps
   [INFO ECO] the patched database matches the revision at every sink
   [INFO ECO] cells added 132, removed 86, moved 0, 202 s, 3516 MB

The repair resized two cells and left the new paths at +15.3 ps of setup.

The flag revision, on stepping B's patched global route:

.. code-block:: text

   [INFO ECO] cells added 174, removed 6, moved 0, 210 s, 3534 MB
   [INFO ECO] new paths at 87 endpoints: setup -101.9 ps, hold 17.7 ps

Its repair left the new paths at +5.8 ps of setup.

.. list-table:: Cells added by kind
   :header-rows: 1

   * - Revision
     - Flops
     - Gates
     - Inverters
     - Buffers
     - Added
     - Moved
   * - stepping B, run 17's global route
     - 1
     - 126
     - 5
     - 0
     - 132
     - 0
   * - flag revision, run 17's global route
     - 31
     - 134
     - 9
     - 0
     - 174
     - 0

The flag revision's rewritten set term (commit "Specification and design review for the staging depth of
nine") leaves 26 cells of the limit of 200 for the hold and repair buffers of its routed run, and stepping
B leaves 68. Neither revision has been routed, so those buffers are not counted yet. On run 10's global route the
patches added 173 and 200 cells (r11_eco_patches.rst).

Stepping B on run 17's final route
----------------------------------

``make build/eco/b/results/5_1_grt.odb NUM_CORES=4`` applied stepping B's patch to run 17's
``6_final.odb`` (commit "Run 17 record: the fifth repair route ended with no violation, setup +7.5 ps and
hold +2.7 ps; the hold-buffer count takes the stage's delay buffers", beside the base's sign-off run). It
took 6 minutes 35 seconds and 3.9 GB:

.. code-block:: text

   [INFO ECO] functional patch: 126 gates, 1 registers added, 0 removed, 66 sinks changed, 5 inverted cuts
   [INFO ECO] cells added 132, removed 86, moved 0
   [INFO ECO] 3073 held nets pass over the cells of the 388 touched nets and are opened
   [INFO ECO] 3461 nets touched, 3329 detailed routes removed
   [INFO ECO] new paths at 69 endpoints: setup -121.7 ps, hold 18.5 ps
   [INFO ECO] setup -121.7 ps at u_crossbar.spine_group_valid[2]$_DFF_P_/D
   [INFO ECO] 27024 held nets pass over the cells of the 3461 touched nets and are opened
   [INFO ECO] the patched database matches the revision at every sink

The resizer's sizing of the patch's own cells cleared the setup miss of the new paths (no miss was
reported after it), but the global route that followed it opened held nets over the cells of every
touched net, the 3,073 nets opened for crossing the first time among them, so that 30,485 nets would go
to the detailed router. The patch now opens crossing nets only over the cells of nets that the patch or
its repair touched. The patched route was not routed in detail, and the patch must run again on the
base once its corner-spacing marker is mended.
