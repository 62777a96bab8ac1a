ECO patch runs on run 10's global route
=======================================

The two late changes were written as patches in ``eco/`` and tried with ``flow/eco/patch.py`` on copies of run
10's global-routed database, because no clean routed base exists yet. The patch step stops before detailed
route in these runs, so none of them has a routed layout, GDS or sign-off of its own.

Matching the netlists
---------------------

The first patch step hashed each cell of the revision's synthesized netlist by its type and the hashes of its
inputs, and kept only cells with no match in the base's netlist. For a one-line change of the ingest's accept
condition it found 58,460 new gates and 13,584 changed register inputs, because Yosys and ABC map the flat
design in one pass and a small change moves gates far from it. The step now runs one ABC SAT sweep
(``&fraig -x``) over the revision's netlist and the start database's own netlist, and builds only the cones
whose function has no equal (or inverse) net in the database. The same test change then needed 420 gates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells added
     - Moved
     - New-path setup, hold (ps)
     - Time, memory
   * - stepping B
     - 173 (164 gates, 1 flop, 7 inverters, 1 hold buffer), 74 removed
     - 0
     - +49.5, +31.3
     - 336 s, 3.6 GB
   * - flag, first patch
     - 257, stopped by the bound of 200
     - not reached
     - -64.3 before sizing, on lane 5's clock-gate enable
     - 418 s, 3.5 GB
   * - flag, commit "Fit the overlong flag ECO within 200 cells"
     - 200 (31 flops, 153 gates, 16 inverters)
     - 0
     - +3.6, +18.0
     - 209 s, 3.6 GB

The first flag patch spent 29 cells on the lane clock-gate enables, because the flags sat behind the gates and
a clear had to open them, and 52 on the read multiplexer. The flags now run on the free-running clock, and
the OVERLONG read and its error response are ORed in at the read registers, which left 12 cells there. The
flag revision now uses the whole budget, so any cell more (a hold buffer after the real routed base, say)
stops it.

On stepping B's patched copy, ``signoff run`` with a scratch configuration passed frozen (with the new flop
excepted from the clock tree), equiv (15,431 registers, 2,146 macro inputs), structure and crossings. Both
revisions pass all twelve bench runs of their own bench patch. The single-tag rate run gives 1.500 fields a
cycle on the base RTL, where it fails its bound of 1.95, and 2.000 on stepping B.

Not done
--------

The patches have not been applied to a routed base, so the router's DRT-1231 hazard, the removal of fill, the
refill and the counts that sign-off's frozen check takes from a refilled layout are untried. The argument
that a flag can be set only while its lane's clock gate is open rests on the specification and the bench,
not on a proof.
