include = ["signoff/lvcd.limits.toml", "signoff/lvcd_common.toml"]
design = "build/eco/b_flag/src/design.json"

[files]
synth = "build/eco/b_flag/synth/results/1_2_yosys.v"
odb = "build/eco/b_flag/results/6_final.odb"
gds = "build/eco/b_flag/results/6_final.gds"

# crossings of the OVERLONG flag
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.clear_request", "u_apb.clear_ack"]
reason = "request and acknowledge levels of the OVERLONG clear handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_mask"]
to = ["gen_lane*.u_lane.overlong"]
reason = "the clear mask is held while the clear crosses and is used only in the strobe cycle that the synchronized request starts"

# the change against stepping B
[frozen]
start = "build/eco/b/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "gen_lane*.u_lane.overlong*",
  "u_apb.clear_request*", "u_apb.clear_ack*", "u_apb.clear_strobe*", "u_apb.clear_mask*",
  "u_apb.u_clear_request_sync.*", "u_apb.u_clear_ack_sync.*",
  "u_apb.snapshot[98]*", "u_apb.snapshot[99]*", "u_apb.snapshot[100]*",
  "u_apb.snapshot[101]*", "u_apb.snapshot[102]*", "u_apb.snapshot[103]*",
  "u_apb.sample[98]*", "u_apb.sample[99]*", "u_apb.sample[100]*",
  "u_apb.sample[101]*", "u_apb.sample[102]*", "u_apb.sample[103]*",
]
reason = "the flag revision adds the lane flags, the clear handshake and the sampled flags, each a new sink hung on an existing leaf net of its own clock tree"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

# committed views
[[rebuilt]]
committed = "views/lvcd_b_flag/lvcd.lef"
built = "build/eco/b_flag/views/lvcd.lef"

[[rebuilt]]
committed = "views/lvcd_b_flag/lvcd_slow.lib"
built = "build/eco/b_flag/views/lvcd_slow.lib"

[[rebuilt]]
committed = "views/lvcd_b_flag/lvcd_fast.lib"
built = "build/eco/b_flag/views/lvcd_fast.lib"
