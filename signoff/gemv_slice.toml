include = "signoff/gemv_slice.limits.toml"
design = "designs/gemv_slice.json"

[files]
synth = "build/gemv_slice/1_synth.v"
odb = "build/gemv_slice/final.odb"
gds = "build/gemv_slice/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[mode]]
name = "func"
sdc = ["constraints/gemv_slice_func.sdc", "constraints/gemv_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_slice_shift.sdc"]

# every port in shift: 2 ns outside, as at the tile, and the table bus with
# its functional hold budgets
[[timing.port]]
name = ["rst_n", "w_*", "scan_*", "p_*", "tb_ready", "build_grant"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tb_data"]
modes = ["shift"]
input_ns = [0.010, 2.0]

[[timing.port]]
name = ["tb_valid", "tb_factor"]
modes = ["shift"]
input_ns = [0.025, 2.0]

[[timing.port]]
name = ["tb_address"]
modes = ["shift"]
input_ns = [0.060, 2.0]

# weight beat and reset from the top's pipeline registers, with the hold
# budgets that the tile gives at FF
[[timing.port]]
name = ["w_*"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.025, 0.30]

# table bus from the front end's registers, hold budgets as for the reset
[[timing.port]]
name = ["tb_data"]
modes = ["func"]
input_ns = [0.010, 0.30]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["tb_valid", "tb_factor"]
modes = ["func"]
input_ns = [0.025, 0.30]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["tb_address"]
modes = ["func"]
input_ns = [0.060, 0.30]
output_ns = [0.0, 0.65]

# ready and grant back to the front end's build pipeline across one channel,
# which must see them 180 ps after its clock
[[timing.port]]
name = ["tb_ready", "build_grant"]
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.77]

# partials to the top's adder tree
[[timing.port]]
name = ["p_*"]
modes = ["func"]
output_ns = [0.0, 0.59]

# scan from the tile's south edge, 450 ps outside the tile and 140 ps across it
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# drivers and loads, as at the tile
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# flops become scan flops after the floorplan and the chains are stitched
# after placement, so the netlists are compared in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
