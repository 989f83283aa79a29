#!/usr/bin/env bash
# =================================================================
# signoff_all.sh  every level to GDS, sign-off and own checks
# =================================================================
# Each step runs even when an earlier one fails, so that one pass gives
# every verdict. A failed own check whose key stands in signoff/pending
# is reported as open; any other failure fails the whole run.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
make=${MAKE:-make}
# Settings for the top's flow, e.g. TOP_FLOW_ARGS="ECO_KEEP_VIOLATIONS=1
# ECO_TIMING_REPAIR=0" for a pass that goes on to GDS and sign-off with
# the router's violations and the extracted timing misses left in
read -r -a top_flow_args <<< "${TOP_FLOW_ARGS:-}"
log_dir=build/logs/signoff_all
mkdir -p "$log_dir"

# Known misses of the own checks
pending_keys=$(awk '!/^#/ && NF && $1 !~ /:/ { print $1 }' signoff/pending 2>/dev/null)

failed=0
summary=()
step() {
  local key=$1
  shift
  local start=$SECONDS took
  echo "== $key: $* ($(date -u +%H:%M:%S))"
  if "$@" > "$log_dir/$key.log" 2>&1; then
    took=$(( (SECONDS - start) / 60 ))
    summary+=("PASS  $key ($took min)")
  elif grep -qx "$key" <<< "$pending_keys"; then
    took=$(( (SECONDS - start) / 60 ))
    summary+=("OPEN  $key ($took min, listed in signoff/pending)")
  else
    took=$(( (SECONDS - start) / 60 ))
    summary+=("FAIL  $key ($took min)")
    failed=1
  fi
  tail -3 "$log_dir/$key.log"
}

# A step in the background, whose verdict is read after wait
background() {
  local key=$1
  ( step "$@" > /dev/null; printf '%s\n' "${summary[-1]}" > "$log_dir/$key.verdict" ) &
}

# Verdicts of the background steps
collect() {
  wait
  local key line
  for key in "$@"; do
    line=$(cat "$log_dir/$key.verdict" 2>/dev/null || echo "FAIL  $key (no verdict)")
    summary+=("$line")
    if [[ $line == FAIL* ]]; then
      failed=1
    fi
  done
}

# Levels to GDS, then sign-off of each. The bank's sign-off and its own
# checks run on four threads beside the top's flow, whose stages before
# detailed routing take six; the top's sign-off waits for the bank's, so
# that its levels check finds that run. The hand-off views and the own
# checks, one or two threads each, run one after another beside the
# top's sign-off on eight; none of them reads that run's folder.
# RELEASE=1 makes both sign-off runs release runs (signoff run
# --release): the release bars, with nothing allowed to stay open.
release=()
if [[ ${RELEASE:-0} == 1 ]]; then
  release=(--release)
fi
step bank_flow       $make bank-views
rm -f "$log_dir"/*.verdict
background bank_signoff  signoff run signoff/dir_bank.toml -j 4 "${release[@]}"
background scan_sim_bank $make scan-sim-bank
background xcheck        $make xcheck
step top_flow        $make -C flow/lenok_dir final picture WORK_HOME="$root/build/lenok_dir" "${top_flow_args[@]}"
collect bank_signoff scan_sim_bank xcheck
rm -f "$log_dir"/*.verdict

# Hand-off views of both levels, the top's set read back, and the own
# checks, in the background in this order
own_checks=(views handoff_check scan_sim_top flat_timing layout_check ir_check)
(
  for key in "${own_checks[@]}"; do
    case $key in
      views)         target=views ;;
      handoff_check) target=handoff-check ;;
      scan_sim_top)  target=scan-sim-top ;;
      flat_timing)   target=flat ;;
      layout_check)  target=layout-check ;;
      ir_check)      target=ir-check ;;
    esac
    step "$key" $make "$target" > /dev/null
    printf '%s\n' "${summary[-1]}" > "$log_dir/$key.verdict"
  done
) &
step top_signoff     signoff run signoff/lenok_dir.toml -j 8 "${release[@]}"
collect "${own_checks[@]}"

echo
printf '%s\n' "${summary[@]}"
echo "make signoff took $(( SECONDS / 60 )) min"
exit $failed
