include = "signoff/rxe_context_store.limits.toml"
design = "designs/rxe_context_store.json"

[files]
synth = "build/rxe_context_store/1_synth.v"
odb = "build/rxe_context_store/6_final.odb"
gds = "build/rxe_context_store/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rxe_context_store.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rxe_context_store_shift.sdc"]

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
