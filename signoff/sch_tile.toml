include = "signoff/sch_tile.limits.toml"
design = "designs/sch_tile.json"

[files]
synth = "build/flow/sch_tile/results/asap7/sch_tile/base/1_synth.v"
odb = "build/flow/sch_tile/results/asap7/sch_tile/base/6_final.odb"
gds = "build/flow/sch_tile/results/asap7/sch_tile/base/6_final.gds"

[power]
workload = "test=workload"
