include = "signoff/gemv_tile.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/gemv_tile/1_synth.v"
odb = "build/gemv_tile/final.odb"
gds = "build/gemv_tile/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "gemv_slice"
lef = "build/gemv_slice/gemv_slice.lef"
gds = "build/gemv_slice/final.gds"
lib = { slow = "build/gemv_slice/gemv_slice_slow.lib", fast = "build/gemv_slice/gemv_slice_fast.lib" }

[[macro]]
name = "gemv_front"
lef = "build/gemv_front/gemv_front.lef"
gds = "build/gemv_front/final.gds"
lib = { slow = "build/gemv_front/gemv_front_slow.lib", fast = "build/gemv_front/gemv_front_fast.lib" }
