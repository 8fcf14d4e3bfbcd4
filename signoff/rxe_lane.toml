include = "signoff/rxe_lane.limits.toml"
design = "designs/rxe_lane.json"

[files]
synth = "build/rxe_lane/1_synth.v"
odb = "build/rxe_lane/6_final.odb"
gds = "build/rxe_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rxe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rxe_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Every port is registered on both sides: 64% of the period outside, 36% inside.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 64.0]
output_pct = [0.0, 64.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["ctx_req_data[51]", "ctx_req_data[52]", "ctx_req_data[53]", "ctx_req_data[54]", "ctx_req_data[55]", "ctx_req_data[56]", "hit_data[2]", "hit_data[3]"]
reason = "the reserved context bits and the lane field of the match word are zero at the lane, as the specification defines them"

[[allow]]
what = "unread_input"
names = ["ctx_rsp_data[51]", "ctx_rsp_data[52]", "ctx_rsp_data[53]", "ctx_rsp_data[54]", "ctx_rsp_data[55]", "ctx_rsp_data[56]", "seg_stage_length[5]"]
reason = "reserved context bits are ignored, and the lane keeps the segment length as length minus one in five bits, which covers 1 to 32"
