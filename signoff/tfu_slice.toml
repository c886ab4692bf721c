# ============================================================================
# tfu_slice.toml : sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/tfu_slice.limits.toml"
design  = "designs/tfu_slice.json"

[files]
synth = "build/flow_slice/results/asap7/tfu_slice/base/1_2_yosys.v"
odb   = "build/flow_slice/results/asap7/tfu_slice/eco/6_final.odb"
gds   = "build/flow_slice/results/asap7/tfu_slice/eco/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

# ============================================================================
# Slice bench
# ============================================================================

# Drives the slice alone, so that rst_n can stay low for a single edge, which
# the top never allows, and reads the SRAM model's count of accesses while the
# slice is idle.
[[extra_bench]]
top       = "tfu_slice_tb"
files     = ["tb/tfu_tb_pkg.sv", "tb/tfu_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=short_reset +seed=1", "+test=short_reset +seed=2"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tfu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tfu_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/tfu_slice_mbist.sdc"]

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
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches four chains after global placement"

# The slice has no reset synchroniser of its own to bypass in scan, so
# nothing inside reads test_mode. The port stays because the slice's port
# list in the specification carries every scan control to each slice.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "kept in the slice's specified port list for scan; the slice has no reset synchroniser that it would bypass"

[[allow]]
what   = "constant_output"
names  = ["fetch_slot[4]"]
reason = "the L1 tag carries a 5-bit slot field (interface section 1), and the 16-entry tag array uses slots 0 to 15 only"

# ============================================================================
# Port budgets
# ============================================================================

# Every slice port meets a top register across the spine (specification,
# section on the slice's ports). 350 ps covers the longest run, from the
# return register at the spine centre to the far pin of an end slice.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# In shift the top's own 3.0 ns scan budget comes on top of the run.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.35]
output_ns = [0.0, 3.35]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
