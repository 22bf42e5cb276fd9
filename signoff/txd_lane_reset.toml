include = "signoff/txd_lane.limits.toml"
design = "designs/txd_lane_reset.json"

# release 1.3.1: release 1.3's lane, unchanged, judged again under the top's fixed RTL with the port reset test
[files]
synth = "build/txd_lane_eco/synth/txd_lane.v"
def = "build/txd_lane_eco/6_final.def"
gds = "build/txd_lane_eco/6_final.gds"

# The layout files are release 1.3's own. The sign-off command refuses a start equal to the final layout,
# so the lane is held to release 1.3's final netlist.
[frozen]
start = "build/txd_lane_eco/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

[[fault]]
patch = "eco/faults/stage10_select.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/null_zero_bit8.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/null_from_stage3.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stage5_select_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stage5_null_everywhere.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/null_void_extent.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/null_error_block.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/stage10_srgb_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/null_alpha_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/null_red_kept.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/txd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txd_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# the top's memories, for the bench that tests the lane where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.v"]

# half a period on each side of the lane boundary, both sides registered
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, chains stitched after the first global placement and put in order of their leaf clock nets after the tree is built"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer to bypass; the port keeps the four lanes' scan controls the same as the top's"
