# senlis-rxp release 1.1, revision A
include = ["signoff/senlis_rxp.limits.toml", "signoff/senlis_rxp.common.toml"]

# RTL and bench of the patched copy (make eco-source), and its synthesis
design = "build/eco/design.json"

[files]
synth = "build/senlis_rxp_eco/1_synth.v"
odb = "build/senlis_rxp_eco/6_final.odb"
gds = "build/senlis_rxp_eco/6_final.gds"

# Release 1.0's layout: the edit adds cells in free sites and moves none
[frozen]
start = "build/senlis_rxp/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["FILLER*"]
reason = "the frame-drop ECO edits the routed 1.0 database; the fill cells under the new cells are taken out and the gaps filled again"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
