#!/bin/sh
# Buffer ECO rounds on the routed database
set -e

# Clear the rounds of an earlier run
rm -f "$OUT_DIR"/6_4_eco.odb "$OUT_DIR"/6_4_eco_*.odb "$OUT_DIR"/6_4_eco_*_report.txt "$OUT_DIR"/6_4_eco_*.guide \
    "$OUT_DIR"/6_4_eco_*clock_nets.txt
rm -rf "$OUT_DIR"/6_4_eco_*_swap

# Run rounds until one finds nothing to mend, which writes 6_4_eco.odb
for round in 1 2 3 4 5; do
    echo "6_4_eco: round $round"
    if [ "$REVISION" = B ]; then
        # List revision B's register clock nets over the slew limit at the typical corner, for the round
        # to split; the round's input keeps the wires of the extraction named
        if [ "$round" = 1 ]; then
            input="$OUT_DIR/6_3_eco.odb" spef="$OUT_DIR/6_3_eco_before.spef"
        else
            input="$OUT_DIR/6_4_eco_$((round - 1)).odb" spef="$OUT_DIR/6_4_eco_$((round - 1))_clock.spef"
        fi
        SLEW_DB="$input" SLEW_SPEF="$spef" SLEW_NETS="$OUT_DIR/6_4_eco_${round}_clock_nets.txt" \
            openroad -no_init -exit flow/revb_clock_slew.tcl
        ECO_ROUND=$round openroad -no_init -exit flow/revb_eco_route.tcl
    else
        ECO_ROUND=$round openroad -no_init -exit flow/eco_route.tcl
    fi

    # Route the round again, one attempt a session, while an attempt leaves nets to route
    attempt=1
    while [ -f "$OUT_DIR/6_4_eco_${round}_reroute.odb" ] && [ ! -f "$OUT_DIR/6_4_eco_${round}.odb" ]; do
        ECO_ROUND=$round REROUTE_ATTEMPT=$attempt openroad -no_init -exit flow/eco_reroute.tcl
        attempt=$((attempt + 1))
    done
    if [ -f "$OUT_DIR/6_4_eco.odb" ]; then
        cat "$OUT_DIR"/6_4_eco_*_report.txt > "$OUT_DIR/6_4_eco_report.txt"
        [ "$REVISION" = B ] || exit 0
        # Fail where a register clock pin of revision B is still over its slew limit at the typical corner
        SLEW_DB="$OUT_DIR/6_4_eco.odb" SLEW_SPEF="$spef" SLEW_NETS="$OUT_DIR/6_4_eco_clock_nets.txt" SLEW_STRICT=1 \
            openroad -no_init -exit flow/revb_clock_slew.tcl > "$OUT_DIR/6_4_eco_clock_slew.log" 2>&1 || status=$?
        grep "^revb_clock_slew:" "$OUT_DIR/6_4_eco_clock_slew.log" | tee -a "$OUT_DIR/6_4_eco_report.txt"
        exit "${status:-0}"
    fi

    # Fail where the round left a signal net without a wire
    WIRES_DB="$OUT_DIR/6_4_eco_$round.odb" openroad -no_init -exit flow/eco_wires.tcl

    # Close the routed round by threshold voltage swaps, which keep its wires: on revision B clock buffers
    # first (flow/revb_swap.tcl), then on both the ECO stage's data cell swaps (flow/eco.tcl, in a folder of
    # its own whose inputs are this round's database and guides)
    mv "$OUT_DIR/6_4_eco_$round.odb" "$OUT_DIR/6_4_eco_${round}_routed.odb"
    swap="$OUT_DIR/6_4_eco_${round}_swap"
    mkdir "$swap"
    ln -s "../6_4_eco_$round.guide" "$swap/6_1_grt.guide"
    if [ "$REVISION" = B ]; then
        ECO_ROUND=$round openroad -no_init -exit flow/revb_swap.tcl
        ln -s "../6_4_eco_${round}_clock.odb" "$swap/6_2_route.odb"
    else
        ln -s "../6_4_eco_${round}_routed.odb" "$swap/6_2_route.odb"
    fi
    OUT_DIR="$swap" openroad -no_init -exit flow/eco.tcl
    if [ "$REVISION" = B ]; then
        cat "$OUT_DIR/6_4_eco_${round}_clock_before_report.txt" "$OUT_DIR/6_4_eco_${round}_clock_report.txt" \
            >> "$OUT_DIR/6_4_eco_${round}_report.txt"
        rm "$OUT_DIR/6_4_eco_${round}_clock_before_report.txt" "$OUT_DIR/6_4_eco_${round}_clock_report.txt"
    fi
    sed "s/^6_3_eco/6_4_eco_${round}_swap/" "$swap/6_3_eco_report.txt" >> "$OUT_DIR/6_4_eco_${round}_report.txt"
    mv "$swap/6_3_eco.odb" "$OUT_DIR/6_4_eco_$round.odb"
done
echo "6_4_eco: timing or limits still missed after round 5"
exit 1
