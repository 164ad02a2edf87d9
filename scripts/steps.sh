# ==============================================================================
# steps.sh : counted steps for ci.sh and signoff.sh
# ==============================================================================

passed=0
failed=0
names=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name: FAILED"
  fi
}

summary() {
  [ "$failed" -eq 0 ] || echo "failed steps: ${names[*]}"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
