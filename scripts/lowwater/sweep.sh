#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
work=$root/build/lowwater
bench=$work/obj/bench

fail() {
  printf '%-5s %-22s %s\n' FAIL lowwater "$*"
  exit 1
}

for tool in timeout xargs python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -x "$bench" ] || fail "no bench in $bench (scripts/lowwater/build.sh builds it)"

# CASES
main=()
for ppm in -20 0 20; do
  for lost in $(seq 20 29); do
    for lw in 8 10 12 13 14 15 16 17 18 20 24 32; do
      main+=("+sdi_ppm=$ppm +lost=$lost +lw=$lw")
    done
  done
done

wide=()
for ppm in -20 0 20; do
  for lost in $(seq 30 59); do
    for lw in 13 14 15; do
      wide+=("+sdi_ppm=$ppm +lost=$lost +lw=$lw")
    done
  done
done
for other in +delay=20 +pkt=667; do
  for lost in $(seq 20 29); do
    for lw in 13 14 16; do
      wide+=("$other +lost=$lost +lw=$lw")
    done
  done
done

# RUNS
one_run() {
  local log=$work/logs/$case_set/$(echo "$1" | tr -d '+' | tr ' =' '_-').log
  timeout 600 "$bench" +test=lowwater $1 +showreads +period_ns=11.111 > "$log" 2>&1
  local status=$?
  local verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  local errors=$(grep -cE '^ERROR|%Error' "$log")
  local result=$(grep '^RESULT' "$log" | tail -1 | sed 's/^RESULT //')
  echo "$1 | $result | ${verdict:-no verdict} rc $status errors $errors"
}
export -f one_run
export work bench

sweep() {
  case_set=$1
  shift
  export case_set
  rm -rf "$work/logs/$case_set"
  mkdir -p "$work/logs/$case_set"
  {
    echo "# Written by scripts/lowwater/sweep.sh: $# runs of the $case_set set, logs in logs/$case_set"
    printf '%s\n' "$@" | xargs -P 3 -I {} bash -c 'one_run "$1"' _ {} | sort -V
  } > "$work/results_$case_set.txt"
}

start=$SECONDS
sweep main "${main[@]}"
sweep wide "${wide[@]}"
echo "$(( ${#main[@]} + ${#wide[@]} )) runs in $(( SECONDS - start )) s, results in $work"

# SUMMARY
python3 "$root/scripts/lowwater/summary.py" "$work/results_main.txt" "$work/results_wide.txt"
