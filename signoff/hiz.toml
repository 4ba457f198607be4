include = "signoff/hiz.limits.toml"
design = "design.json"

[files]
synth = "build/hiz/synth/1_synth.v"
def = "build/hiz/6_final.def"
gds = "build/hiz/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hiz.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened slice, with the views that its own layout writes
[[macro]]
name = "hiz_slice"
lef = "build/hiz_slice/views/hiz_slice.lef"
gds = "build/hiz_slice/views/hiz_slice.gds"
lib = { slow = "build/hiz_slice/views/hiz_slice_ss.lib", typical = "build/hiz_slice/views/hiz_slice_tt.lib", fast = "build/hiz_slice/views/hiz_slice_ff.lib" }

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "outside reset pins, each taken in by reset synchronizers of the domains that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request", "u_core_ctrl.command_ack", "u_core_ctrl.contents_valid", "u_core_ctrl.run", "u_spine.slices_up"]
reason = "the four-phase command request and acknowledge, and the status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_code", "u_apb_regs.target_width", "u_apb_regs.target_height", "u_apb_regs.clear_depth", "u_apb_regs.clear_dir"]
reason = "command code and configuration, held while the request is up and copied by the core a fixed time after it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snapshot", "u_core_ctrl.command_refused"]
reason = "snapshot counters and the refusal flag, held from the copy and taken by the APB side once it sees the synchronized acknowledge"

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
