include = "signoff/gemv_front.limits.toml"
design = "designs/gemv_front.json"

[files]
synth = "build/gemv_front/1_synth.v"
odb = "build/gemv_front/final.odb"
gds = "build/gemv_front/final.gds"

[[macro]]
name = "fakeram_256x128"
