#!/usr/bin/env bash
# Landing checks. Each step is named by a key; a step that fails is a listed
# miss when signoff/pending has a row for that key, and a failure otherwise.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
listed=0
jobs_threads=${CI_THREADS:-4}

pending_has() {
  [ -f signoff/pending ] && grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

judge() {
  local key=$1
  local status=$2
  local seconds=$3
  local log="$log_dir/$key.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS   $key ($seconds s)"
  elif pending_has "$key"; then
    listed=$((listed + 1))
    echo "LISTED $key ($seconds s): $(grep -E "^$key[[:space:]]" signoff/pending | cut -c1-160)"
    tail -5 "$log" | sed 's/^/       /'
  else
    failed=$((failed + 1))
    echo "FAIL   $key ($seconds s)"
    tail -20 "$log" | sed 's/^/       /'
  fi
}

step() {
  local key=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "$log_dir/$key.log" 2>&1 || status=$?
  judge "$key" "$status" $((SECONDS - start))
}

# a step started in the background; finish_steps judges them in order
started=()
start_step() {
  local key=$1
  shift
  started+=("$key")
  (
    start=$SECONDS
    status=0
    "$@" > "$log_dir/$key.log" 2>&1 || status=$?
    echo "$status $((SECONDS - start))" > "$log_dir/$key.status"
  ) &
}

finish_steps() {
  wait
  local key
  for key in "${started[@]}"; do
    if [ -f "$log_dir/$key.status" ]; then
      read -r status seconds < "$log_dir/$key.status"
    else
      status=1
      seconds=0
      echo "no status written" >> "$log_dir/$key.log"
    fi
    judge "$key" "$status" "$seconds"
  done
  started=()
}

# a sign-off run passes on PASS, OPEN or PARTIAL, which it reports with exit 0
signoff_step() {
  local key=$1
  shift
  step "$key" signoff run "$@"
}

for tool in signoff make python3 verilator openroad; do
  command -v "$tool" > /dev/null || { echo "FAIL   tools: $tool is not installed"; failed=$((failed + 1)); }
done

# synthesis of every level
step synthesis make -j3 SYNTH_THREADS="$jobs_threads" synth

# bench, lock, design, coverage and mutants at every level, beside the layout
rm -f "$log_dir"/*.status
for level in cru_slice cru_order cru; do
  start_step "bench_$level" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants -j "$jobs_threads" --out "$log_dir/signoff_${level}_bench"
done
# The B0 levels have the design and bench of their A0 levels, so their
# locked limits are compared, with the design check of their configuration:
# where no lock folder lies beside the checkout, the lock check has nothing
# to judge, and a run that judges nothing fails.
for level in cru_slice_b0 cru_b0; do
  start_step "lock_$level" signoff run "signoff/$level.toml" --only lock,design -j "$jobs_threads" --out "$log_dir/signoff_${level}_lock"
done
# B0's ECO: its patched copy, whose bench sign-off runs, and its checks on
# the patched RTL (logic difference, equivalence, bench on both RTLs, reset)
step eco_source make eco-source eco-synth
start_step lock_cru_b0_eco signoff run signoff/cru_b0_eco.toml --only lock,design,bench -j "$jobs_threads" --out "$log_dir/signoff_cru_b0_eco_bench"
start_step eco_checks make eco
start_step eco_fails make test-eco

# the reset check runs on the RTL, so it goes beside the layout too
start_step reset_x make reset-x
start_step reset_x_fails make test-reset-x
start_step reset_tests make -j3 -k reset-tests

# layout of every level to its final DEF and GDS, the partitions and the B0
# slice side by side, then both tops, which read the partitions' routed views;
# the flow pins its own thread count, so CI lays out what sign-off signs
step layout_partitions make -j3 cru_slice-final cru_order-final cru_slice_b0-final
step layout_tops make -j2 cru-final cru_b0-final
step layout_eco make cru_b0_eco-final

# constraints and taps on each placed level, beside the rest
for level in cru_slice cru_order cru cru_slice_b0 cru_b0; do
  start_step "early_$level" signoff run "signoff/$level.toml" --early "build/$level/3_place.def" -j 2 --out "$log_dir/signoff_${level}_early"
done
# the ECO has no placement of its own, so its early run reads its routed DEF
start_step early_cru_b0_eco signoff run signoff/cru_b0_eco.toml --early build/cru_b0_eco/6_eco.def -j 2 --out "$log_dir/signoff_cru_b0_eco_early"

# the bump sites that sign-off feeds the top's grid at are those of the layout
step bump_sites diff <(grep -v '^#' signoff/cru_bumps.toml) build/cru/bumps.toml
step bump_sites_b0 diff <(grep -v '^#' signoff/cru_b0_bumps.toml) build/cru_b0/bumps.toml

# slack, router DRC, routed nets and macros of each final layout, and the
# check's own failing case
for level in cru_slice cru_order cru cru_slice_b0 cru_b0 cru_b0_eco; do
  step "routed_$level" python3 scripts/check_routed.py "$level" "build/$level"
done
step routed_check_fails bash scripts/check_routed_fails.sh

# equivalence of the last layout netlist of each level with the RTL, and the
# check's own failing case
for level in cru_slice cru_order cru cru_slice_b0 cru_b0 cru_b0_eco; do
  step "equiv_$level" make "equiv-final-$level"
done
step equiv_fails make test-equiv-final

# scan shift through every chain of the last layout netlists, flat timing
# across the hierarchy and the SLVT share, each with its failing case
step scan_shift make -j3 scan-shift
step scan_shift_fails make test-scan-shift
# the three revisions' flat timing side by side, in one make so that the
# netlists and parasitics that they share are written once
step flat_timing make -j3 flat-timing flat-timing-b0 flat-timing-b0-eco
step flat_timing_fails make test-flat-timing
step slvt_share make slvt-share
step slvt_share_b0 make slvt-share-b0
step slvt_share_b0_eco make slvt-share-b0-eco
step slvt_share_fails make test-slvt-share

# floorplan and scan targets, and the check's own failing case
step floorplan_check make floorplan-check
step floorplan_check_fails make test-floorplan-check

# the bench, mutants, coverage and early runs started above
finish_steps

echo "ci: $listed listed misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
