include = "signoff/hiz_eco3_wide.limits.toml"
design = "designs/hiz_eco3_wide.json"

# The top is about 32,000 cells with four hardened slices, so every tool gets
# twice its usual time
patience = 2

[files]
synth = "build/hiz_eco3_wide/synth/1_synth.v"
def = "build/hiz_eco3_wide/6_final.def"
gds = "build/hiz_eco3_wide/6_final.gds"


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

# The derivative's hardened slice, unchanged by the revision, with the views
# that its own layout writes, and its own sign-off run for the levels check and
# the slices' power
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

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.command_code", "u_apb_regs.target_width", "u_apb_regs.target_height", "u_apb_regs.clear_depth", "u_apb_regs.clear_dir"]
reason = "command code and configuration, held while the request is up and copied by the core a fixed time after it sees the synchronized request"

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

# Revision 0x03 is an all-layer change on the product's routed base top. Its
# new cells take free and filler sites, so the removed cell and the fillers
# under the new cells are the only start cells that may be missing.
# Written by scripts/eco_frozen.py from the ECO stage's record: begin
[frozen]
start = "build/hiz_wide/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "revision 0x03 adds cells on free and filler sites and removes the copy strobe gate that it leaves with no load, so the removed gate and the fillers under the new cells are the only start cells missing. Every other cell keeps its master, place and orientation, and the pins, outline, ports and clock tree stay as the base built them"
# 1 removed cells and 256 taken fillers
except = [
  "u_core_ctrl.u_snapshot_gate._02_",
  "FILLER_315_4212",
  "FILLER_315_4214",
  "FILLER_315_4216",
  "FILLER_315_4218",
  "FILLER_315_4220",
  "FILLER_315_4222",
  "FILLER_315_4224",
  "FILLER_315_4226",
  "FILLER_315_4228",
  "FILLER_315_4230",
  "FILLER_314_4216",
  "FILLER_314_4218",
  "FILLER_314_4220",
  "FILLER_314_4203",
  "FILLER_314_4205",
  "FILLER_314_4207",
  "FILLER_416_4273",
  "FILLER_416_4275",
  "FILLER_416_4277",
  "FILLER_416_4279",
  "FILLER_417_4269",
  "FILLER_417_4271",
  "FILLER_417_4273",
  "FILLER_415_4064",
  "FILLER_415_4066",
  "FILLER_415_4068",
  "FILLER_415_4070",
  "FILLER_415_4072",
  "FILLER_415_4074",
  "FILLER_417_4402",
  "FILLER_417_4404",
  "FILLER_417_4406",
  "FILLER_414_4404",
  "FILLER_414_4406",
  "FILLER_414_4408",
  "FILLER_415_4436",
  "FILLER_415_4438",
  "FILLER_415_4440",
  "FILLER_415_4442",
  "FILLER_415_4444",
  "FILLER_415_4446",
  "FILLER_418_4051",
  "FILLER_418_4053",
  "FILLER_418_4055",
  "FILLER_418_4057",
  "FILLER_418_4059",
  "FILLER_418_4061",
  "FILLER_418_4063",
  "FILLER_417_4088",
  "FILLER_417_4090",
  "FILLER_417_4092",
  "FILLER_417_4094",
  "FILLER_417_4096",
  "FILLER_417_4098",
  "FILLER_417_4100",
  "FILLER_417_4353",
  "FILLER_417_4355",
  "FILLER_417_4357",
  "FILLER_420_4347",
  "FILLER_420_4349",
  "FILLER_420_4351",
  "FILLER_417_4379",
  "FILLER_417_4381",
  "FILLER_417_4383",
  "FILLER_416_4379",
  "FILLER_416_4381",
  "FILLER_416_4383",
  "FILLER_419_4424",
  "FILLER_419_4426",
  "FILLER_419_4428",
  "FILLER_419_4430",
  "FILLER_419_4418",
  "FILLER_419_4420",
  "FILLER_419_4422",
  "FILLER_420_4250",
  "FILLER_420_4252",
  "FILLER_420_4254",
  "FILLER_419_4247",
  "FILLER_419_4249",
  "FILLER_419_4251",
  "FILLER_419_4253",
  "FILLER_420_4438",
  "FILLER_420_4440",
  "FILLER_420_4442",
  "FILLER_420_4444",
  "FILLER_418_4457",
  "FILLER_418_4459",
  "FILLER_418_4461",
  "FILLER_419_4050",
  "FILLER_419_4052",
  "FILLER_419_4054",
  "FILLER_419_4056",
  "FILLER_422_4052",
  "FILLER_422_4054",
  "FILLER_422_4056",
  "FILLER_422_4058",
  "FILLER_421_4096",
  "FILLER_421_4098",
  "FILLER_421_4100",
  "FILLER_420_4081",
  "FILLER_420_4083",
  "FILLER_420_4085",
  "FILLER_419_4129",
  "FILLER_419_4131",
  "FILLER_419_4133",
  "FILLER_418_4117",
  "FILLER_418_4119",
  "FILLER_418_4121",
  "FILLER_418_4123",
  "FILLER_419_4192",
  "FILLER_419_4194",
  "FILLER_419_4196",
  "FILLER_419_4198",
  "FILLER_419_4200",
  "FILLER_419_4202",
  "FILLER_419_4291",
  "FILLER_419_4293",
  "FILLER_419_4295",
  "FILLER_422_4290",
  "FILLER_422_4292",
  "FILLER_422_4294",
  "FILLER_422_4296",
  "FILLER_422_4372",
  "FILLER_422_4374",
  "FILLER_422_4376",
  "FILLER_417_4371",
  "FILLER_417_4373",
  "FILLER_417_4375",
  "FILLER_417_4377",
  "FILLER_421_4413",
  "FILLER_421_4415",
  "FILLER_421_4417",
  "FILLER_421_4419",
  "FILLER_421_4421",
  "FILLER_421_4423",
  "FILLER_419_4225",
  "FILLER_419_4227",
  "FILLER_419_4229",
  "FILLER_419_4231",
  "FILLER_423_4225",
  "FILLER_423_4227",
  "FILLER_423_4229",
  "FILLER_423_4231",
  "FILLER_419_4463",
  "FILLER_419_4465",
  "FILLER_419_4467",
  "FILLER_422_4459",
  "FILLER_422_4461",
  "FILLER_422_4463",
  "FILLER_420_4023",
  "FILLER_420_4025",
  "FILLER_420_4027",
  "FILLER_420_4029",
  "FILLER_419_4023",
  "FILLER_419_4025",
  "FILLER_419_4027",
  "FILLER_419_4029",
  "FILLER_423_4138",
  "FILLER_423_4140",
  "FILLER_423_4142",
  "FILLER_423_4144",
  "FILLER_423_4148",
  "FILLER_423_4150",
  "FILLER_423_4152",
  "FILLER_420_4169",
  "FILLER_420_4171",
  "FILLER_420_4173",
  "FILLER_419_4172",
  "FILLER_419_4174",
  "FILLER_419_4176",
  "FILLER_419_4178",
  "FILLER_422_4205",
  "FILLER_422_4207",
  "FILLER_422_4209",
  "FILLER_422_4211",
  "FILLER_418_4207",
  "FILLER_418_4209",
  "FILLER_418_4211",
  "FILLER_418_4213",
  "FILLER_419_4233",
  "FILLER_419_4235",
  "FILLER_419_4237",
  "FILLER_423_4233",
  "FILLER_423_4235",
  "FILLER_423_4237",
  "FILLER_420_4264",
  "FILLER_420_4266",
  "FILLER_420_4268",
  "FILLER_423_4258",
  "FILLER_423_4260",
  "FILLER_423_4262",
  "FILLER_419_4308",
  "FILLER_419_4310",
  "FILLER_419_4312",
  "FILLER_423_4308",
  "FILLER_423_4310",
  "FILLER_423_4312",
  "FILLER_421_4282",
  "FILLER_421_4284",
  "FILLER_421_4286",
  "FILLER_420_4272",
  "FILLER_420_4274",
  "FILLER_420_4276",
  "FILLER_420_4278",
  "FILLER_423_4336",
  "FILLER_423_4338",
  "FILLER_423_4340",
  "FILLER_419_4341",
  "FILLER_419_4343",
  "FILLER_419_4345",
  "FILLER_422_4362",
  "FILLER_422_4364",
  "FILLER_422_4366",
  "FILLER_422_4368",
  "FILLER_420_4357",
  "FILLER_420_4359",
  "FILLER_420_4361",
  "FILLER_420_4393",
  "FILLER_420_4395",
  "FILLER_420_4397",
  "FILLER_420_4399",
  "FILLER_422_4390",
  "FILLER_422_4392",
  "FILLER_422_4394",
  "FILLER_423_4130",
  "FILLER_423_4132",
  "FILLER_423_4134",
  "FILLER_422_4113",
  "FILLER_422_4115",
  "FILLER_422_4117",
  "FILLER_423_4164",
  "FILLER_423_4166",
  "FILLER_423_4168",
  "FILLER_423_4170",
  "FILLER_423_4172",
  "FILLER_423_4174",
  "FILLER_423_4219",
  "FILLER_423_4221",
  "FILLER_423_4223",
  "FILLER_419_4219",
  "FILLER_419_4221",
  "FILLER_419_4223",
  "FILLER_423_4268",
  "FILLER_423_4270",
  "FILLER_423_4272",
  "FILLER_423_4274",
  "FILLER_426_4272",
  "FILLER_426_4274",
  "FILLER_426_4276",
  "FILLER_423_4318",
  "FILLER_423_4320",
  "FILLER_423_4322",
  "FILLER_423_4324",
  "FILLER_419_4326",
  "FILLER_419_4328",
  "FILLER_419_4330",
]

# 76 new cells and 42 fillers in the gaps
[[goal]]
figure = "cells_added"
max = 118

[[goal]]
figure = "cells_removed"
max = 257

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
# Written by scripts/eco_frozen.py from the ECO stage's record: end
