# senlis-rxp revision A sign-off
include = ["signoff/senlis_rxp.limits.toml", "signoff/senlis_rxp.common.toml"]
design = "design.json"

[files]
synth = "build/senlis_rxp/1_synth.v"
odb = "build/senlis_rxp/6_final.odb"
gds = "build/senlis_rxp/6_final.gds"
