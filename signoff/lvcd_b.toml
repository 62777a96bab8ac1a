include = ["signoff/lvcd.limits.toml", "signoff/lvcd_common.toml"]
design = "build/eco/b/src/design.json"

[files]
synth = "build/eco/b/synth/results/1_2_yosys.v"
odb = "build/eco/b/results/6_final.odb"
gds = "build/eco/b/results/6_final.gds"

# the change against the routed base
[frozen]
start = "build/lvcd/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ingest.group_partial*"]
reason = "the register that stepping B adds is a new sink of the clock tree, hung on an existing leaf net of the core clock"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

# committed views
[[rebuilt]]
committed = "views/lvcd_b/lvcd.lef"
built = "build/eco/b/views/lvcd.lef"

[[rebuilt]]
committed = "views/lvcd_b/lvcd_slow.lib"
built = "build/eco/b/views/lvcd_slow.lib"

[[rebuilt]]
committed = "views/lvcd_b/lvcd_fast.lib"
built = "build/eco/b/views/lvcd_fast.lib"
