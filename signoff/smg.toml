include = ["signoff/smg.limits.toml", "signoff/smg_common.toml"]
design = "design.json"

[files]
synth = "build/smg/synth/smg.v"
odb = "build/smg/final.odb"
gds = "build/smg/final.gds"
