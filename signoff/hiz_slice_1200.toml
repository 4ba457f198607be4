include = "signoff/hiz_slice_1200.limits.toml"
design = "designs/hiz_slice_1200.json"

[files]
synth = "build/hiz_slice_1200/synth/1_synth.v"
def = "build/hiz_slice_1200/6_final.def"
gds = "build/hiz_slice_1200/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_slice.func.sdc"]
vars = { HIZ_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/hiz_slice.shift.sdc"]
vars = { HIZ_GRADE = "1200" }

# Spine and scan ports in functional mode
# The top keeps 450 ps of a spine input path, and its fastest path is taken
# as zero delay after the mean clock arrival, so the minimum delays are 0.
# Scan outputs keep 450 ps outside as at 1.0 GHz.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Spine outputs in functional mode, where the top keeps 553 ps of the path
[[timing.port]]
name = "credit"
modes = ["func"]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ready"
modes = ["func"]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "landed_first"
modes = ["func"]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hit"
modes = ["func"]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "miss"
modes = ["func"]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmd_done"
modes = ["func"]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 0.553]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every port in scan shift, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The slice has no reset synchronizer to bypass, and keeps the test-mode
# input so that its test ports match the top's
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer, and the port keeps its test interface equal to the top's"

# Lock-up latches of the scan chains, one in each link that passes from one
# clock gate's flops to another's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches in the scan links between clock gates; each holds its bit for half a cycle in shift and lies on no functional path"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement"

# Activity for power from the sustained workload
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
