#!/usr/bin/env bash
# =================================================================
# eco_passes.sh  timing ECO passes on the routed top
# =================================================================
# Usage: eco_passes.sh SOURCE_DB FINAL_DB MAX_PASSES -- ORFS_COMMAND...
#
# Each pass extracts the routed database, repairs timing on its own
# wires, routes the changed nets while the router may move the routed
# ones around them (ECO_PASS_HOLD = 0; 1 holds them fixed, with the
# neighbours within ECO_PASS_NEIGHBOUR_UM freed), and runs the route ECO
# on what that route left. The clock is balanced only by the timing ECO
# before the passes (ECO_CLOCK_TCL is cleared here). The passes stop when the
# extracted misses are gone or a pass gains less than ECO_PASS_GAIN_PS;
# the best routed database of the passes becomes FINAL_DB.
set -euo pipefail

source_db=$1
final_db=$2
max_passes=$3
shift 4
orfs=("$@")

results=$(dirname "$final_db")
reports=${results/\/results\//\/reports\/}
logs=${results/\/results\//\/logs\/}
gain_ps=${ECO_PASS_GAIN_PS:-1.0}
neighbour_um=${ECO_PASS_NEIGHBOUR_UM:-0}
hold_routed=${ECO_PASS_HOLD:-0}

# Sum of the negative worst slacks (setup SS, hold SS, hold FF) on the
# FLW-0790 line of a stage in a log; a log without that line fails
misses() {
  local log=$1 stage=$2
  local line
  line=$(grep "FLW-0790\] Slack in ps: $stage " "$log" | tail -1)
  if [[ -z $line ]]; then
    echo "eco_passes: no $stage slack line in $log" >&2
    return 1
  fi
  awk -v line="$line" 'BEGIN {
    n = split(line, word, " ")
    for (i = 1; i <= n; i++) {
      if (word[i] == "slow") corner = "slow"
      if (word[i] == "fast") corner = "fast"
      if (word[i] == "setup" && corner == "slow") setup = word[i + 1]
      if (word[i] == "hold" && corner == "slow") hold_slow = word[i + 1]
      if (word[i] == "hold" && corner == "fast") hold_fast = word[i + 1]
    }
    if (setup == "" || hold_slow == "" || hold_fast == "") exit 1
    total = 0
    if (setup < 0) total += setup
    if (hold_slow < 0) total += hold_slow
    if (hold_fast < 0) total += hold_fast
    printf "%.1f\n", total
  }'
}

# Router violations left, from the route ECO's FLW-0779 line
violations() {
  local count
  count=$(grep -o "Router violations after the ECO: [0-9]*" "$1" | tail -1 | awk '{ print $NF }')
  if [[ -z $count ]]; then
    echo "eco_passes: no violation count in $1" >&2
    return 1
  fi
  echo "$count"
}

cp "$source_db" "$results/5_9_p0_routed.odb"
best_db=$results/5_9_p0_routed.odb
best=""
previous=""

for (( pass = 1; pass <= max_passes; pass++ )); do
  stem=5_9_p$pass
  "${orfs[@]}" run RUN_SCRIPT="$FLOW_SCRIPTS/eco_extract.tcl" RUN_LOG_NAME_STEM=${stem}_extract \
    ECO_SOURCE_NAME=5_9_p$((pass - 1))_routed.odb ECO_SDC_NAME=5_route.sdc \
    ECO_NAMED_DB="$results/${stem}_named.odb" ECO_SPEF="$results/${stem}_before.spef"
  total=$(misses "$logs/${stem}_extract.log" eco_extracted)
  echo "eco_passes: pass $pass starts from misses of $total ps"

  # The database that this pass starts from is the result of the last one
  if [[ -n $previous ]] && awk -v now="$total" -v best="$best" -v gain="$gain_ps" \
                            'BEGIN { exit !(now < best + gain) }'; then
    echo "eco_passes: pass $((pass - 1)) gained less than $gain_ps ps, stopping"
    if awk -v now="$total" -v best="$best" 'BEGIN { exit !(now > best) }'; then
      best=$total
      best_db=$results/5_9_p$((pass - 1))_routed.odb
    fi
    break
  fi
  best=$total
  best_db=$results/5_9_p$((pass - 1))_routed.odb
  previous=$pass
  if [[ $total == 0.0 ]]; then
    echo "eco_passes: no timing miss left"
    break
  fi

  "${orfs[@]}" run RUN_SCRIPT="$FLOW_SCRIPTS/eco_timing.tcl" RUN_LOG_NAME_STEM=${stem}_timing \
    ECO_SOURCE_NAME=${stem}_named.odb ECO_SDC_NAME=5_route.sdc ECO_SPEF="$results/${stem}_before.spef" \
    ECO_TIMING_REPAIR=1 ECO_TIMING_ROUTE=1 ECO_KEEP_VIOLATIONS=1 DETAILED_ROUTE_END_ITERATION=8 ECO_CLOCK_TCL= \
    ECO_TIMING_NEIGHBOUR_UM="$neighbour_um" ECO_TIMING_HOLD="$hold_routed" ECO_DB="$results/${stem}_timing.odb"
  "${orfs[@]}" run RUN_SCRIPT="$FLOW_SCRIPTS/eco_drc.tcl" RUN_LOG_NAME_STEM=${stem}_drc ECO_DRC_STEM=${stem}_drc \
    ECO_SOURCE_DB="$results/${stem}_timing.odb" ECO_ROUTE_LOG="$logs/${stem}_timing.log" \
    ECO_DRC_REPORT="$reports/5_3_eco_timing_drc.rpt" ECO_GUIDE_DB="$results/5_9_p0_routed.odb" \
    ECO_ROUNDS=1 ECO_ROUND_ITERATIONS=8 ECO_WINDOW_UM=0.3 ECO_KEEP_VIOLATIONS=0 ECO_KEEP_REMAINING=1 \
    ECO_DB="$results/${stem}_routed.odb"

  # A pass that leaves router violations is not taken
  left=$(violations "$logs/${stem}_drc.log")
  if (( left > 0 )); then
    echo "eco_passes: pass $pass left $left router violations, stopping"
    break
  fi
  if (( pass == max_passes )); then
    "${orfs[@]}" run RUN_SCRIPT="$FLOW_SCRIPTS/eco_extract.tcl" RUN_LOG_NAME_STEM=5_9_p$((pass + 1))_extract \
      ECO_SOURCE_NAME=${stem}_routed.odb ECO_SDC_NAME=5_route.sdc \
      ECO_NAMED_DB="$results/5_9_p$((pass + 1))_named.odb" ECO_SPEF="$results/5_9_p$((pass + 1))_before.spef"
    total=$(misses "$logs/5_9_p$((pass + 1))_extract.log" eco_extracted)
    if awk -v now="$total" -v best="$best" 'BEGIN { exit !(now > best) }'; then
      best=$total
      best_db=$results/${stem}_routed.odb
    fi
  fi
done

echo "eco_passes: $(basename "$best_db") taken, misses of $best ps"
cp "$best_db" "$final_db"
