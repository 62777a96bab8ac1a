# Leichhardt-VCD

Leichhardt-VCD is the zigzag-varint column-block decoder slice of a streaming-log offload ASIC, one slice
per 100G log port. Tagged log rows arrive on a 128-bit AXI4-Stream, a 16-entry tag map written over APB
assigns each field a column lane, and each lane decodes its zigzag varints into 32-bit running values.
Batches of 256 rows are held in four 256x128 SRAMs, two batches ping-ponged, and leave one column after
another on a second 128-bit AXI4-Stream. The block is one flat ASAP7 design at 1.0 GHz with six lanes,
each with its own 64x256 queue SRAM.

![routed block, run 20](runs/r20_routing.png)

The final route of run 20 (the mended RTL): queue macros in stacks of three at the west and east edges, the four column
macros as two facing pairs in the south centre, the ingest and register file in the south-west, and the
clock trunk from the west edge.

## Status

Release 1.0 has not been made. The base is signed off on the current RTL; stepping B and the flag
revision are not yet. The map commit rule of the base RTL was mended after run 17 (commit 3f43286, "Map
commit: the core copies a commit whenever it first sees the request, ..."): a commit made while the core
still held an earlier, unapplied copy was never acknowledged while the row stream was idle, so firmware
that waited for COMMIT_PENDING could hang. Stepping B and the flag revision share the change.

Run 20 (runs/r20_base.rst) lays out the mended RTL with the clock tree built without the tree builder's
obstruction handling, which in run 19 had set lane 0's branch buffers down 50 to 84 um from their
registers and failed sign-off on one clock pin (78.5 ps of clock slew at TT against 60). Its post-route
ECO made 21 threshold-voltage swaps and placed 13 hold buffers, whose repair route ended with no marker.
Its sign-off run (`signoff run signoff/lvcd.toml --record`, `build/signoff/lvcd.r20`, commit "Run 20
record: sign-off ...") gives SIGNOFF PASS with 29 checks passed, and `make own-checks` on the same
database passes every check. Stepping B's patch has been applied to run 20's final database (168 cells
added, none moved), but its route stopped in the post-route ECO: the detailed route ended with 420
markers in one box of about 15 by 17 um, and three patch cells that drive long nets left 18 slew
violations and setup -90.3 ps (runs/r20_base.rst, section Stepping B and the flag revision). The flag
revision has not run on run 20. The release needs one `make signoff` of a clean checkout, with
`signoff run --release` of each configuration, after that.

Run 20's figures (sign-off run `lvcd.r20`): setup +10.3 ps at SS, hold +7.9 ps at FF, +18.1 ps at TT and
+32.1 ps at SS in both modes, shift setup +4.45 ns, clock slew 46.9 of 60 ps at TT, slew 0.309 of 0.32 ns
and load 16.75 of 23.04 fF, static drop 1.20% on VDD (estimate), no router, DRC or LVS marker, 134,254
standard cells, bench 16 of 16 with 16 bytes and 4 values a cycle and a latency of 19 cycles, coverage
100% of lines and 314 of 317 branches, mutants 30 of 30 and 19 of 20 in control. Its own checks:
floorplan, scan (8 chains of 1,975 or 1,976 flops), SLVT share (0%), four-state and shift simulation,
the views' read-back, and the clock report (func skew 22.9 ps at SS and 14.3 at FF; shift skew 70.3 of 90
ps at SS and 56.2 of 60 at FF; all ten macros inside their clock windows). The timing figures rest on
the macros' typical-only views and are estimates. The base's LEF and Liberty views in `views/lvcd` are
run 20's; those of stepping B and the flag revision are still run 17's.

The table gives run 17, the last layout of all three revisions, which is of the RTL before the mend (commit 451db99).
On it the base and stepping B signed off (SIGNOFF PASS each). The flag revision was routed on stepping
B's route, and its sign-off run failed only the hold check of three shift-mode D inputs that its clear
handshake takes across the clocks, which the shift constraints now drop as they do for the base's
crossings; a partial rerun passed slack, the full run was not repeated, and its four-state simulation
reads OVERLONG as unknown through the gate model's pessimism (Open items). The LEF and Liberty views of
stepping B and the flag revision kept in `views/` are run 17's. Run 17's last-fixes stage (`flow/lvcd/route_fix.py` with the nets and points
of `flow/lvcd/route_fix.txt`) is no longer part of the build, and runs at commit 451db99.

The base RTL was frozen at commit 8371513 ("Register the ingest's room levels, add a skid after the rows
stage, copy spine and read selects") and changed twice after the freeze: at commit f9bd8fa ("Staging
depth of nine items"), because the bench's nine-item latency case with a 15-byte completing beat
measured 21 cycles against the bound of 20 (it now measures 19), and at commit 3f43286 for the commit
rule. The two late changes are patches in `eco/` applied to copies.

Run 17 is the routed layout of the RTL before the commit mend: the outline fixed at 324.324 x 216.216 um, each SRAM
clock hung in a lead window derived from its setup and hold, the scan chains restitched along the tree's
leaf nets and hold repaired to a margin of 11 ps. Its post-route ECO took 25 threshold-voltage swaps,
split one scan-enable net among five buffers, put delay buffers ahead of 8 endpoints under 4 ps of hold
and routed them again (2,956 nets, no violation). A last scripted stage on the routed database
(`flow/lvcd/route_fix.py`) moved one M3 wire by one track off a corner-spacing marker that sign-off had
found and the router had not, and gave two cells on column bank 2's input path their LVT variants.
Stepping B's patch on that route added 132 cells and its post-route ECO 2 delay buffers, with none
moved. The flag revision's patch on stepping B's route added 174 cells and its post-route ECO 3 buffers that
split the loads of slow new nets, with one cell moved by legalization (a threshold-voltage move to a
wider buffer). Run records are in `runs/` (runs/r17_base.rst, runs/r17_eco_patches.rst,
runs/r17_bench.rst).

| Target | Specification | Base | Stepping B | B with flag |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`lvcd.r17c`) | SIGNOFF PASS, 30 checks (`lvcd_b.r17`) | SIGNOFF FAIL, 29 passed, slack failed at 3 shift hold endpoints (`lvcd_b_flag.r17`); slack, sdc, exceptions and constrained pass with the mended shift constraints (`lvcd_b_flag.r17_shift`) |
| Input rate, sustained workload | 16 bytes a cycle | 16.000 | 16.000 | passes |
| Output rate, sustained workload | 4 values a cycle | 4.000 | 4.000 | passes |
| Batch-to-output latency | at most 20 cycles | 19 (nine-item case with 15 bytes kept) | 19 | passes |
| Single-tag rate, fields of 3 and 2 bytes | at least 1.95 fields a cycle in stepping B | 1.500 with stepping B's testbench, not a target | 2.000 | passes |
| Mutants | 85%, 70% in control | 30 of 30, 20 of 20 | 28 of 30, 20 of 20 in its sign-off run, 29 of 30 with the new bench | 29 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% of lines, 314 of 317 branches | 100% of lines, 314 of 317 branches | 100% of lines, 327 of 330 branches |
| Setup at SS with OCV, func | 1.0 GHz, no violation | +7.5 ps (estimate) | +12.5 ps (estimate) | +10.8 ps (estimate) |
| Hold at SS and FF | no violation | +6.0 ps at FF, +32.5 ps at SS | +7.5 ps at FF, +32.5 ps at SS | +7.9 ps at FF, +32.5 ps at SS, both modes with the mended shift constraints |
| Shift mode setup at SS | no violation | +4.35 ns | +4.30 ns | +4.31 ns |
| Slew and load | Liberty's limits | 0.294 of 0.32 ns, 15.7 of 23.04 fF | 0.305 of 0.32 ns, 15.7 of 23.04 fF | 0.295 of 0.32 ns, 15.7 of 23.04 fF |
| Cells added and moved by the change | at most 200 and 400 | not applicable | 134 (132 and 2 delay buffers), 0 | 177 (174 and 3 buffers), 1 moved |
| Cells placed | about 135,000 at six lanes (specification, section Size) | 134,195 (2,916 hold buffers) | 134,243 | 134,414 |
| Outline | 1.5:1, long edge south, at most 70,125 um2 | 324.324 x 216.216 um, 70,124.0 um2 | same (frozen) | same (frozen) |
| Pin edges and order | streams south in the DMA hub's order, the rest west | 294 south, 103 west, in order | same (frozen) | same (frozen) |
| Scan | 8 chains, balanced within 5% | 8 of 1,975 or 1,976 flops | 8 of 1,975 to 1,977 flops | 8 of 1,975 to 1,992 flops |
| Clock skew at port registers | func 30 ps; shift 90 ps at SS, 60 at FF | 17.3 ps; 54.7 and 43.0 ps | 16.3 ps; 55.4 and 43.5 ps | 16.0 ps, pclk 17.4 ps; 54.5 and 42.9 ps |
| Clock insertion at port registers | at most 450 ps at SS | 402.5 ps | 402.6 ps | 402.6 ps |
| SRAM clock lead | inside each macro's window | 10 of 10 inside | 10 of 10 inside | 10 of 10 inside |
| SLVT share | at most 25% of cells | 0% | 0% | 0% |
| Static IR drop | within 3% per rail | 1.20% on VDD (estimate) | 1.20% on VDD (estimate) | 1.20% on VDD (estimate) |
| Routing | signals M1 to M7, no violation | M2 to M7, no marker | M2 to M7, no marker | M2 to M7, no marker |
| Lanes | 6 to 8 | 6 | 6 | 6 |
| Utilization at floorplan | 46% at RTL freeze | 46.40% of the fixed core | not applicable | not applicable |

Every revision's figures come from run 17. The sign-off figures are those of `signoff run` with `--record`
in `build/signoff/lvcd.r17c` (base, commit "Pending list: the routing and drc rows leave it, ..."),
`build/signoff/lvcd_b.r17` (stepping B, commit "Stepping B record: the project's own checks pass on its
final database, ...") and `build/signoff/lvcd_b_flag.r17` with `build/signoff/lvcd_b_flag.r17_shift` (flag revision, commits "Views of the flag revision's final database ..." and "Shift constraints: the flag revision's clear handshake ..."). Clock, scan, SLVT and floorplan figures come from
`make own-checks`, `make own-checks-b` and `make own-checks-b_flag` on the same final databases
(`scripts/clock_report.tcl`, `scripts/check_floorplan.py`). The bench figures on the base RTL come from
commit "Bench: every latency case held to 20 cycles with no listed miss" as well. Stepping B's mutant
figures are those of its sign-off run, before its bench took the round-robin passes at both parities
(29 of 30 since then, runs/r17_bench.rst); its full sign-off run has not been repeated with the new bench.
On the mended RTL, sign-off of the sources (lock, design, bench, coverage and mutants, commit 95c9d8e)
passes with bench 16 of 16, 16.000 bytes and 4.000 values a cycle, a latency of 19 cycles, and mutants
30 of 30 and 19 of 20 in control (runs/r18_base.rst). The revisions' benches pass on it as well.

The macro timing views are typical only and are derated by 10%, so every timing figure that rests on
them is an estimate, and so are power and IR drop.

## Open items

Each row of `signoff/pending` stands for a miss or a weakness that is still open:

| Row | Figure and cause |
|---|---|
| `rate_backlog_5byte` | a lane that drains a full queue of 5-byte varints gives about 1.65 values a cycle (152 to 156 cycles a batch against 128), while 3-byte varints and the copy path give 2.0 |
| `placement_lane_regions` | the flow gives the lanes no placement region, and in run 17 only lanes 3 and 4 lie between their queue macros and the column buffer (lanes 0, 1, 2 and 5 have 69.7%, 89.8%, 95.4% and 79.4% of their cells there) |
| `bench_queue_catchup` | the catch-up coverage point also counts a ring half freed at the write edge, which the macro pins cannot tell apart, and the passes reach the case only within a few cycles of their release point (lane 0 of stepping B one word above the floor of 12) |
| `bench_mutant_favour` | mutant 1 of the second draw survives and is argued unreachable from the RTL |
| `bench_mutant_delta_first` | mutant 24 of the default draw survives in stepping B and the flag revision: it changes no output, and the command's proof ends undecided |
| `bench_mutant_queue_holding` | control mutant 109 of the mended RTL's draw (lane 2's queue `holding` left out of its clock gate enable) survives and is argued equivalent, since a queue holds bytes only while a batch in flight has its lane enabled |
| `fourstate_flag` | the flag revision's four-state simulation reads OVERLONG as unknown after reset; a SAT proof of lane 0's flag input gives 0, so it is the gate model's pessimism on unreset `search_more` bits, and the check stays failing |
| `layout_commit_mend` | stepping B and the flag revision have no signed-off layout of the mended RTL yet: stepping B's patch on run 20 (168 cells added, none moved) stopped in its post-route ECO with 420 router markers in one box, 18 slew violations and setup -90.3 ps from three patch cells driving long nets, and the flag revision has not run on it; on run 17 (RTL before the mend) the base and stepping B signed off, and the flag revision's full sign-off run was not repeated after its shift constraints were mended |

Two weaknesses are not rows of the list. The Liberty views carry no on-chip variation, and through them
the ports read up to 71 ps more setup slack at SS and 39 ps more hold slack at FF than the block's flat
timing on run 17 (integration notes, section Reading the views back).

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
1,060 s (18 minutes) at commit "Run 20 record: detailed route clean after five passes; ...", within the aim
of 20 minutes, on a machine where run 20's detailed route took 97 minutes (runs/ci_time.rst gives each step's time).

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make early`,
`make function`, `make fourstate` and `make shift` (the project's gate-level checks) and `make gate-faults`
(each of them failing on a planted netlist fault). After global placement the flow goes on with
`make resize`, `make cts`, `make grt`, `make route` (detailed route, post-route ECO and route restore), `make final` (routed database and GDS) and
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
