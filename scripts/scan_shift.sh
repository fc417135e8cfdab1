#!/usr/bin/env bash
# Scan shift simulation through every chain
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/scan_shift.sh NETLIST [CHAIN_REPORT]

Traces the 16 scan chains of a stitched senlis_rxp netlist from scan_out[i] back to scan_in[i],
checks that every scan flop is on exactly one chain, compares the chains with the flow's chain
report when one is given, and then shifts a pattern through all chains at once in Icarus Verilog
with the kit's cell models. Each scan_out[i] must return the pattern after exactly the chain's
length, with the chain's inversion.

Without a report the traced lengths are the expectation. SCAN_OUT_DIR sets the output folder
(default build/scan) and SCAN_TIMEOUT the simulation's limit in seconds (default 7200).
EOF
}

if [ $# -eq 1 ] && { [ "$1" = "-h" ] || [ "$1" = "--help" ]; }; then
    usage
    exit 0
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    usage >&2
    exit 2
fi
netlist="$1"
report="${2:-}"

# Tools and inputs
for tool in openroad iverilog vvp; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "SCAN FAIL: $tool is not installed"
        exit 1
    fi
done
if [ ! -f "$netlist" ]; then
    echo "SCAN FAIL: netlist $netlist does not exist"
    exit 1
fi
if [ -n "$report" ] && [ ! -f "$report" ]; then
    echo "SCAN FAIL: chain report $report does not exist"
    exit 1
fi
: "${FLOW_HOME:?FLOW_HOME must point at the ORFS flow}"
out_dir="${SCAN_OUT_DIR:-build/scan}"
mkdir -p "$out_dir"
rm -f "$out_dir/chains.plusargs" "$out_dir/shift.log"

# Trace the chains
echo "scan: netlist $netlist, chain report ${report:-none (traced lengths are the expectation)}"
trace_status=0
SCAN_NETLIST="$netlist" SCAN_REPORT="$report" SCAN_TRACE="$out_dir/chains_traced.txt" \
    SCAN_PLUSARGS="$out_dir/chains.plusargs" \
    openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl 2>&1 |
    tee "$out_dir/trace.log" | grep "^scan:" || trace_status=$?
if ! grep -q "^scan: chain structure as expected" "$out_dir/trace.log"; then
    trace_status=1
fi
if [ ! -s "$out_dir/chains.plusargs" ]; then
    echo "SCAN FAIL: the trace wrote no chain lengths, see $out_dir/trace.log"
    exit 1
fi
mapfile -t plusargs <"$out_dir/chains.plusargs"

# Map every threshold voltage to the RVT models
# The kit ships behavioural models for RVT only, and the LVT and SLVT cells have the same function.
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
mapfile -t cell_models < <(ls "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v "$cell_dir/empty.v")
if [ ${#cell_models[@]} -lt 6 ]; then
    echo "SCAN FAIL: the kit's cell models are missing from $cell_dir"
    exit 1
fi
sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$netlist" >"$out_dir/netlist_rvt.v"

# Give the flip-flop models a clock-to-output delay of 10 ps in a generated copy. Without delays the
# clock tree's buffers order the clock edges only by delta cycles, and after the tree a flop whose
# clock comes through more buffers than its neighbour's took the neighbour's new value (6 of 16
# chains failed on the routed netlist).
seq_model=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_TT_*.v)
sed -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' "$seq_model" >"$out_dir/seq_models_delayed.v"
delayed=$(grep -c 'buf #0.01 (' "$out_dir/seq_models_delayed.v" || true)
if [ "$delayed" -lt 20 ]; then
    echo "SCAN FAIL: only $delayed flop outputs delayed in $out_dir/seq_models_delayed.v"
    exit 1
fi
mapfile -t cell_models < <(printf '%s\n' "${cell_models[@]}" | grep -v "_SEQ_RVT_TT_"; echo "$out_dir/seq_models_delayed.v")
echo "scan: $delayed flip-flop and latch outputs given 10 ps in the simulation models"

# Compile the bench with the kit cells first, so that the netlist takes their timescale
echo "scan: compiling the shift bench"
if ! iverilog -g2012 -I tests -o "$out_dir/shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv \
        "${cell_models[@]}" tb/models/fakeram*.sv "$out_dir/netlist_rvt.v" >"$out_dir/compile.log" 2>&1; then
    grep -v "sorry:" "$out_dir/compile.log" | head -20 || true
    echo "SCAN FAIL: the shift bench does not compile, see $out_dir/compile.log"
    exit 1
fi

# Shift
echo "scan: simulating, log in $out_dir/shift.log"
shift_status=0
timeout "${SCAN_TIMEOUT:-7200}" vvp -n "$out_dir/shift.vvp" "${plusargs[@]}" 2>&1 | tee "$out_dir/shift.log" || shift_status=$?
if ! grep -q "^SCAN PASS" "$out_dir/shift.log"; then
    shift_status=1
fi

# Verdict
if [ "$trace_status" -eq 0 ] && [ "$shift_status" -eq 0 ]; then
    echo "SCAN PASS: $netlist, 16 chains traced and shifted"
    exit 0
fi
reasons=()
[ "$trace_status" -ne 0 ] && reasons+=("chain structure")
[ "$shift_status" -ne 0 ] && reasons+=("shift simulation")
echo "SCAN FAIL: $netlist, $(IFS=,; echo "${reasons[*]}" | sed 's/,/ and /')"
exit 1
