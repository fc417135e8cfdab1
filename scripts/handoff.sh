#!/usr/bin/env bash
# Hand-off views of both revisions
set -uo pipefail

source_a=${HANDOFF_A:-build/senlis_rxp}
source_b=${HANDOFF_B:-build/senlis_rxp_revb}
out_dir=${HANDOFF_OUT:-build/handoff}
record_dir=${HANDOFF_RECORD-handoff}
revisions=${HANDOFF_REVISIONS:-A B}
threads=${THREADS:-4}
openroad="openroad -no_init -exit"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} QT_QPA_PLATFORM=offscreen
start=$(date +%s)

# Take each revision once, A before B, and refuse any other name
for revision in $revisions; do
    case $revision in
        A|B) ;;
        *) echo "handoff: FAIL (no revision $revision: HANDOFF_REVISIONS takes A, B or both)"; exit 1 ;;
    esac
done
revisions=$(for revision in A B; do case " $revisions " in *" $revision "*) echo "$revision" ;; esac; done | xargs)
if [ -z "$revisions" ]; then
    echo "handoff: FAIL (HANDOFF_REVISIONS names no revision)"
    exit 1
fi

# Folder of a revision's final views
source_of() {
    if [ "$1" = A ]; then echo "$source_a"; else echo "$source_b"; fi
}

# Check the inputs
for revision in $revisions; do
    folder=$(source_of "$revision")
    for file in 6_final.odb 6_final.gds 6_final.v; do
        if [ ! -s "$folder/$file" ]; then
            echo "handoff: FAIL (no $folder/$file)"
            exit 1
        fi
    done
done
if [ ! -s "$source_a/scan_chains.txt" ]; then
    echo "handoff: FAIL (no $source_a/scan_chains.txt)"
    exit 1
fi
for revision in $revisions; do
    echo "handoff: revision $revision from $(source_of "$revision"), into $out_dir"
done

# Run one OpenROAD session of a revision, and note a failure in the revision's list.
# Arguments: revision, log name, script, settings.
session() {
    local revision=$1 name=$2 script=$3
    shift 3
    local logs=$out_dir/logs/$revision
    local begin=$(date +%s)
    if env OUT_DIR="$logs" THREADS="$session_threads" REVISION="$revision" HANDOFF_DB="$out_dir/$revision/senlis_rxp.odb" \
        HANDOFF_VIEWS="$out_dir/$revision" "$@" $openroad "scripts/$script.tcl" > "$logs/$name.log" 2>&1; then
        echo "handoff: revision $revision $name done in $(( $(date +%s) - begin )) s"
    else
        tail -n 5 "$logs/$name.log"
        echo "handoff: revision $revision $name FAILED, see $logs/$name.log"
        echo "session $name failed, see $logs/$name.log" >> "$logs/failed.txt"
    fi
}

# Write every view of one revision. Arguments: revision, source folder.
revision_views() {
    local revision=$1 source=$2
    local views=$out_dir/$revision logs=$out_dir/logs/$revision
    rm -rf "$views" "$logs"
    mkdir -p "$views" "$logs"
    : > "$logs/failed.txt"

    # Copy the final database, GDS, netlist, pin order and scan chains. Revision B keeps revision A's
    # chains, so a folder without its own takes them from revision A's.
    local chains=$source/scan_chains.txt
    if [ ! -s "$chains" ]; then
        chains=$source_a/scan_chains.txt
        echo "handoff: revision $revision takes its scan chains from $source_a"
    fi
    if ! cp "$source/6_final.odb" "$views/senlis_rxp.odb" || ! cp "$source/6_final.gds" "$views/senlis_rxp.gds" \
        || ! cp "$source/6_final.v" "$views/senlis_rxp.v" || ! cp constraints/pin_order.txt "$views/pin_order.txt" \
        || ! cp "$chains" "$views/scan_chains.txt"; then
        echo "handoff: FAIL (revision $revision: could not copy the final views from $source)"
        return 1
    fi
    echo "handoff: revision $revision database, GDS, netlist, pin order and scan chains copied"

    # Netlist with supplies, abstract, pin table and parasitics
    session "$revision" views handoff_views

    # Constraints of each mode, then its Liberty models, one corner a session
    for mode in func shift; do
        session "$revision" "sdc_$mode" handoff_sdc MODE=$mode
        for corner in SS TT FF; do
            session "$revision" "model_${mode}_$corner" handoff_model MODE=$mode CORNER=$corner
        done
    done

    # Gather the clock figures of the three corners
    if ls "$views"/clocks_*.txt > /dev/null 2>&1; then
        {
            echo "# Clocks of senlis_rxp revision $revision in the func mode, written by scripts/handoff_model.tcl (make handoff)"
            echo "# from the final database, its extraction and senlis_rxp_func_model.sdc, one corner a session. Both clock"
            echo "# pins get an ideal edge at time 0. Insertion is the rising edge's arrival at the registers' clock pins,"
            echo "# midway between early and late with the 5% derates, in ps; SRAM clock pins are left out. Crossing gives"
            echo "# the worst setup and hold slack, in ps, of the paths from one clock to the other."
            echo "# figure    corner clock       registers    min_ps   mean_ps    max_ps"
            for corner in SS TT FF; do
                grep '^insertion' "$views/clocks_$corner.txt"
            done
            echo "# figure    corner paths                 setup_ps   hold_ps"
            for corner in SS TT FF; do
                grep '^crossing' "$views/clocks_$corner.txt"
            done
        } > "$views/clocks.txt"
        rm -f "$views"/clocks_*.txt
    fi
}

