include = "signoff/ecs.limits.toml"
design = "design.json"

[files]
synth = "build/ecs/results/1_synth.v"
odb = "build/ecs/results/6_final.odb"
gds = "build/ecs/results/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/ecs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ecs_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
