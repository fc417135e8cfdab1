#!/usr/bin/env bash
# Both revisions to sign-off
#
# Builds revision A's GDS, then revision B in the background (it needs only revision A's final netlist)
# while revision A's own checks run. Each sign-off run waits for revision B's build, since the sign-off
# command (about 22 GB) beside revision B's detailed routing (about 24 GB) overran a 47 GB machine; revision
# B's own checks run beside revision A's sign-off. Every check runs, each failure is listed in
# build/signoff_failed.txt, and the script fails at the end if any did. Called by make signoff; kept out
# of the Makefile so that make -n signoff runs nothing.
set -uo pipefail

make=${MAKE:-make}
threads=${THREADS:-8}
config_a=${SIGNOFF_A:-signoff/senlis_rxp.toml}
config_b=${SIGNOFF_B:-signoff/senlis_rxp_revb.toml}
build_b=${REVISION_B_BUILD:-build/senlis_rxp_revb}
failed=build/signoff_failed.txt
checks_a=(xcheck scan-shift check-floorplan-selftest check-vt check-clocks)
checks_b=(checks-selftest compare-pins check-floorplan-b "check-vt REVISION=B" "check-clocks REVISION=B"
    "scan-shift SCAN_NETLIST=$build_b/6_final.v SCAN_CHAINS=$build_b/scan_chains.txt SCAN_OUT_DIR=$build_b/scan")

# Run the own checks given
run_checks() {
    local check
    for check in "$@"; do
        echo "signoff: make $check"
        # shellcheck disable=SC2086
        $make $check THREADS=$threads || echo "make $check" >> $failed
    done
}

# Run the sign-off command on one configuration
run_signoff() {
    local config=$1 log
    log=build/$(basename "$config" .toml).signoff.log
    signoff run "$config" -j "$threads" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -q "SIGNOFF PASS" || echo "signoff run $config" >> $failed
}

# Build revision A
$make gds THREADS=$threads || exit 1
rm -f $failed

# Build revision B beside revision A's own checks
echo "signoff: revision B builds in the background, log in build/revb.log"
$make revb THREADS=$threads > build/revb.log 2>&1 &
revb=$!
run_checks "${checks_a[@]}"
if ! wait $revb; then
    tail -n 30 build/revb.log
    echo "signoff: revision B did not build"
    exit 1
fi
grep -E "^[0-9_a-z]+: (running|done|inputs unchanged)|report" build/revb.log | head -n 40

# Sign off revision A beside revision B's own checks, then revision B
echo "signoff: revision B's own checks run in the background, log in build/revb_checks.log"
run_checks "${checks_b[@]}" > build/revb_checks.log 2>&1 &
checks=$!
run_signoff "$config_a"
wait $checks
cat build/revb_checks.log
run_signoff "$config_b"

if [ -s $failed ]; then
    echo "signoff: failed: $(paste -sd, $failed)"
    exit 1
fi
echo "signoff: every own check passed, and every sign-off run ended SIGNOFF PASS"
