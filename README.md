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

| Target | Specification | Base | Stepping B | B with flag |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`lvcd.r17c`) | SIGNOFF PASS, 30 checks (`lvcd_b.r17`) | not yet run (routed ECO in progress) |
| Input rate, sustained workload | 16 bytes a cycle | 16.000 | 16.000 | passes |
| Output rate, sustained workload | 4 values a cycle | 4.000 | 4.000 | passes |
| Batch-to-output latency | at most 20 cycles | 19 (nine-item case with 15 bytes kept) | 19 | passes |
| Single-tag rate, fields of 3 and 2 bytes | at least 1.95 fields a cycle in stepping B | 1.500 with stepping B's testbench, not a target | 2.000 | passes |
| Mutants | 85%, 70% in control | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 | not yet run |
| Coverage | 90% of lines and branches | 100% of lines, 314 of 317 branches | 100% of lines, 314 of 317 branches | not yet run |
| Setup at SS with OCV, func | 1.0 GHz, no violation | +7.5 ps (estimate) | +12.5 ps (estimate) | +8.5 ps on the new paths at global route |
| Hold at SS and FF | no violation | +6.0 ps at FF, +32.5 ps at SS | +7.5 ps at FF, +32.5 ps at SS | not routed |
| Shift mode setup at SS | no violation | +4.35 ns | +4.30 ns | not routed |
| Slew and load | Liberty's limits | 0.294 of 0.32 ns, 15.7 of 23.04 fF | 0.305 of 0.32 ns, 15.7 of 23.04 fF | not routed |
| Cells added and moved by the change | at most 200 and 400 | not applicable | 134 (132 and 2 delay buffers), 0 | 174 by the patch (31 flops, 134 gates, 9 inverters), 0; routed ECO not counted yet |
| Cells placed | about 135,000 at six lanes (specification, section Size) | 134,195 (2,916 hold buffers) | 134,243 | not routed |
| Outline | 1.5:1, long edge south, at most 70,125 um2 | 324.324 x 216.216 um, 70,124.0 um2 | same (frozen) | same (frozen) |
| Pin edges and order | streams south in the DMA hub's order, the rest west | 294 south, 103 west, in order | same (frozen) | same (frozen) |
| Scan | 8 chains, balanced within 5% | 8 of 1,975 or 1,976 flops | 8 of 1,975 to 1,977 flops | 8 of 1,975 to 1,977 flops at the patch |
| Clock skew at port registers | func 30 ps; shift 90 ps at SS, 60 at FF | 17.3 ps; 54.7 and 43.0 ps | 16.3 ps; 55.4 and 43.5 ps | not routed |
| Clock insertion at port registers | at most 450 ps at SS | 402.5 ps | 402.6 ps | not routed |
| SRAM clock lead | inside each macro's window | 10 of 10 inside | 10 of 10 inside | not routed |
| SLVT share | at most 25% of cells | 0% | 0% | not routed |
| Static IR drop | within 3% per rail | 1.20% on VDD (estimate) | 1.20% on VDD (estimate) | not routed |
| Routing | signals M1 to M7, no violation | M2 to M7, no marker | M2 to M7, no marker | not routed |
| Lanes | 6 to 8 | 6 | 6 | 6 |
| Utilization at floorplan | 46% at RTL freeze | 46.40% of the fixed core | not applicable | not applicable |

Every revision's figures come from run 17. The sign-off figures are those of `signoff run` with `--record`
in `build/signoff/lvcd.r17c` (base, commit "Pending list: the routing and drc rows leave it, ..."),
`build/signoff/lvcd_b.r17` (stepping B, commit "Stepping B record: the project's own checks pass on its
final database, ...") and no sign-off run of the flag revision yet. Clock, scan, SLVT and floorplan figures come from
`make own-checks`, `make own-checks-b` and `make own-checks-b_flag` on the same final databases
(`scripts/clock_report.tcl`, `scripts/check_floorplan.py`). The bench figures on the base RTL come from
commit "Bench: every latency case held to 20 cycles with no listed miss" as well. Stepping B's mutant
survivors are listed below.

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
