# Leichhardt-VCD

Leichhardt-VCD is the zigzag-varint column-block decoder slice of a streaming-log offload ASIC, one slice
per 100G log port. Tagged log rows arrive on a 128-bit AXI4-Stream, a 16-entry tag map written over APB
assigns each field a column lane, and each lane decodes its zigzag varints into 32-bit running values.
Batches of 256 rows are held in four 256x128 SRAMs, two batches ping-ponged, and leave one column after
another on a second 128-bit AXI4-Stream. The block is one flat ASAP7 design at 1.0 GHz with six lanes,
each with its own 64x256 queue SRAM.

![placed block, cells coloured by unit](runs/r07_placement.png)

Global placement of run 8: queue macros in stacks of three at the west and east edges, the four column
macros as two facing pairs in the south centre, the ingest (blue) above the row-stream pins and the
packer (red) above the column-stream pins.

## Status

The block is not signed off. The RTL is complete at full size and passes its testbench, coverage and
mutant checks, and on the synthesized and placed netlists from four starts. The layout of this RTL has
reached global route (run 10) and no routed database has been judged by the sign-off command yet. Figures
are from commit "Register the ingest's room levels, add a skid after
the rows stage, copy spine and read selects" (run 8) unless a row names another source.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Input rate, sustained workload | 16 bytes a cycle | 16.000 | bench run `test=workload`, RTL | met |
| Output rate, sustained workload | 4 values a cycle | 4.000 | bench run `test=workload`, RTL | met |
| Batch-to-output latency | at most 20 cycles | 17 (worst of all runs) | bench, RTL | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | `make function` | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | `make function` | met |
| Core clock, setup at SS with OCV | 1.0 GHz | WNS -20.5 ps, TNS -1.3 ns at global placement; -7.6 ps, 3 endpoints, at global route | runs 8 and 10 | open |
| Hold at SS and FF | no violation | +19.4 ps at FF at global route, flow's own estimate | run 10 | open |
| Cells | about 50,000 planned, ceiling 100,000 | 132,668 at synthesis, 132,664 placed, 145,110 at global route | runs 8 and 10 | over the plan |
| Lanes | 6 to 8 | 6 | runs 2 and 3 | set from the cell count |
| Utilization at floorplan | 46% | 46.00% | run 8 | met |
| Outline | 1.5:1, long edge south | 323.352 x 215.568 um | run 8 | met |
| Pin edges and order | streams south in the DMA hub's order, the rest west | 294 south, 103 west, in order | run 8 | met |
| Scan | 8 chains, balanced within 5% | 8 chains of 1,928 flops, stitched at global placement, shift simulation passes | run 8 | met at placement |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | run 8 | met |
| Static IR drop | within 3% per rail | not measured | | open |
| Routing layers | signals M1 to M7 | M2 to M7 set; global route without overflow, not yet routed in detail | run 10 | open |
| ECO revisions B and B with flag | each signs off | not started | | open |

Every open item of the sign-off command stands in `signoff/pending` with its reason. Run records and the
table of runs are in `runs/`. The macro timing views are typical only and are derated by 10%, so every
timing figure that rests on them is an estimate.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` of
`signoff run signoff/lvcd.toml` counts as signed off. It also needs Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, KLayout with its Python module, Python 3, GNU make and OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform.

## Test command

    make ci

This runs the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through
global placement, the floorplan and scan check (`scripts/check_floorplan.py`), `signoff run --early` on
the placed database and the four-state simulation on the synthesized netlist. It took 41.5 minutes at
`NUM_CORES=6` on a clean checkout with an empty HOME.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make early`,
`make function`, `make fourstate` and `make shift` (the project's gate-level checks) and `make gate-faults`
(each of them failing on a planted netlist fault). After global placement the flow goes on with
`make resize`, `make cts`, `make grt`, `make route`, `make final` (routed database and GDS) and
`make views` (LEF, Liberty at SS and FF, SPEF, netlist and SDC). `make signoff` builds all of these
from a clean checkout, runs `signoff run signoff/lvcd.toml` in full and then the project's own checks on
the final database (clock skew and insertion, floorplan and SLVT share, four-state and shift simulation).
It takes hours and runs outside CI. Build output goes to `build/`.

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
| `signoff/` | sign-off configuration, limits and pending items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
