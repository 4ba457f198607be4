include = "signoff/hiz_eco3_1200.limits.toml"
design = "designs/hiz_eco3_1200.json"

# The top is about 32,000 cells with four hardened slices, so every tool gets
# twice its usual time
patience = 2

[files]
synth = "build/hiz_eco3_1200/synth/1_synth.v"
def = "build/hiz_eco3_1200/6_final.def"
gds = "build/hiz_eco3_1200/6_final.gds"


[[mode]]
name = "func"
sdc = ["constraints/hiz.func.sdc"]
vars = { HIZ_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/hiz.shift.sdc"]
vars = { HIZ_GRADE = "1200" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The grade's hardened slice, unchanged by the revision, with the views that
# its own layout writes, and its own sign-off run for the levels check
[[macro]]
name = "hiz_slice"
lef = "build/hiz_slice_1200/views/hiz_slice.lef"
gds = "build/hiz_slice_1200/6_final.gds"
lib = { slow = "build/hiz_slice_1200/views/hiz_slice.SS.lib", typical = "build/hiz_slice_1200/views/hiz_slice.TT.lib", fast = "build/hiz_slice_1200/views/hiz_slice.FF.lib" }
report = "build/signoff/hiz_slice_1200/report.json"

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
# of the fast slice's own sign-off run on the same workload (38.64 mW at TT
# and 1.2 GHz, its SRAMs included) through the top's grid, so the top's IR
# drop from its M9 pins counts it too.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw = { hiz_slice = 38.64 }

# Revision 0x03 is an all-layer change on the product's routed base top. Its
# new cells take free and filler sites, so the removed cell and the fillers
# under the new cells are the only start cells that may be missing.
# Written by scripts/eco_frozen.py from the ECO stage's record: begin
[frozen]
start = "build/hiz_1200/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "revision 0x03 adds cells on free and filler sites and removes the copy strobe gate that it leaves with no load, so the removed gate and the fillers under the new cells are the only start cells missing. Every other cell keeps its master, place and orientation, and the pins, outline, ports and clock tree stay as the base built them"
# 1 removed cells and 245 taken fillers
except = [
  "u_core_ctrl.u_snapshot_gate._02_",
  "FILLER_668_2245",
  "FILLER_668_2247",
  "FILLER_668_2249",
  "FILLER_668_2251",
  "FILLER_665_2243",
  "FILLER_665_2245",
  "FILLER_665_2247",
  "FILLER_665_2249",
  "FILLER_665_2251",
  "FILLER_665_2253",
  "FILLER_665_2255",
  "FILLER_665_2257",
  "FILLER_665_2259",
  "FILLER_668_2253",
  "FILLER_668_2255",
  "FILLER_668_2257",
  "FILLER_743_2443",
  "FILLER_743_2445",
  "FILLER_743_2447",
  "FILLER_743_2449",
  "FILLER_743_2451",
  "FILLER_743_2453",
  "FILLER_741_2522",
  "FILLER_741_2524",
  "FILLER_741_2526",
  "FILLER_741_2528",
  "FILLER_741_2530",
  "FILLER_741_2532",
  "FILLER_741_2534",
  "FILLER_741_2550",
  "FILLER_741_2552",
  "FILLER_741_2554",
  "FILLER_741_2556",
  "FILLER_741_2544",
  "FILLER_741_2546",
  "FILLER_741_2548",
  "FILLER_743_2270",
  "FILLER_743_2272",
  "FILLER_743_2274",
  "FILLER_742_2270",
  "FILLER_742_2272",
  "FILLER_742_2274",
  "FILLER_746_2519",
  "FILLER_746_2521",
  "FILLER_746_2523",
  "FILLER_746_2525",
  "FILLER_745_2528",
  "FILLER_745_2530",
  "FILLER_745_2532",
  "FILLER_745_2544",
  "FILLER_745_2546",
  "FILLER_745_2548",
  "FILLER_743_2542",
  "FILLER_743_2544",
  "FILLER_743_2546",
  "FILLER_742_2575",
  "FILLER_742_2577",
  "FILLER_742_2579",
  "FILLER_745_2567",
  "FILLER_745_2569",
  "FILLER_745_2571",
  "FILLER_746_2260",
  "FILLER_746_2262",
  "FILLER_746_2264",
  "FILLER_743_2260",
  "FILLER_743_2262",
  "FILLER_743_2264",
  "FILLER_744_2303",
  "FILLER_744_2305",
  "FILLER_744_2307",
  "FILLER_746_2292",
  "FILLER_746_2294",
  "FILLER_746_2296",
  "FILLER_746_2399",
  "FILLER_746_2401",
  "FILLER_746_2403",
  "FILLER_747_2401",
  "FILLER_747_2403",
  "FILLER_747_2405",
  "FILLER_744_2466",
  "FILLER_744_2468",
  "FILLER_744_2470",
  "FILLER_747_2460",
  "FILLER_747_2462",
  "FILLER_747_2464",
  "FILLER_747_2466",
  "FILLER_744_2482",
  "FILLER_744_2484",
  "FILLER_744_2486",
  "FILLER_744_2488",
  "FILLER_744_2492",
  "FILLER_744_2494",
  "FILLER_744_2496",
  "FILLER_746_2511",
  "FILLER_746_2513",
  "FILLER_746_2515",
  "FILLER_746_2517",
  "FILLER_744_2504",
  "FILLER_744_2506",
  "FILLER_744_2508",
  "FILLER_744_2510",
  "FILLER_746_2323",
  "FILLER_746_2325",
  "FILLER_746_2327",
  "FILLER_743_2309",
  "FILLER_743_2311",
  "FILLER_743_2313",
  "FILLER_746_2266",
  "FILLER_746_2268",
  "FILLER_746_2270",
  "FILLER_746_2272",
  "FILLER_746_2274",
  "FILLER_746_2276",
  "FILLER_746_2492",
  "FILLER_746_2494",
  "FILLER_746_2496",
  "FILLER_747_2486",
  "FILLER_747_2488",
  "FILLER_747_2490",
  "FILLER_746_2286",
  "FILLER_746_2288",
  "FILLER_746_2290",
  "FILLER_749_2292",
  "FILLER_749_2294",
  "FILLER_749_2296",
  "FILLER_746_2339",
  "FILLER_746_2341",
  "FILLER_746_2343",
  "FILLER_747_2348",
  "FILLER_747_2350",
  "FILLER_747_2352",
  "FILLER_750_2464",
  "FILLER_750_2466",
  "FILLER_750_2468",
  "FILLER_747_2454",
  "FILLER_747_2456",
  "FILLER_747_2458",
  "FILLER_747_2434",
  "FILLER_747_2436",
  "FILLER_747_2438",
  "FILLER_747_2440",
  "FILLER_747_2442",
  "FILLER_747_2444",
  "FILLER_747_2446",
  "FILLER_746_2473",
  "FILLER_746_2475",
  "FILLER_746_2477",
  "FILLER_750_2475",
  "FILLER_750_2477",
  "FILLER_750_2479",
  "FILLER_750_2536",
  "FILLER_750_2538",
  "FILLER_750_2540",
  "FILLER_750_2542",
  "FILLER_745_2536",
  "FILLER_745_2538",
  "FILLER_745_2540",
  "FILLER_745_2542",
  "FILLER_750_2308",
  "FILLER_750_2310",
  "FILLER_750_2312",
  "FILLER_750_2314",
  "FILLER_751_2309",
  "FILLER_751_2311",
  "FILLER_751_2313",
  "FILLER_750_2419",
  "FILLER_750_2421",
  "FILLER_750_2423",
  "FILLER_747_2419",
  "FILLER_747_2421",
  "FILLER_747_2423",
  "FILLER_751_2454",
  "FILLER_751_2456",
  "FILLER_751_2458",
  "FILLER_752_2467",
  "FILLER_752_2469",
  "FILLER_752_2471",
  "FILLER_750_2500",
  "FILLER_750_2502",
  "FILLER_750_2504",
  "FILLER_752_2491",
  "FILLER_752_2493",
  "FILLER_752_2495",
  "FILLER_750_2577",
  "FILLER_750_2579",
  "FILLER_750_2581",
  "FILLER_748_2583",
  "FILLER_748_2585",
  "FILLER_748_2587",
  "FILLER_752_2401",
  "FILLER_752_2403",
  "FILLER_752_2405",
  "FILLER_752_2407",
  "FILLER_750_2407",
  "FILLER_750_2409",
  "FILLER_750_2411",
  "FILLER_751_2325",
  "FILLER_751_2327",
  "FILLER_751_2329",
  "FILLER_751_2331",
  "FILLER_751_2333",
  "FILLER_751_2335",
  "FILLER_749_2385",
  "FILLER_749_2387",
  "FILLER_749_2389",
  "FILLER_752_2393",
  "FILLER_752_2395",
  "FILLER_752_2397",
  "FILLER_752_2444",
  "FILLER_752_2446",
  "FILLER_752_2448",
  "FILLER_750_2429",
  "FILLER_750_2431",
  "FILLER_750_2433",
  "FILLER_752_2347",
  "FILLER_752_2349",
  "FILLER_752_2351",
  "FILLER_750_2351",
  "FILLER_750_2353",
  "FILLER_750_2355",
  "FILLER_752_2382",
  "FILLER_752_2384",
  "FILLER_752_2386",
  "FILLER_754_2379",
  "FILLER_754_2381",
  "FILLER_754_2383",
  "FILLER_752_2409",
  "FILLER_752_2411",
  "FILLER_752_2413",
  "FILLER_752_2415",
  "FILLER_752_2417",
  "FILLER_752_2419",
  "FILLER_752_2560",
  "FILLER_752_2562",
  "FILLER_752_2564",
  "FILLER_753_2560",
  "FILLER_753_2562",
  "FILLER_753_2564",
  "FILLER_754_2359",
  "FILLER_754_2361",
  "FILLER_754_2363",
  "FILLER_754_2365",
  "FILLER_749_2363",
  "FILLER_749_2365",
  "FILLER_749_2367",
]

# 76 new cells and 26 fillers in the gaps
[[goal]]
figure = "cells_added"
max = 102

[[goal]]
figure = "cells_removed"
max = 246

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
# Written by scripts/eco_frozen.py from the ECO stage's record: end
