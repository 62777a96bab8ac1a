Runs 4 and 5: lane fences (failed)
==================================

Both runs started from run 3's synthesized netlist and added a placement hook that gave each lane one
fence and group beside its queue stack, between the pin channel and the column buffer, sized at 60% of
the lane's cell area (about 3,250 um2). Flat synthesis keeps the ``gen_lane[L].`` prefix only on
registers, so the hook also gave a lane every unnamed gate that only that lane drives and loads: about
15,400 cells and 1,950 um2 a lane, with 805 um2 of logic shared by several lanes left unfenced. Neither
change is committed.

Run 4 stopped by hand. The global placer counts every blockage in the core against each fence's free area,
wherever the blockage lies: the four soft channel blockages and the two 45% density regions, 12,670 um2 in
all, against fences of about 3,000 um2.

.. code-block:: text

   Region name: lane0.   Fixed instances area: 12670.224 um^2   Utilization: -17.401 %
   [WARNING GPL-0302] ... Automatically adjusting to uniform density -0.1700.

The fences' overflow stayed at 1.41 and 1.30 for 1,250 iterations while the wire length grew from
5.9e5 to 8.9e6 um.

Run 5 lifted the six blockages for global placement and restored them after it. Fence densities were then
64% for lanes 1 to 4 and 48% for the L-shaped fences of lanes 0 and 5, which the placer measures by their
bounding box. At the first timing-driven step the wire length was 5% below run 3's at the same overflow
(6.34e8 against 6.67e8 dbu), and then repair stopped:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin input185/Y: wire step options empty

``input185`` is the port buffer of ``scan_en``, whose net has loads in all six fences and outside them.
The cause inside the resizer was not found.

Even with the crash avoided, lifting the blockages lets the placer fill the pin channels and the
low-density regions during global placement, against the floorplan rules. The next attempt should keep
rectangular fences, exclude the blockages from each fence's area by shaping the fences around them, and
keep repair off the nets that span several fences (``scan_en`` and the resets), buffering them after
placement. No timing, picture or floorplan check exists for these runs.
