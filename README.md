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

Release 1.0 has not been made. The base and stepping B are signed off on the current RTL; the flag
revision is not.

| Revision | Last finished layout | Of the tree at | Sign-off | Views in `views/` |
|---|---|---|---|---|
| Base | run 20 (runs/r20_base.rst), built again from an empty build folder as run 22 with the same figures (runs/own_checks.rst) | commit e0e147d (run 20), commit 3d57699 (run 22) | SIGNOFF PASS, 29 checks (`build/signoff/lvcd.r20`), and `make own-checks` passes | run 20's, equal to run 22's |
| Stepping B | run 23 (runs/r23_stepping_b.rst), on run 22's final base | commit de0720b | SIGNOFF PASS, 30 checks (`build/signoff/lvcd_b.r22`), and `make own-checks-b` passes | run 23's |
| B with flag | run 17 (runs/r17_base.rst, runs/r17_eco_patches.rst) | commit 451db99, RTL before the map commit mend | SIGNOFF FAIL, 29 passed (`build/signoff/lvcd_b_flag.r17`): hold at 3 shift-mode endpoints, which the shift constraints now drop; slack, sdc, exceptions and constrained pass with them (`lvcd_b_flag.r17_shift`), and the full run has not been repeated | run 17's |

The map commit mend (commit 3f43286) is in the signed-off layouts of the base and stepping B. The flag
revision's layout and views are of the RTL before it, in which a commit made while the core holds an
unapplied copied map is never acknowledged while the row stream is idle, so firmware that waits for
COMMIT_PENDING hangs (pending row `layout_commit_mend`). The flag revision's patch on run 23's stepping
B adds 197 cells and moves none, and its revision route ended with no marker, but its repair route,
final database, views and sign-off have not run (runs/r24_flag.rst). Run 17's last-fixes stage (`flow/lvcd/route_fix.py` with the nets and points of
`flow/lvcd/route_fix.txt`) is not part of the build and runs at commit 451db99; the current layouts do
not need it. The release needs one `make signoff` of a clean checkout, with `signoff run --release` of
each configuration, after all three revisions sign off. In that run the sign-off command's read-back
faults (`view_missing` and `liberty_truncated`) take the clock report that `make views` writes. On run
22 both faults passed the command's `faults` check (runs/own_checks.rst); the whole `make signoff` has
not been run since.

| Target | Specification | Base (run 20) | Stepping B (run 23) | B with flag (run 17) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (`lvcd.r20`) | SIGNOFF PASS, 30 checks (`lvcd_b.r22`) | SIGNOFF FAIL, 29 passed, slack failed at 3 shift hold endpoints (`lvcd_b_flag.r17`); slack, sdc, exceptions and constrained pass with the mended shift constraints (`lvcd_b_flag.r17_shift`) |
| Input rate, sustained workload | 16 bytes a cycle | 16.000 | 16.000 | passes |
| Output rate, sustained workload | 4 values a cycle | 4.000 | 4.000 | passes |
| Batch-to-output latency | at most 20 cycles | 19 (nine-item case with 15 bytes kept) | 19 | passes |
| Single-tag rate, fields of 3 and 2 bytes | at least 1.95 fields a cycle in stepping B | not a target of the base | 2.000 | passes |
| Mutants | 85%, 70% in control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% of lines, 314 of 317 branches | 100% of lines, 314 of 317 branches | 100% of lines, 327 of 330 branches |
| Setup at SS with OCV, func | 1.0 GHz, no violation | +10.3 ps (estimate) | +12.1 ps (estimate) | +10.8 ps (estimate) |
| Hold at SS and FF | no violation | +7.9 ps at FF, +32.1 ps at SS | +8.5 ps at FF, +32.0 ps at SS | +7.9 ps at FF, +32.5 ps at SS, both modes with the mended shift constraints |
| Shift mode setup at SS | no violation | +4.45 ns | +4.45 ns | +4.31 ns |
| Slew and load | Liberty's limits | 0.309 of 0.32 ns, 16.75 of 23.04 fF | 0.311 of 0.32 ns, 16.75 of 23.04 fF | 0.295 of 0.32 ns, 15.7 of 23.04 fF |
| Clock slew at TT | 60 ps | 46.9 ps | 47.5 ps | passes |
| Cells added and moved by the change | at most 200 and 400 | not applicable | 172 (168 and 4 slew buffers), 0 | 177 (174 and 3 buffers), 1 moved |
| Cells placed | about 135,000 at six lanes (specification, section Size) | 134,254 | 134,325 | 134,414 |
| Outline | 1.5:1, long edge south, at most 70,125 um2 | 324.324 x 216.216 um, 70,124.0 um2 | same (frozen) | same (frozen) |
| Pin edges and order | streams south in the DMA hub's order, the rest west | 294 south, 103 west, in order | same (frozen) | same (frozen) |
| Scan | 8 chains, balanced within 5% | 8 of 1,975 or 1,976 flops | 8 of 1,975 to 1,977 flops | 8 of 1,975 to 1,992 flops |
| Clock skew at port registers | func 30 ps; shift 90 ps at SS, 60 at FF | 22.9 ps; 70.3 and 56.2 ps | 23.5 ps; 69.5 and 56.3 ps | 16.0 ps, pclk 17.4 ps; 54.5 and 42.9 ps |
| Clock insertion at port registers | at most 450 ps at SS | 428.0 ps (shift), 393.6 ps (func) | 427.7 ps (shift), 394.1 ps (func) | 402.6 ps |
| SRAM clock lead | inside each macro's window | 10 of 10 inside | 10 of 10 inside | 10 of 10 inside |
| SLVT share | at most 25% of cells | 0% | 0% | 0% |
| Static IR drop | within 3% per rail | 1.20% on VDD (estimate) | 1.20% on VDD (estimate) | 1.20% on VDD (estimate) |
| Routing | signals M1 to M7, no violation | M2 to M7, no marker | M2 to M7, no marker | M2 to M7, no marker |
| Lanes | 6 to 8 | 6 | 6 | 6 |
| Utilization at floorplan | 46% at RTL freeze | 46.40% of the fixed core | not applicable | not applicable |

