# ============================================================================
# tfu_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/tfu_top.limits.toml", "signoff/tfu_top_bumps.toml"]
design   = "designs/tfu_top.json"
patience = 3

# The flow variant whose layout is judged: eco from make top-eco, the
# repair after routing, or base from make top-final (-D variant=base)
[vars]
variant = "eco"

[files]
synth = "build/flow_top/results/asap7/tfu_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/tfu_top/$variant/6_final.odb"
gds   = "build/flow_top/results/asap7/tfu_top/$variant/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "tfu_slice"
lef  = "build/flow_slice/views/tfu_slice.lef"
gds  = "build/flow_slice/results/asap7/tfu_slice/eco/6_final.gds"
lib  = { slow = "build/flow_slice/views/tfu_slice_slow.lib", fast = "build/flow_slice/views/tfu_slice_fast.lib", typical = "build/flow_slice/views/tfu_slice_typical.lib" }

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tfu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfu_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tfu_top_mbist.sdc"]

# ============================================================================
# Power
# ============================================================================

# Activity comes from the peak case at the end of the workload run, where
# every footprint straddles a fold into four blocks and misses, the block
# return is busy in every cycle and lrb_in flips half its bits per cycle.
# The window leaves out the first and last tenth of its requests.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]"]
reason = "L1 requests carry 16-byte aligned addresses with bits 3 to 0 cleared (interface section 3)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every APB register is a 32-bit word at a word address, so the two low address bits are not decoded (interface section 5)"

# ============================================================================
# Crossings
# ============================================================================

# In shift mode test_mode bypasses the reset synchronisers, so this entry
# leaves out the functional mode and comes first there.
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers in shift mode, and the tester holds both resets released while it shifts and captures"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
reason = "both resets assert asynchronously and release through two-stage synchronisers in each clock domain; either one also resets the register crossing in both domains (interface section 6)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_toggle", "u_engine.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register crossing, two stages on each side"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.access_write", "u_apb.access_select", "u_apb.access_data"]
reason = "held in the APB domain from the request toggle until the acknowledge returns; the engine takes them once the synchronised request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.read_data"]
reason = "held in the core domain from the acknowledge toggle until the next request; the APB side loads apb_prdata once the synchronised acknowledge toggle changes"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice_*.scan_in"]
modes  = ["func", "mbist"]
reason = "scan inputs are timed in shift mode only; with scan_en at 0 in the functional and MBIST modes the slices' chains carry no function"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches its core and APB chains"
