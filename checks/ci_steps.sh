#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : the steps of make test, with a closing count
# ============================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
JOBS=${JOBS:-8}
LOGS=$BUILD/ci
mkdir -p "$LOGS"

passed=0
failed=0
failures=""

# step NAME COMMAND...: runs the command, logs it, counts the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$LOGS/$name.log"
  fi
}

# Function: model, partition bench, and bench, coverage and mutants at both levels
step model python3 model/test_model.py
step bench-agc_port make port-bench BUILD="$BUILD"
step signoff-niwot_agc signoff run signoff/niwot_agc.toml -j "$JOBS" \
  --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-niwot_agc"
step signoff-agc_port signoff run signoff/agc_port.toml -j "$JOBS" \
  --only lock,design,bench,coverage,mutants --out "$BUILD/signoff/ci-agc_port"

# Partition flow through global placement, with its own checks
step flow-agc_port make ci-flow BUILD="$BUILD"
step floorplan-targets make check-floorplan-targets BUILD="$BUILD" \
  FLOORPLAN_DB="$BUILD/agc_port/global.odb"
step early-agc_port signoff run signoff/agc_port.toml \
  --early "$BUILD/agc_port/global.odb" --out "$BUILD/signoff/early-agc_port"

# Top from its synthesized netlist, the partitions standing as stubs
step synth-niwot_agc env DESIGN=niwot_agc BUILD_DIR="$BUILD/ci-top" BLOCK_STUBS=1 \
  yosys -q -l "$BUILD/ci-top/synth.log" -c flow/synth.tcl
step early-niwot_agc signoff run signoff/niwot_agc.toml \
  --early "$BUILD/ci-top/synth.v" --out "$BUILD/signoff/early-niwot_agc"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
