include = "signoff/rtx_top.limits.toml"
design = "designs/rtx_top.json"

[files]
synth = "build/rtx_top/base/results/1_synth.v"
odb = "build/rtx_top/base/results/6_final.odb"
gds = "build/rtx_top/base/results/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
