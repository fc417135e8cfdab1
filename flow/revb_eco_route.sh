#!/bin/sh
# Revision B's buffer ECO rounds
set -e

# Run flow/eco_route.sh's rounds through revision B's router wrapper, until one writes 6_4_eco.odb
rm -f "$OUT_DIR"/6_4_eco.odb "$OUT_DIR"/6_4_eco_*.odb "$OUT_DIR"/6_4_eco_*_report.txt "$OUT_DIR"/6_4_eco_*.guide \
    "$OUT_DIR"/6_4_eco_*clock_nets.txt
rm -rf "$OUT_DIR"/6_4_eco_*_swap
for round in 1 2 3 4 5; do
    echo "6_4_eco: round $round"
    # List the register clock nets over the slew limit at the typical corner, for the round to split; the
    # round's input keeps the wires of the extraction named
    if [ "$round" = 1 ]; then
        input="$OUT_DIR/6_3_eco.odb" spef="$OUT_DIR/6_3_eco_before.spef"
    else
        input="$OUT_DIR/6_4_eco_$((round - 1)).odb" spef="$OUT_DIR/6_4_eco_$((round - 1))_clock.spef"
    fi
    SLEW_DB="$input" SLEW_SPEF="$spef" SLEW_NETS="$OUT_DIR/6_4_eco_${round}_clock_nets.txt" \
        openroad -no_init -exit flow/revb_clock_slew.tcl
    ECO_ROUND=$round openroad -no_init -exit flow/revb_eco_route.tcl
    # Route the round again, one attempt a session, while an attempt leaves nets to route
    attempt=1
    while [ -f "$OUT_DIR/6_4_eco_${round}_reroute.odb" ] && [ ! -f "$OUT_DIR/6_4_eco_${round}.odb" ]; do
        ECO_ROUND=$round REROUTE_ATTEMPT=$attempt openroad -no_init -exit flow/revb_reroute.tcl
        attempt=$((attempt + 1))
    done
    if [ -f "$OUT_DIR/6_4_eco.odb" ]; then
        cat "$OUT_DIR"/6_4_eco_*_report.txt > "$OUT_DIR/6_4_eco_report.txt"
        # Fail where a register clock pin is still over its slew limit at the typical corner
        SLEW_DB="$OUT_DIR/6_4_eco.odb" SLEW_SPEF="$spef" SLEW_NETS="$OUT_DIR/6_4_eco_clock_nets.txt" SLEW_STRICT=1 \
            openroad -no_init -exit flow/revb_clock_slew.tcl > "$OUT_DIR/6_4_eco_clock_slew.log" 2>&1 || status=$?
        grep "^revb_clock_slew:" "$OUT_DIR/6_4_eco_clock_slew.log" | tee -a "$OUT_DIR/6_4_eco_report.txt"
        exit "${status:-0}"
    fi

    # Fail where the round left a signal net without a wire
    WIRES_DB="$OUT_DIR/6_4_eco_$round.odb" openroad -no_init -exit flow/revb_wires.tcl

    # Close the routed round by threshold voltage swaps, which keep its wires: clock buffers first
    # (flow/revb_swap.tcl), then the ECO stage's data cell swaps (flow/eco.tcl, in a folder of its own
    # whose inputs are this round's database and guides)
    mv "$OUT_DIR/6_4_eco_$round.odb" "$OUT_DIR/6_4_eco_${round}_routed.odb"
    ECO_ROUND=$round openroad -no_init -exit flow/revb_swap.tcl
    swap="$OUT_DIR/6_4_eco_${round}_swap"
    mkdir "$swap"
    ln -s "../6_4_eco_${round}_clock.odb" "$swap/6_2_route.odb"
    ln -s "../6_4_eco_$round.guide" "$swap/6_1_grt.guide"
    OUT_DIR="$swap" openroad -no_init -exit flow/eco.tcl
    cat "$OUT_DIR/6_4_eco_${round}_clock_before_report.txt" "$OUT_DIR/6_4_eco_${round}_clock_report.txt" \
        >> "$OUT_DIR/6_4_eco_${round}_report.txt"
    sed "s/^6_3_eco/6_4_eco_${round}_swap/" "$swap/6_3_eco_report.txt" >> "$OUT_DIR/6_4_eco_${round}_report.txt"
    rm "$OUT_DIR/6_4_eco_${round}_clock_before_report.txt" "$OUT_DIR/6_4_eco_${round}_clock_report.txt"
    mv "$swap/6_3_eco.odb" "$OUT_DIR/6_4_eco_$round.odb"
done
echo "6_4_eco: timing or limits still missed after round 5"
exit 1
