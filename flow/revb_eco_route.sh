#!/bin/sh
# Revision B's buffer ECO rounds
set -e

# Run flow/eco_route.sh's rounds through revision B's router wrapper, until one writes 6_4_eco.odb
rm -f "$OUT_DIR"/6_4_eco.odb "$OUT_DIR"/6_4_eco_*.odb "$OUT_DIR"/6_4_eco_*_report.txt "$OUT_DIR"/6_4_eco_*_reroute.guide
for round in 1 2 3 4 5; do
    echo "6_4_eco: round $round"
    ECO_ROUND=$round openroad -no_init -exit flow/revb_eco_route.tcl
    # Route the round again, one attempt a session, while an attempt leaves nets to route
    attempt=1
    while [ -f "$OUT_DIR/6_4_eco_${round}_reroute.odb" ] && [ ! -f "$OUT_DIR/6_4_eco_${round}.odb" ]; do
        ECO_ROUND=$round REROUTE_ATTEMPT=$attempt openroad -no_init -exit flow/revb_reroute.tcl
        attempt=$((attempt + 1))
    done
    if [ -f "$OUT_DIR/6_4_eco.odb" ]; then
        cat "$OUT_DIR"/6_4_eco_*_report.txt > "$OUT_DIR/6_4_eco_report.txt"
        exit 0
    fi
done
echo "6_4_eco: timing or limits still missed after round 5"
exit 1
