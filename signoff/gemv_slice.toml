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
