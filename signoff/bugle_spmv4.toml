include = "signoff/bugle_spmv4.limits.toml"
design = "designs/bugle_spmv4.json"

# The flow variant and stage to judge, so that an earlier database can be read
# with -D while the routed one is being made.
[vars]
variant = "base"
stage = "6_final"

[files]
synth = "build/spmv4/flow/results/asap7/bugle_spmv4/$variant/1_2_yosys.v"
odb = "build/spmv4/flow/results/asap7/bugle_spmv4/$variant/$stage.odb"
gds = "build/spmv4/flow/results/asap7/bugle_spmv4/$variant/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/bugle_spmv.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/bugle_spmv.sdc"]

# PARENT HOLD MARGIN
# Flat timing of a parent has read hold inside a block 4 to 6 ps worse than the
# block alone, so hold at FF keeps 6 ps in each mode.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# SCAN PORT BUDGETS
# 40% of the clock period in and out: 4 ns at the 10 ns shift clock.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains and gates scan_out with scan_en after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each clearing only the two-flop synchroniser of its own clock"

# The ring's own synchroniser is cleared by the ring's logic reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring.request_q", "u_core.u_ring.acknowledge_q"]
gated_by = ["u_core.u_ring_reset.logic_rst"]
reason = "handshake levels of the ring, each taken into the other clock through bugle_sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring.config_word_q", "u_core.u_ring.snapshot_q"]
reason = "words held for a whole handshake round and loaded only when the synchronised level from their own clock says so"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["res_tlast"]
reason = "every result is one whole transfer, so res_tlast is tied to 1 on every beat and marks no block end"

# COVERAGE
[[coverage.exclude]]
module = "bugle_stream_aligner"
text = ["default: begin"]
reason = "state_q leaves reset as STATE_HEADER and every arm of the state machine assigns one of its five states. Codes 5 to 7 come only from scan shift in the netlist, and the default arm returns them to STATE_HEADER."

# HAND-OFF VIEWS
# The LEF abstract and the late and early Liberty views of each mode at SS and
# FF are committed under views/ from the closing run, and must match what `make spmv4-views` builds.
[[rebuilt]]
committed = "views/bugle_spmv4.lef"
built = "build/spmv4/handoff/bugle_spmv4.lef"

[[rebuilt]]
committed = "views/bugle_spmv4_func_slow.lib"
built = "build/spmv4/handoff/bugle_spmv4_func_slow.lib"

[[rebuilt]]
committed = "views/bugle_spmv4_func_slow_early.lib"
built = "build/spmv4/handoff/bugle_spmv4_func_slow_early.lib"

[[rebuilt]]
committed = "views/bugle_spmv4_func_fast.lib"
built = "build/spmv4/handoff/bugle_spmv4_func_fast.lib"

[[rebuilt]]
committed = "views/bugle_spmv4_func_fast_early.lib"
built = "build/spmv4/handoff/bugle_spmv4_func_fast_early.lib"

[[rebuilt]]
committed = "views/bugle_spmv4_shift_slow.lib"
built = "build/spmv4/handoff/bugle_spmv4_shift_slow.lib"

[[rebuilt]]
committed = "views/bugle_spmv4_shift_slow_early.lib"
built = "build/spmv4/handoff/bugle_spmv4_shift_slow_early.lib"

[[rebuilt]]
committed = "views/bugle_spmv4_shift_fast.lib"
built = "build/spmv4/handoff/bugle_spmv4_shift_fast.lib"

[[rebuilt]]
committed = "views/bugle_spmv4_shift_fast_early.lib"
built = "build/spmv4/handoff/bugle_spmv4_shift_fast_early.lib"
