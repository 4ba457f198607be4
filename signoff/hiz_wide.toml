include = "signoff/hiz_wide.limits.toml"
design = "designs/hiz_wide.json"

# The top is about 32,000 cells with four hardened slices, so every tool gets
# twice its usual time
patience = 2

[files]
synth = "build/hiz_wide/synth/1_synth.v"
def = "build/hiz_wide/6_final.def"
gds = "build/hiz_wide/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hiz.func.sdc"]
vars = { HIZ_VARIANT = "wide" }

[[mode]]
name = "shift"
sdc = ["constraints/hiz.shift.sdc"]
vars = { HIZ_VARIANT = "wide" }

[[macro]]
name = "fakeram_256x64"

# The derivative's hardened slice, with the views that its own layout writes,
# and its own sign-off run for the levels check and the slices' power
[[macro]]
name = "hiz_slice"
lef = "build/hiz_slice_wide/views/hiz_slice.lef"
gds = "build/hiz_slice_wide/6_final.gds"
lib = { slow = "build/hiz_slice_wide/views/hiz_slice.SS.lib", typical = "build/hiz_slice_wide/views/hiz_slice.TT.lib", fast = "build/hiz_slice_wide/views/hiz_slice.FF.lib" }
report = "build/signoff/hiz_slice_wide/report.json"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "outside reset pins, each taken in by reset synchronizers of the domains that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.command_request", "u_core_ctrl.command_ack", "u_core_ctrl.contents_valid", "u_core_ctrl.core_busy", "u_spine.slices_up"]
reason = "the four-phase command request and acknowledge, and the status levels, each through a two-flop synchronizer"

# The code and the configuration may reach the core's copies alone. An APB
# reset changes them while the request is still seen high, so no other
# register may decide from them.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_code"]
to = ["u_core_ctrl.code_ahead", "u_core_ctrl.code", "u_core_ctrl.command_refused"]
reason = "command code, held while the request is up and copied by the core one edge ahead of the copy and at the copy, a fixed time after it sees the synchronized request. An APB reset that changes it drops the request, which the core sees within its check window, so it discards the copies and the command before the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.target_width", "u_apb_regs.target_height", "u_apb_regs.clear_depth", "u_apb_regs.clear_dir"]
to = ["u_core_ctrl.readout_width", "u_core_ctrl.readout_height", "u_core_ctrl.command_depth", "u_core_ctrl.command_dir"]
reason = "configuration, held while the request is up and copied by the core at the copy. An APB reset that changes it drops the request, and the core discards the copy with the command"

[[crossing]]
scheme = "qualified"
from = ["u_core_ctrl.snapshot", "u_core_ctrl.command_refused"]
reason = "the refusal flag, held from the copy, and the snapshot counters, loaded on the cycle after it, both at least three cycles before the acknowledge rises and taken by the APB side once it sees the synchronized acknowledge"

# Inputs that the design never reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "prim_data[383]"]
reason = "the interface ignores the byte offset of the APB address, no register has bits 31:24, and bit 383 of a primitive is reserved"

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

# Activity for power from the sustained workload. Each slice draws the power
# of the derivative slice's own sign-off run, which the macro's report names.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
