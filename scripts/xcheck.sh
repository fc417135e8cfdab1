#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat <<'EOF'
Usage: scripts/xcheck.sh [--netlist FILE | --damage] [--ready x|0|1]

Simulates senlis_rxp in Icarus Verilog from unknown state, with both resets at their minimum
length and unknown data inputs, through the table walk, an idle time and then traffic
(register accesses, descriptors and frames), and checks that no control output is ever X or
Z after the reset has taken effect.

  (no option)     the RTL files of design.json, with the macro and clock-gate models of tb/models
  --netlist FILE  a gate-level netlist, with the kit's cell models and the macro models of tb/models
  --damage        the RTL must pass, and a copy of it in which the DMA output valid register
                  has lost its reset must fail on dma_wr_valid
  --ready LEVEL   value of the partners' ready inputs until the traffic starts (default x)

DESIGN_JSON names another design file (default design.json), and XCHECK_TIMEOUT sets the
simulation's limit in seconds (default 3600). Logs go to build/xcheck.
EOF
}

mode=rtl
netlist=""
ready=x
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist)
            mode=netlist
            netlist="${2:?--netlist needs a file}"
            shift 2
            ;;
        --damage)
            mode=damage
            shift
            ;;
        --ready)
            ready="${2:?--ready needs x, 0 or 1}"
            shift 2
            ;;
        -h|--help)
            usage
            exit 0
            ;;
        *)
            usage >&2
            exit 2
            ;;
    esac
done

# Tools and inputs
for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "XCHECK FAIL: $tool is not installed"
        exit 1
    fi
done

design_json="${DESIGN_JSON:-design.json}"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
if [ ${#rtl_files[@]} -eq 0 ]; then
    echo "XCHECK FAIL: no RTL files read from $design_json"
    exit 1
fi
out_dir=build/xcheck
mkdir -p "$out_dir"

# Compile and run one bench, pass only on its PASS line and a zero exit
run_bench() {
    local name=$1
    shift
    local compile_log="$out_dir/$name.compile.log"
    local run_log="$out_dir/$name.log"

    echo "xcheck: compiling $name from $# files"
    if ! iverilog -g2012 -I tests -o "$out_dir/$name.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv "$@" >"$compile_log" 2>&1; then
        grep -v "sorry:" "$compile_log" | head -20 || true
        echo "xcheck: $name does not compile with Icarus Verilog, see $compile_log"
        return 2
    fi

    echo "xcheck: simulating $name, log in $run_log"
    local status=0
    timeout "${XCHECK_TIMEOUT:-3600}" vvp -n "$out_dir/$name.vvp" "+ready=$ready" 2>&1 | tee "$run_log" || status=$?
    if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$run_log"; then
        return 1
    fi
    return 0
}

case "$mode" in
    rtl)
        # RTL with the project's simulation models
        status=0
        run_bench rtl "${rtl_files[@]}" tb/models/*.sv || status=$?
        if [ "$status" -eq 0 ]; then
            echo "XCHECK PASS: RTL ($design_json), ready inputs $ready"
        else
            echo "XCHECK FAIL: RTL ($design_json), ready inputs $ready"
            exit 1
        fi
        ;;

    netlist)
        if [ ! -f "$netlist" ]; then
            echo "XCHECK FAIL: netlist $netlist does not exist (make synth builds it)"
            exit 1
        fi
        cell_dir="${FLOW_HOME:?FLOW_HOME must point at the ORFS flow}/platforms/asap7/verilog/stdcell"
        mapfile -t cell_models < <(ls "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v "$cell_dir/empty.v")
        if [ ${#cell_models[@]} -lt 6 ]; then
            echo "XCHECK FAIL: the kit's cell models are missing from $cell_dir"
            exit 1
        fi

        # Map every threshold voltage to the RVT models
        # The kit ships behavioural models for RVT only, and the LVT and SLVT cells have the same function.
        sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$netlist" >"$out_dir/netlist_rvt.v"
        echo "xcheck: netlist $netlist, $(grep -c '_ASAP7_75t_R ' "$out_dir/netlist_rvt.v") cell instances"

        # Kit cells first, so that the netlist takes their timescale
        macro_models=(tb/models/fakeram*.sv)
        status=0
        run_bench netlist "${cell_models[@]}" "${macro_models[@]}" "$out_dir/netlist_rvt.v" || status=$?
        if [ "$status" -eq 0 ]; then
            echo "XCHECK PASS: netlist $netlist, ready inputs $ready"
        else
            echo "XCHECK FAIL: netlist $netlist, ready inputs $ready"
            exit 1
        fi
        ;;

    damage)
        # The RTL as it stands must pass first, or the failure below would prove nothing
        status=0
        run_bench rtl "${rtl_files[@]}" tb/models/*.sv || status=$?
        if [ "$status" -ne 0 ]; then
            echo "XCHECK FAIL: the RTL itself fails, so the damaged copy can't show the check working"
            exit 1
        fi

        # Copy the RTL and remove the reset of the DMA output valid register
        damaged_dir="$out_dir/damaged"
        rm -rf "$damaged_dir"
        mkdir -p "$damaged_dir"
        cp --parents "${rtl_files[@]}" "$damaged_dir"
        target="$damaged_dir/rtl/rxp_dma_arb.sv"
        pattern="^[[:space:]]*out_valid <= 1'b0;[[:space:]]*\$"
        matches=$(grep -c "$pattern" "$target" || true)
        if [ "$matches" != 1 ]; then
            echo "XCHECK FAIL: the damage does not apply, $matches lines of rtl/rxp_dma_arb.sv reset out_valid"
            exit 1
        fi
        sed -i "/$pattern/d" "$target"
        echo "xcheck: damaged copy in $damaged_dir, reset of out_valid removed:"
        diff rtl/rxp_dma_arb.sv "$target" || true

        # Run and require a failure on dma_wr_valid
        damaged_files=()
        for file in "${rtl_files[@]}"; do
            damaged_files+=("$damaged_dir/$file")
        done
        status=0
        run_bench damaged "${damaged_files[@]}" tb/models/*.sv || status=$?
        if [ "$status" -eq 2 ]; then
            echo "XCHECK FAIL: the damaged copy did not compile, so the check was not shown to fail"
            exit 1
        elif [ "$status" -eq 0 ]; then
            echo "XCHECK FAIL: the check passed a design whose DMA output valid has no reset"
            exit 1
        elif ! grep -q "dma_wr_valid is" "$out_dir/damaged.log"; then
            echo "XCHECK FAIL: the damaged copy failed, but not on dma_wr_valid"
            exit 1
        fi
        echo "XCHECK PASS: the check failed on the damaged copy as required (dma_wr_valid unknown)"
        ;;
esac
