#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh  Landing checks, one line of verdict per step
# ------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/${name}.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  ${name}  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Sources and own tests
step unit-tests     python3 -m pytest -q tests
step lock           signoff lock

# Function at both levels
step signoff-part   signoff run signoff/rqp_part.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_part
step signoff-top    signoff run signoff/rqp_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_top

# Partition through placement, with its floorplan and scan check
step place-part     make place-part THREADS=8
step equiv-part     make equiv-part
step early-part     make early-part
step early-top      make early-top

# Top placed on the routed partition, with its floorplan check
step place-top      make views-part place-top THREADS=8
step floorplan-top  make check-floorplan-top

# Own checks on the RTL and the placed partition
step own-checks     make check-slvt-part check-scan-part check-sram-enable check-scale-loop check-reset-x

echo
echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
