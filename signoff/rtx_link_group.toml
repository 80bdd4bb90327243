include = "signoff/rtx_link_group.limits.toml"
design = "designs/rtx_link_group.json"

[files]
synth = "build/rtx_link_group/base/results/1_synth.v"
odb = "build/rtx_link_group/base/results/6_final.odb"
gds = "build/rtx_link_group/base/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"
