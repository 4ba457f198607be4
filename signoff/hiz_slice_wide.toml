include = "signoff/hiz_slice_wide.limits.toml"
design = "designs/hiz_slice_wide.json"

[files]
synth = "build/hiz_slice_wide/synth/1_synth.v"
def = "build/hiz_slice_wide/6_final.def"
gds = "build/hiz_slice_wide/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz_slice.func.sdc"]
vars = { HIZ_VARIANT = "wide" }

[[mode]]
name = "shift"
sdc = ["constraints/hiz_slice.shift.sdc"]
vars = { HIZ_VARIANT = "wide" }

# Spine ports in functional mode
# The top keeps 450 ps of each cycle on the spine side, and its fastest path
# is taken as zero delay after the mean clock arrival, so the minimum delays
# are 0.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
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
