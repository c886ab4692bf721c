# ============================================================================
# tfu_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/tfu_top.limits.toml", "signoff/tfu_top_bumps.toml"]
design   = "designs/tfu_top.json"
patience = 3

[files]
synth = "build/flow_top/results/asap7/tfu_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/tfu_top/base/6_final.odb"
gds   = "build/flow_top/results/asap7/tfu_top/base/6_final.gds"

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
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches its core and APB chains"
