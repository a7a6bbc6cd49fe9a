# Top manuka_rast: sign-off configuration of release 1.0
include = ["signoff/manuka_rast.limits.toml", "signoff/manuka_rast.bumps.toml", "signoff/manuka_rast.common.toml"]
design = "designs/manuka_rast.json"

[files]
synth = "build/manuka_rast/1_synth.v"
odb = "build/manuka_rast/6_final.odb"
gds = "build/manuka_rast/6_final.gds"
