# ============================================================================
# tfu_slice.toml : sign-off configuration of the hardened slice
# ============================================================================

include = "signoff/tfu_slice.limits.toml"
design  = "designs/tfu_slice.json"

[files]
synth = "build/flow_slice/results/asap7/tfu_slice/base/1_2_yosys.v"
odb   = "build/flow_slice/results/asap7/tfu_slice/base/6_final.odb"
gds   = "build/flow_slice/results/asap7/tfu_slice/base/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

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
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after floorplan and stitches four chains after global placement"
