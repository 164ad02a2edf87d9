#!/usr/bin/env bash
# ==============================================================================
# start_state.sh : directed bench from random start-up states
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work="${1:-build/checks/start_state}"
seeds=20

fail() {
  echo "start_state  FAIL $*"
  exit 1
}

mkdir -p "$work"
work="$(cd "$work" && pwd)"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
source scripts/bench_build.sh
bench_build
echo "start_state  built $work/obj/bench"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
passed=0
for seed in $(seq 1 "$seeds"); do
  log="$work/seed_$seed.log"
  if reason=$(bench_run "$log" +verilator+rand+reset+2 +verilator+seed+"$seed" +test=directed +phase_ps=0); then
    passed=$((passed + 1))
    printf 'start_state  seed %2d  pass\n' "$seed"
  else
    printf 'start_state  seed %2d  FAIL  %s\n' "$seed" "$reason"
  fi
done

echo "start_state  $passed of $seeds seeds passed, logs in $work"
[ "$passed" -eq "$seeds" ]
