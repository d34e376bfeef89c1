include = "signoff/sch_top.limits.toml"
design = "designs/sch_top.json"

[files]
synth = "build/flow/sch_top/results/asap7/sch_top/base/1_synth.v"
odb = "build/flow/sch_top/results/asap7/sch_top/base/6_final.odb"
gds = "build/flow/sch_top/results/asap7/sch_top/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[power]
workload = "test=sustained"
