#!/usr/bin/env bash
# ============================================================================
# eco_rounds.sh  ECO rounds on the routed database
# ============================================================================
# The routed database is extracted first, and each round is a session of its
# own, because extraction alters the wires that a later detailed route in
# the same session would read. Each round repairs the timing of one mode.
set -euo pipefail
openroad_command=$1
modes=${ECO_MODES:?}
input_db=${INPUT_DB:?}
input_spef=$STAGE_DIR/routed.spef

echo "eco: extraction of $input_db"
INPUT_DB=$input_db OUTPUT_SPEF=$input_spef \
    $openroad_command flow/extract.tcl > "$STAGE_DIR/extract.log" 2>&1 || { tail -30 "$STAGE_DIR/extract.log"; exit 1; }

# A round is skipped where its mode has already found nothing to repair on
# the same database: in run 013 the third round (func) changed nothing, and
# the fourth (func again) repeated its extraction and timing on the same
# database for nothing.
round=0
clean_modes=" "
last_dir=""
for mode in $modes; do
    round=$((round + 1))
    if [[ "$clean_modes" == *" $mode "* ]]; then
        echo "eco: round $round, $mode mode, skipped: the $mode mode found nothing to repair on this database"
        continue
    fi
    round_dir=$STAGE_DIR/round_$round
    mkdir -p "$round_dir"
    echo "eco: round $round, $mode mode"
    round_start=$(date +%s)
    MODE=$mode STAGE_DIR=$round_dir INPUT_DB=$input_db INPUT_SPEF=$input_spef \
        $openroad_command flow/eco.tcl > "$round_dir/eco.log" 2>&1 || { tail -30 "$round_dir/eco.log"; exit 1; }
    grep '^eco:' "$round_dir/eco.log" || true
    echo "eco: round $round took $(( $(date +%s) - round_start )) s"
    if grep -q '^eco: no timing miss.*database unchanged' "$round_dir/eco.log"; then
        clean_modes="$clean_modes$mode "
    else
        clean_modes=" "
    fi
    input_db=$round_dir/crediton_tcm.odb
    input_spef=$round_dir/crediton_tcm.spef
    last_dir=$round_dir
done
if [[ -z "$last_dir" ]]; then echo "eco: no round ran"; exit 1; fi

cp "$input_db" "$STAGE_DIR/"
for suffix in "" _slow _fast; do cp "${input_spef%.spef}$suffix.spef" "$STAGE_DIR/crediton_tcm$suffix.spef"; done
cp -r "$last_dir/reports" "$STAGE_DIR/reports"
