#!/usr/bin/env bash
# ==============================================================================
# stash_depth.sh : every bench run in the build with STASH_DEPTH = 8
# ==============================================================================
# Sign-off's bench builds the default parameters only (STASH_DEPTH = 24). This
# builds the same bench on a copy of the top whose STASH_DEPTH default is 8,
# the bottom of the accepted range, and runs each of design.json's bench runs.
set -uo pipefail
cd "$(dirname "$0")/.."

work="${1:-build/checks/stash_depth}"
depth="${STASH_DEPTH:-8}"

fail() {
  echo "stash_depth  FAIL $*"
  exit 1
}

mkdir -p "$work"
work="$(cd "$work" && pwd)"

# ------------------------------------------------------------------------------
# Top with the other depth
# ------------------------------------------------------------------------------
top_file=rtl/ivy_sft.sv
pattern='^\( *parameter int STASH_DEPTH *= *\)24\b'
[ "$(grep -c "$pattern" "$top_file")" -eq 1 ] || fail "STASH_DEPTH = 24 not found once in $top_file"
sed "s/$pattern/\1$depth/" "$top_file" > "$work/ivy_sft.sv"
grep -q "^ *parameter int STASH_DEPTH *= *$depth\b" "$work/ivy_sft.sv" || fail "STASH_DEPTH not set to $depth"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
source scripts/bench_build.sh
bench_build "$top_file=$work/ivy_sft.sv"
echo "stash_depth  built $work/obj/bench with STASH_DEPTH = $depth"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
mapfile -t runs < <(python3 -c '
import json
for run in json.load(open("design.json"))["bench"]["plusargs"]:
    print(run)') || fail "design.json's bench runs could not be read"
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench run"

passed=0
for number in "${!runs[@]}"; do
  log="$work/run_$((number + 1)).log"
  read -r -a args <<< "${runs[$number]}"
  if reason=$(bench_run "$log" "${args[@]}"); then
    passed=$((passed + 1))
    printf 'stash_depth  %-45s pass\n' "${runs[$number]}"
  else
    printf 'stash_depth  %-45s FAIL  %s\n' "${runs[$number]}" "$reason"
  fi
done

echo "stash_depth  $passed of ${#runs[@]} runs passed at STASH_DEPTH = $depth, logs in $work"
[ "$passed" -eq "${#runs[@]}" ]