# The revisions side by side, each session with a share of the threads
count=$(echo $revisions | wc -w)
session_threads=$(( threads > count ? threads / count : 1 ))
jobs=""
for revision in $revisions; do
    revision_views "$revision" "$(source_of "$revision")" &
    jobs="$jobs $!"
done
copied=1
for job in $jobs; do
    wait "$job" || copied=0
done
if [ $copied = 0 ]; then
    exit 1
fi

# Compare the pins of the two revisions, and put the result beside each revision's pin table. With one
# revision there is nothing to compare, and its compare_pins.txt is listed as not written.
if [ "$revisions" = "A B" ]; then
    echo "handoff: comparing the pins of both revisions"
    REVISION_A_DB="$out_dir/A/senlis_rxp.odb" REVISION_B_DB="$out_dir/B/senlis_rxp.odb" \
        $openroad scripts/compare_pins.tcl > "$out_dir/logs/compare_pins.log" 2>&1
    grep '^compare_pins:' "$out_dir/logs/compare_pins.log" > "$out_dir/logs/compare_pins.txt"
    for revision in A B; do
        cp "$out_dir/logs/compare_pins.txt" "$out_dir/$revision/compare_pins.txt"
    done
    compared=$(tail -n 1 "$out_dir/logs/compare_pins.txt")
    echo "handoff: $compared"
    if [ "$compared" != "compare_pins: PASS" ]; then
        for revision in A B; do
            echo "the pin comparison did not pass, see $out_dir/logs/compare_pins.log" >> "$out_dir/logs/$revision/failed.txt"
        done
    fi
else
    echo "handoff: pins not compared, since only revision $revisions is in this hand-off"
fi

# List the views that are missing or empty
expected="senlis_rxp.odb senlis_rxp.gds senlis_rxp.v senlis_rxp_pwr.v senlis_rxp.lef senlis_rxp.spef pin_order.txt pins.txt
    compare_pins.txt clocks.txt scan_chains.txt"
for mode in func shift; do
    expected="$expected senlis_rxp_$mode.sdc senlis_rxp_${mode}_model.sdc"
    for corner in SS TT FF; do
        expected="$expected senlis_rxp_${mode}_$corner.lib"
    done
done
for revision in $revisions; do
    : > "$out_dir/logs/$revision/missing.txt"
    for file in $expected; do
        if [ ! -s "$out_dir/$revision/$file" ]; then
            echo "$file" >> "$out_dir/logs/$revision/missing.txt"
        fi
    done
done

# Write each revision's manifest: the run, the commit, and every file with its size and sha256
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no -- . ':(exclude)handoff')" ]; then
    commit="$commit with uncommitted changes"
fi
for revision in $revisions; do
    views=$out_dir/$revision
    if [ "$revision" = A ]; then
        run=${HANDOFF_RUN_A:-not named}
        source=$source_a
    else
        run=${HANDOFF_RUN_B:-not named}
        source=$source_b
    fi
    {
        echo "# Hand-off of senlis_rxp revision $revision, written by scripts/handoff.sh (make handoff)"
        echo "# run: $run"
        echo "# source: $source"
        echo "# commit: $commit"
        echo "# size_bytes sha256 file"
        (cd "$views" && find . -type f ! -name manifest.txt -printf '%P\n' | LC_ALL=C sort | while read -r file; do
            echo "$(stat -c %s "$file") $(sha256sum "$file" | cut -d ' ' -f 1) $file"
        done)
        sed 's/^/# not written: /' "$out_dir/logs/$revision/missing.txt"
        sed 's/^/# failed: /' "$out_dir/logs/$revision/failed.txt"
    } > "$views/manifest.txt"
    echo "handoff: $views/manifest.txt"
done

# Keep the manifests and pin tables in the repository
if [ -n "$record_dir" ]; then
    mkdir -p "$record_dir"
    {
        echo "# Hand-off of senlis_rxp, written by scripts/handoff.sh (make handoff): the manifests of revisions $revisions in $out_dir"
        for revision in $revisions; do
            echo
            sed -e "s|^\([0-9][0-9]* [0-9a-f]\{64\} \)|\1$revision/|" "$out_dir/$revision/manifest.txt"
        done
    } > "$record_dir/manifest.txt"
    for revision in $revisions; do
        cp "$out_dir/$revision/pins.txt" "$record_dir/pins_${revision,,}.txt"
    done
    echo "handoff: manifest and pin tables in $record_dir"
fi

# Verdict
elapsed=$(( $(date +%s) - start ))
faults=0
for revision in $revisions; do
    sed "s/^/handoff: revision $revision not written: /" "$out_dir/logs/$revision/missing.txt"
    sed "s/^/handoff: revision $revision /" "$out_dir/logs/$revision/failed.txt"
    faults=$(( faults + $(cat "$out_dir/logs/$revision/missing.txt" "$out_dir/logs/$revision/failed.txt" | wc -l) ))
done
if [ "$faults" -gt 0 ]; then
    echo "handoff: FAIL ($faults views or checks missing, $elapsed s)"
    exit 1
fi
echo "handoff: PASS (revisions $revisions in $out_dir, $elapsed s)"
