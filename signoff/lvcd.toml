include = ["signoff/lvcd.limits.toml", "signoff/lvcd_common.toml"]
design = "design.json"

[files]
synth = "build/lvcd/results/1_2_yosys.v"
odb = "build/lvcd/results/6_final.odb"
gds = "build/lvcd/results/6_final.gds"

# committed views
[[rebuilt]]
committed = "views/lvcd/lvcd.lef"
built = "build/lvcd/views/lvcd.lef"

[[rebuilt]]
committed = "views/lvcd/lvcd_slow.lib"
built = "build/lvcd/views/lvcd_slow.lib"

[[rebuilt]]
committed = "views/lvcd/lvcd_fast.lib"
built = "build/lvcd/views/lvcd_fast.lib"

# faults of the project's own checks, each planted in the base's final database or views. A
# large build is copied only in part, so each names the files that its check reads.
[[fault]]
name = "clock_leaf_late"
build = "openroad -python -no_splash -exit tests/cases/layout_faults.py late-clock build/lvcd/results/6_final.odb build/lvcd/results/6_final.odb"
command = "make --no-print-directory clock-report CLOCK_MODES=func"
says = "FAIL: skew at the clk port registers"
needs = ["build/lvcd/results/6_final.spef"]
release = true

[[fault]]
name = "macro_flipped"
build = "openroad -python -no_splash -exit tests/cases/layout_faults.py flip-macro build/lvcd/results/6_final.odb build/lvcd/results/6_final.odb"
command = "make --no-print-directory check-final"
says = "FAIL macro orientation"
needs = ["build/lvcd/results/1_synth.odb"]
release = true

[[fault]]
name = "control_output_unknown"
build = "python3 tests/cases/netlist_faults.py hold-flop build/lvcd/views/lvcd.v build/lvcd/views/lvcd.v"
command = "make --no-print-directory fourstate-final"
says = "FAIL power_on: m_axis_tvalid unknown"
release = true

[[fault]]
name = "chain_link_cut"
build = "openroad -python -no_splash -exit tests/cases/layout_faults.py cut-chain build/lvcd/results/6_final.odb build/lvcd/results/6_final.odb"
command = "make --no-print-directory shift-final"
says = "SHIFT FAIL"
release = true

[[fault]]
name = "view_missing"
build = "rm build/lvcd/views/lvcd_fast.spef"
command = "make --no-print-directory read-views"
says = "missing view"
needs = ["build/lvcd/views/*", "build/lvcd/reports/clock_report.txt"]
release = true

[[fault]]
name = "liberty_truncated"
build = "truncate --size=100000 build/lvcd/views/lvcd_slow.lib"
command = "make --no-print-directory read-views"
says = "lvcd_slow.lib line"
needs = ["build/lvcd/views/*", "build/lvcd/reports/clock_report.txt"]
release = true
