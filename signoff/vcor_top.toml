# Valaam-COR top level, release 1.0, with the partition as a hardened block
include = ["signoff/vcor_top.limits.toml", "signoff/vcor_top_base.toml"]

[files]
synth = "build/vcor_top/1_synth.v"
odb = "build/vcor_top/6_final.odb"
gds = "build/vcor_top/6_final.gds"
