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

The block is not signed off. The base RTL is frozen at commit 8371513 ("Register the ingest's room levels,
add a skid after the rows stage, copy spine and read selects"), and the two late changes are patches in
`eco/` applied to copies. Run 15 is the latest layout: run 14's detailed route after the post-route ECO
stage, which swapped 72 cells to the faster threshold voltage of the same cell and changed no wire. The
sign-off command judged runs 14 and 15 in full. On run 15 setup, hold, slew and capacitance pass in both
modes and corners (setup +12.0 ps at SS, hold +1.1 ps at FF), as do the function checks, gate-level
simulation, equivalence, structure, crossings, placement, macros, grid, LVS (traced metal, since the kit
has no device deck), power, IR drop, DRC, clocks and the constraint checks. Three items are open. Routing
keeps the 10 markers of run 14's route: six Rect Only on the clock trunk's double-width wires on M5 and four
M4 spacing at the lowest pin of each stacked queue macro. The comparison with the RTL fails on 64 register
bits that synthesis merged into equal registers of other names (runs/r12_register_merges.rst). The
nine-item latency case with a 15-byte completing beat takes 21 cycles on the base, one over the bound.
The flow at the head of this repository removes the causes of the first two (double spacing only on the
trunk, 0.288 um between stacked macros, both registers of each merged pair kept). Run 16 carries these
changes up to a global route with no overflow (setup -10.1 ps on 5 endpoints and hold +19.6 ps by the
flow's report), and its detailed route has not been started.
Run 15's figures come from the flow of commit "Post-route ECO stage: threshold-voltage swaps against the
extracted route first" on run 14's route, run 14's from commit "Global route: repair 20% under the slew and
capacitance limits, since run 12 left 17 pins over 320 ps after routing", and the bench figures from
commit "Bench: round-robin order, idle clock gates and a queue catch-up case".

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Input rate, sustained workload | 16 bytes a cycle | 16.000 | bench run `test=workload`, RTL | met |
| Output rate, sustained workload | 4 values a cycle | 4.000 | bench run `test=workload`, RTL | met |
| Batch-to-output latency | at most 20 cycles | 21 in the nine-item case with 15 bytes kept (20 with 16), every lane | bench, RTL | open |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `make function` | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | `make function` | met |
| Core clock, setup at SS with OCV | 1.0 GHz | WNS +12.0 ps in func, +4.29 ns in shift | run 15, sign-off | met |
| Hold at SS and FF | no violation | +1.1 ps at FF and +28.9 ps at SS, both modes | run 15, sign-off | met |
| Slew | Liberty's limits | no pin over | run 15, sign-off | met |
| Cells | about 50,000 planned, ceiling 100,000 | 132,668 at synthesis, 145,053 routed | runs 8 and 15 | over the plan |
| Lanes | 6 to 8 | 6 | runs 2 and 3 | set from the cell count |
| Utilization at floorplan | 46% | 46.00% | run 8 | met |
| Outline | 1.5:1, long edge south | 323.352 x 215.568 um in runs 8 to 15; 324.324 x 216.216 um with the 64 kept registers | runs 8 to 15, CI placement | met |
| Pin edges and order | streams south in the DMA hub's order, the rest west | 294 south, 103 west, in order | run 15, `scripts/check_floorplan.py --final` | met |
| Scan | 8 chains, balanced within 5% | 8 chains of 1,928 flops on the routed database, shift simulation passes | run 15, `scripts/shift_sim.py` | met |
| Clock skew at port registers | 30 ps | func 18.9 ps at SS; shift 81.9 ps at SS | run 15, `scripts/clock_report.tcl` | open in shift |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | run 15, `scripts/check_floorplan.py --final` | met |
| Static IR drop | within 3% per rail | 1.19% on VDD (8.4 mV), 1.09% on VSS, estimate | run 15, sign-off | met |
| Routing | signals M1 to M7, no violation | M2 to M7, 10 violations (router and sign-off agree) | runs 14 and 15 | open |
| Stepping B | signs off | bench passes (single-tag rate 2.000 fields a cycle); patch adds 173 cells on the global-routed base | bench, `flow/eco/patch.py` | not routed |
| B with overlong flag | signs off | bench passes; patch adds 200 cells, the limit, on B's global-routed database | bench, `flow/eco/patch.py` | not routed |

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
`make -j3 ci NUM_CORES=6`, the function checks beside the flow. Clean clones with an empty HOME passed in
39 minutes beside other runs (commit "Record runs 14 and 15 in full sign-off") and in 40 minutes on an
otherwise idle machine (commit "Record run 16 up to its global route"), against an aim of 20 minutes that
is not met.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make early`,
`make function`, `make fourstate` and `make shift` (the project's gate-level checks) and `make gate-faults`
(each of them failing on a planted netlist fault). After global placement the flow goes on with
`make resize`, `make cts`, `make grt`, `make route`, `make final` (routed database and GDS) and
`make views` (LEF, Liberty at SS and FF, SPEF, netlist and SDC). `make signoff` builds all of these
from a clean checkout, runs `signoff run signoff/lvcd.toml` in full and then the project's own checks on
the final database (clock skew and insertion, floorplan and SLVT share, four-state and shift simulation).
It takes hours and runs outside CI. Build output goes to `build/`.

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
