# senlis-rxp revision B sign-off
include = "signoff/senlis_rxp_revb.limits.toml"
design = "design.json"
patience = 4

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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous at the port, each through its two-flop synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement in revision A; scan flops replace plain flops in synthesis"