The base's figures are those of `signoff run signoff/lvcd.toml --record` in `build/signoff/lvcd.r20`
(commit "Run 20 record: sign-off of the base passes ...") and of `make own-checks` on the same database
(clock, scan, SLVT and floorplan: `scripts/clock_report.tcl`, `scripts/check_floorplan.py`). Stepping
B's figures are those of `signoff run signoff/lvcd_b.toml --record` in `build/signoff/lvcd_b.r22` on run
23's final database (commit "Run 23 record: ...") and of `make own-checks-b` on the same database. The
flag revision's figures are run 17's: `build/signoff/lvcd_b_flag.r17` with
`build/signoff/lvcd_b_flag.r17_shift` (commits "Views of the flag revision's final database ..." and
"Shift constraints: the flag revision's clear handshake ..."), with `make own-checks-b_flag` on its
final database. On the current RTL the flag revision's bench passes (runs/r18_base.rst).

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
| `layout_commit_mend` | the flag revision has no signed-off layout of the mended RTL: its last finished layout and views are run 17's (commit 451db99, RTL before the mend). Its patch on run 23's stepping B adds 197 cells, moves none and leaves the new paths 37.2 ps short of setup at global-route parasitics. Its revision route ended with no marker and the post-route swaps read setup +12.0 ps, but its repair route, final database, views and sign-off have not run. The base and stepping B are signed off with the mend |

Two weaknesses are not rows of the list. The Liberty views carry no on-chip variation, and through them
the ports read up to 71 ps more setup slack at SS and 39 ps more hold slack at FF than the block's flat
timing on run 17 (integration notes, section Reading the views back). The detailed router, given a
route with most nets held, leaves markers between held nets that no change touched (18 on the stock
flow's small design in `make route-rounds-test`, 420 on run 20's stepping B), and can stop with DRT-1231
on a held pin beside a new cell; the revision route opens the held nets beside new cells before its
first round and those at markers in later rounds, and the cause of the markers is not known
(runs/r21_rebuild.rst, runs/r23_stepping_b.rst).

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
`make views` (GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC for each mode, and the clock report,
whose insertion at the port registers the read-back gives the chip's registers), `make read-views`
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
`make route-rounds-test` runs the revision route (`flow/eco/route.py`) on a planted case of the stock
flow's small design (`tests/cases/route_rounds.py`, about 30 minutes at two threads, outside CI).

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
