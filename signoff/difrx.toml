include = "signoff/difrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/difrx.v"
odb = "build/flow/final/difrx.odb"
gds = "build/flow/final/difrx.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
