# Leichhardt-VCD

Leichhardt-VCD is the zigzag-varint column-block decoder slice of a streaming-log offload ASIC, one slice
per 100G log port. Tagged log rows arrive on a 128-bit AXI4-Stream, a 16-entry tag map written over APB
assigns each field a column lane, and each lane decodes its zigzag varints into 32-bit running values.
Batches of 256 rows are held in four 256x128 SRAMs, two batches ping-ponged, and leave one column after
another on a second 128-bit AXI4-Stream. The block is one flat ASAP7 design at 1.0 GHz with six lanes,
each with its own 64x256 queue SRAM.

![routed block, run 17](runs/r17_routing.png)

The final route of run 17: queue macros in stacks of three at the west and east edges, the four column
macros as two facing pairs in the south centre, the ingest and register file in the south-west, and the
clock trunk from the west edge.

## Status

The base and stepping B are signed off (run 17, SIGNOFF PASS each); the flag revision is not yet. The base RTL was frozen at commit 8371513 ("Register the ingest's room levels,
add a skid after the rows stage, copy spine and read selects") and changed once after the freeze, at commit
f9bd8fa ("Staging depth of nine items"), because the bench's nine-item latency case with a 15-byte
completing beat measured 21 cycles against the bound of 20. With nine staging items per lane it measures
19. The two late changes are patches in `eco/` applied to copies.

Run 17 is the latest routed layout, the first of the changed RTL and of the head flow: the outline fixed at
324.324 x 216.216 um, both registers of each merged pair kept, double spacing only on the clock trunk,
0.288 um between stacked queue macros, each SRAM clock hung in a lead window derived from its setup and
hold, the scan chains restitched along the tree's leaf nets and hold repaired to a margin of 11 ps. Its
post-route ECO took 25 threshold-voltage swaps, split one scan-enable net of 70 loads among five
buffers and put delay buffers ahead of 8 endpoints under 4 ps of hold, and routed them again with every
net of the clock trunk's rule (2,956 nets, 88 minutes, no violation). A last scripted stage on the routed
database (`flow/lvcd/route_fix.py`) then moved one M3 wire of net23583 by one track, off the corner-spacing
marker that sign-off had found there and the router had not, and gave the two cells ahead of column bank
2's worst input pin their LVT variants, checked before and after by the router's checker.
The sign-off command judged the result in full (`signoff run signoff/lvcd.toml --record`): SIGNOFF PASS,
29 checks passed, none failed or open (frozen, antenna, levels, faults and record not applicable).
Setup is +7.5 ps at SS and hold +6.0 ps at FF; the rtl check, slack and electrical at SS and FF in both
modes, clocks, routing, drc, lvs, rebuilt and the latency goal (19 cycles) pass. The project's own checks
(`make own-checks`) pass on it, the clock report with all ten macros inside their clock windows (column
bank 2 at 27.0 ps in 14.2 to 30.6 ps). Stepping B's patch is applied to this route and routed in detail
(3,461 nets, no violation), and its post-route ECO (5 swaps, 2 delay buffers, 1,118 nets routed again,
no violation) gives a final database with setup +12.5 ps at SS and hold +7.5 ps at FF, 134 cells added
and none moved by the flow's count; its GDS and views are written and its views kept in `views/lvcd_b`.
B's sign-off run gives SIGNOFF PASS (30 checks; cells_added 134, cells_moved 0), and the flag revision has not been routed
(runs/r17_eco_patches.rst).
The repair's numbering of new buffers changed after run 17's repair (commit "Post-route ECO repair: new
buffers are numbered on from those that the block already has, ..."); a block without such buffers is
numbered as before, but the base's post-route ECO has not run again with the change, so the next `make`
of the base reruns it and the stages after it.

Figures name their run. Run 15's come from commit "Post-route ECO stage: threshold-voltage swaps against
the extracted route first" on run 14's route, run 17's up to the global route from commit "Clock tree: each SRAM clock hung in a lead window", its detailed route from commit "Post-route ECO: a slew that no threshold-voltage swap mends has its loads split among new buffers", its post-route ECO from commit "Post-route ECO: endpoints under 4 ps of hold at the fast corner take delay buffers in the repair, which now leaves no hold miss", its last fixes, final database, views and own checks from commit "Routed-database fixes: the marker is mended by moving net23583's M3 wire one track, checked before and after by the router's checker, and column bank 2's input path takes two LVT cells; the stage runs in under a minute instead of a whole-die detailed route", its sign-off run from commit "Pending list: the routing and drc rows leave it, since sign-off of the mended route found nothing under them (the corner-spacing marker is gone)", stepping B's route from commit "Routed-database fixes: ...", and the bench figures from
commit "Bench: every latency case held to 20 cycles with no listed miss".

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Input rate, sustained workload | 16 bytes a cycle | 16.000 | bench run `test=workload`, RTL | met |
| Output rate, sustained workload | 4 values a cycle | 4.000 | bench run `test=workload`, RTL | met |
| Batch-to-output latency | at most 20 cycles | 19 in the nine-item case with 15 bytes kept, 18 with 16, every lane | bench run `test=latency`, RTL | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (second draw 29 of 30) | `make function` | met |
| Coverage | 90% of lines and branches | 100% of lines, 314 of 317 branches | `make function` | met |
| Core clock, setup at SS with OCV | 1.0 GHz | run 17: WNS +7.5 ps in func, +4.35 ns in shift | run 17 sign-off | met on run 17 (estimate) |
| Hold at SS and FF | no violation | run 17: +6.0 ps at FF and +32.5 ps at SS, both modes | run 17, sign-off | met on run 17 |
| Slew | Liberty's limits | run 17: no pin over | run 17, sign-off | met on run 17 |
| Cells | about 50,000 planned at eight lanes, corrected to about 135,000 at six (specification, section Size) | 135,176 at synthesis, 134,195 placed, 2,916 of them hold buffers | run 17, sign-off and `scripts/hold_buffers.py` | at the corrected plan |
| Lanes | 6 to 8 | 6 | runs 2 and 3 | set from the cell count |
| Utilization at floorplan | 46% at RTL freeze | 46.40% of the fixed core | run 17, `scripts/check_floorplan.py` | within one point |
| Outline | 1.5:1, long edge south, at most 70,125 um2 | 324.324 x 216.216 um, 70,124.0 um2, fixed | run 17 | met |
| Pin edges and order | streams south in the DMA hub's order, the rest west | 294 south, 103 west, in order | run 17, `scripts/check_floorplan.py` | met |
| Scan | 8 chains, balanced within 5% | 8 chains of 1,975 or 1,976 flops after the restitch | run 17, clock-tree stage | met |
| Clock skew at port registers | func 30 ps; shift 90 ps at SS, 60 at FF (specification, section Clock tree) | run 17: func 17.3 ps, shift 54.7 ps at SS and 43.0 ps at FF | run 17, `scripts/clock_report.tcl` | met on run 17 |
| Clock insertion at port registers | at most 450 ps at SS | run 17: 402.5 ps | run 17, `scripts/clock_report.tcl` | met on run 17 |
| SRAM clock lead | inside each macro's window | run 17: 10 of 10 inside; column bank 2 at 27.0 ps in 14.2 to 30.6 ps after the two LVT swaps (input setup slack 13.5 ps) | run 17, `scripts/clock_report.tcl` | met on run 17 |
| SLVT share | at most 25% of cells | run 17: 0% (LVT and RVT only) | run 17, `scripts/check_floorplan.py --final` | met on run 17 |
| Static IR drop | within 3% per rail | run 17: 1.20% on VDD (8.39 mV), estimate | run 17, sign-off | met on run 17 |
| Routing | signals M1 to M7, no violation | run 17: M2 to M7, no marker in sign-off's routing and drc checks after the last fixes (one corner-spacing marker on M3 before them) | run 17, sign-off | met on run 17 |
| Stepping B | signs off, at most 200 cells added and 400 moved | bench passes, the catch-up case included (single-tag rate 2.000 fields a cycle, split group of case C1); on run 17's signed-off route: 132 patch cells and 2 delay buffers added, none moved; final database setup +12.5 ps at SS, hold +7.5 ps at FF; views kept | bench, `flow/eco/patch.py`, `make eco-b` | met: SIGNOFF PASS, 134 added, 0 moved |
| B with overlong flag | signs off, at most 200 cells added and 400 moved | bench passes, the catch-up case included; patch adds 174 cells (31 flops, 134 gates, 9 inverters) and moves none on B's global route | bench, `flow/eco/patch.py` | not routed |

Every open item of the sign-off command stands in `signoff/pending` with its reason. Run records and the
table of runs are in `runs/`. The macro timing views are typical only and are derated by 10%, so every
timing figure that rests on them is an estimate, and so are power and IR drop.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` of
`signoff run signoff/lvcd.toml` counts as signed off. It also needs Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, KLayout with its Python module, Python 3, GNU make, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and jemalloc (Debian package libjemalloc2), which the detailed route
preloads to keep its memory within the machine.

## Test command

    make ci

This runs the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through
global placement, the floorplan and scan check (`scripts/check_floorplan.py`), `signoff run --early` on
the placed database and the four-state simulation on the synthesized netlist. CI runs it as
`make -j3 ci NUM_CORES=6`, the function checks beside the flow. A clean clone with an empty HOME passed in
1,500 s (25 minutes) at commit "Specification: macro positions of run 17 in the fixed outline", against
an aim of 20 minutes that is not met (runs/ci_time.rst gives each step's time).

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make early`,
`make function`, `make fourstate` and `make shift` (the project's gate-level checks) and `make gate-faults`
(each of them failing on a planted netlist fault). After global placement the flow goes on with
`make resize`, `make cts`, `make grt`, `make route`, `make final` (routed database and GDS) and
`make views` (GDS, LEF, netlist, Liberty and SPEF at SS and FF, and SDC for each mode), `make read-views`
(the views read back under a small integrator's top in OpenROAD and OpenSTA) and `make keep-views` (the
LEF and Liberty copied into `views/`, which sign-off compares with what it builds). `make signoff` builds
all of these from a clean checkout, runs `signoff run signoff/lvcd.toml` in full and then the project's
own checks (`make own-checks`: clock skew, insertion and SRAM clock windows, floorplan and SLVT share,
four-state and shift simulation, view read-back), and does the same for each late change on its own
final database. It takes hours and runs outside CI. Build output goes to `build/`.

The late changes have their own targets. `make eco-source-b` and `make eco-source-b_flag` copy the sources
and apply the patches in `eco/`, `make eco-b` and `make eco-b_flag` synthesize the copy, patch the routed
database of the revision below (`flow/eco/patch.py`, at most 200 cells added and 400 moved) and finish it
like the base. Their sign-off configurations are `signoff/lvcd_b.toml` and `signoff/lvcd_b_flag.toml`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `lvcd` |
| `tb/` | top-level testbench and the SRAM models that publish their contents |
| `model/` | Python reference model |
| `tests/cases/` | bench vectors, generated by `tests/cases/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Tcl flow library and the block's ORFS settings |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, limits and pending items |
| `eco/` | RTL and bench patches of stepping B and the overlong flag, and their make targets |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
