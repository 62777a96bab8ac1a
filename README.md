# Leichhardt-VCD

Leichhardt-VCD is the zigzag-varint column-block decoder slice of a streaming-log offload ASIC, one slice
per 100G log port. Tagged log rows arrive on a 128-bit AXI4-Stream, a 16-entry tag map written over APB
assigns each field a column lane, and each lane decodes its zigzag varints into 32-bit running values.
Batches of 256 rows are held in four 256x128 SRAMs, two batches ping-ponged, and leave one column after
another on a second 128-bit AXI4-Stream. The block is one flat ASAP7 design at 1.0 GHz with six lanes,
each with its own 64x256 queue SRAM.

![routed block, runs 14 and 15](runs/r13_routing.png)

The routed base of runs 14 and 15: queue macros in stacks of three at the west and east edges, the four column macros
as two facing pairs in the south centre, the ingest and register file in the south-west, and the clock trunk
from the west edge.

## Status

The block is not signed off. The base RTL was frozen at commit 8371513 ("Register the ingest's room levels,
add a skid after the rows stage, copy spine and read selects") and changed once after the freeze, at commit
f9bd8fa ("Staging depth of nine items"), because the bench's nine-item latency case with a 15-byte
completing beat measured 21 cycles against the bound of 20. With nine staging items per lane it measures
19. The two late changes are patches in `eco/` applied to copies.

Run 15 is still the latest routed layout, of the RTL before that change. The sign-off command judged it in
full: setup, hold, slew and capacitance pass in both modes and corners (setup +12.0 ps at SS, hold
+1.1 ps at FF), and routing (10 markers) and the comparison with the RTL (64 merged register bits) fail.
Run 17 is the first run of the changed RTL and of the head flow, which removes the causes of both: the
outline fixed at 324.324 x 216.216 um, both registers of each merged pair kept, double spacing only on
the clock trunk and 0.288 um between stacked queue macros. It also hangs each SRAM clock in a lead window
derived from its setup and hold, restitches the scan chains along the tree's leaf nets and repairs hold
to a margin of 11 ps, which took the clock-tree stage from 12,881 hold buffers (run 16) to 2,521. The
comparison with the RTL passes on run 17's placed netlist. Run 17 has reached its global route with no
overflow, setup -3.0 ps on 14 endpoints and hold +11.0 ps at FF by the flow's report, and 134,181 cells.
Its detailed route ended with no violation after 2 hours 58 minutes at 8 threads, holding up to 45.7 GB.
The post-route ECO restored setup from -29.4 ps to +12.6 ps by 25 threshold-voltage swaps, and found one
scan-enable net of 70 loads at 487 ps of slew against the library's 320 ps, which a larger driver does
not mend. The stage now splits such a net among new buffers and routes only the nets that it opens. Its
first routes stood at 104 spacing markers that the router could not clear. The report of each pass put
all of them between held clock-trunk wires, which carry a non-default rule, and the rails, so the
repair now routes every such net again with the nets that it opens, and with the held wires at their
cells. With that change the repair route cleared every metal-spacing marker on M1 by its second pass and ended after
pass 8, but the build's disk had filled and the repaired database was lost in its last write. That
route, the final report, the views and the sign-off run of run 17 are the next work
(runs/r17_base.rst).

Figures name their run. Run 15's come from commit "Post-route ECO stage: threshold-voltage swaps against
the extracted route first" on run 14's route, run 17's up to the global route from commit "Clock tree: each SRAM clock hung in a lead window" and its detailed route and post-route ECO from commit "Post-route ECO: a slew that no threshold-voltage swap mends has its loads split among new buffers", and the bench figures from
commit "Bench: every latency case held to 20 cycles with no listed miss".

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Input rate, sustained workload | 16 bytes a cycle | 16.000 | bench run `test=workload`, RTL | met |
| Output rate, sustained workload | 4 values a cycle | 4.000 | bench run `test=workload`, RTL | met |
| Batch-to-output latency | at most 20 cycles | 19 in the nine-item case with 15 bytes kept, 18 with 16, every lane | bench run `test=latency`, RTL | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (second draw 29 of 30) | `make function` | met |
| Coverage | 90% of lines and branches | 100% of lines, 314 of 317 branches | `make function` | met |
| Core clock, setup at SS with OCV | 1.0 GHz | run 15: WNS +12.0 ps in func, +4.29 ns in shift; run 17 at global route: -3.0 ps in func | run 15 sign-off; run 17 flow report | met on run 15 |
| Hold at SS and FF | no violation | run 15: +1.1 ps at FF and +28.9 ps at SS, both modes | run 15, sign-off | met on run 15 |
| Slew | Liberty's limits | run 15: no pin over | run 15, sign-off | met on run 15 |
| Cells | about 50,000 planned at eight lanes, corrected to about 135,000 at six (specification, section Size) | 135,186 at synthesis, 134,181 at global route | run 17, `scripts/unit_cells.py` | at the corrected plan |
| Lanes | 6 to 8 | 6 | runs 2 and 3 | set from the cell count |
| Utilization at floorplan | 46% at RTL freeze | 46.40% of the fixed core | run 17, `scripts/check_floorplan.py` | within one point |
| Outline | 1.5:1, long edge south, at most 70,125 um2 | 324.324 x 216.216 um, 70,124.0 um2, fixed | run 17 | met |
| Pin edges and order | streams south in the DMA hub's order, the rest west | 294 south, 103 west, in order | run 17, `scripts/check_floorplan.py` | met |
| Scan | 8 chains, balanced within 5% | 8 chains of 1,975 or 1,976 flops after the restitch | run 17, clock-tree stage | met |
| Clock skew at port registers | func 30 ps; shift 90 ps at SS, 60 at FF (specification, section Clock tree) | run 15: func 18.9 ps, shift 81.9 ps at SS and 53.6 ps at FF; run 17 routed, before the post-route ECO: func 18.1 ps, shift 58.0 ps at SS and 45.4 ps at FF | runs 15 and 17, `scripts/clock_report.tcl` | met on runs 15 and 17 |
| Clock insertion at port registers | at most 450 ps at SS | run 15: 424.0 ps; run 17 routed, before the post-route ECO: 402.0 ps | runs 15 and 17, `scripts/clock_report.tcl` | met on runs 15 and 17 |
| SRAM clock lead | inside each macro's window | run 15: every macro inside; run 17 routed, before the post-route ECO: 5 of 12 outside, 3 of them with empty windows | runs 15 and 17, `scripts/clock_report.tcl` | open on run 17 |
| SLVT share | at most 25% of cells | run 15: 0% (LVT and RVT only) | run 15, `scripts/check_floorplan.py --final` | met on run 15 |
| Static IR drop | within 3% per rail | run 15: 1.19% on VDD (8.4 mV), 1.09% on VSS, estimate | run 15, sign-off | met on run 15 |
| Routing | signals M1 to M7, no violation | run 15: M2 to M7, 10 violations; run 17: no violation in the router | runs 14 and 15, sign-off; run 17, router | open until sign-off judges run 17 |
| Stepping B | signs off, at most 200 cells added and 400 moved | bench passes, the catch-up case included (single-tag rate 2.000 fields a cycle, split group of case C1); patch adds 132 cells and moves none on run 17's global route | bench, `flow/eco/patch.py` | not routed |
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
