# senlis-rxp release 1.1, revision B against revision A: run with --only frozen
include = ["signoff/senlis_rxp_revb.limits.toml", "signoff/senlis_rxp.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/senlis_rxp_eco/1_synth.v"
odb = "build/senlis_rxp_revb_eco/6_final.odb"
gds = "build/senlis_rxp_revb_eco/6_final.gds"

# Revision A's release 1.1 layout: the same logic and the same pins
[frozen]
start = "build/senlis_rxp_eco/6_final.odb"
keep = ["logic", "pins"]
reason = "revision B carries revision A's netlist, and both take the one edit list of release 1.1; its south and west pins keep their places"
