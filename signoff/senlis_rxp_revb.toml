# senlis-rxp revision B sign-off
include = ["signoff/senlis_rxp_revb.limits.toml", "signoff/senlis_rxp.common.toml"]
design = "design.json"

# Revision A's synthesized netlist, from which revision B starts through revision A's final netlist
[files]
synth = "build/senlis_rxp/1_synth.v"
odb = "build/senlis_rxp_revb/6_final.odb"
gds = "build/senlis_rxp_revb/6_final.gds"

# Revision A's layout: the same logic and the same pins
[frozen]
start = "build/senlis_rxp/6_final.odb"
keep = ["logic", "pins"]
reason = "revision B starts from revision A's signed-off netlist, and its south and west pins keep their places"
