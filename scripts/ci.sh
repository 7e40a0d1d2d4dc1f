#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh  Landing checks, one line of verdict per step
# ------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/${name}.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS  ${name}  ($((SECONDS - start)) s)" >build/ci/${name}.result
    else
        {
            echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
            tail -n 25 "$log" | sed 's/^/      /'
        } >build/ci/${name}.result
    fi
}

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
# Two independent groups run side by side: the function of both levels,
# on 6 threads, and the layout steps, on 8, each group in order because
# each step starts from the one before. The two function runs simulate
# the same bench and go one after the other, since side by side they
# took no less time.
order=(unit-tests lock signoff-part signoff-top place-part equiv-part early-part early-top
       place-top floorplan-top own-checks)

start=$SECONDS

(
    step unit-tests     python3 -m pytest -q tests
    step lock           signoff lock
    step signoff-part   signoff run signoff/rqp_part.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_part
    step signoff-top    signoff run signoff/rqp_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_top
) &

(
    step place-part     make place-part THREADS=8
    step equiv-part     make equiv-part
    step early-part     make early-part
    step early-top      make early-top
    step place-top      make views-part place-top THREADS=8
    step floorplan-top  make check-floorplan-top
    step own-checks     make check-slvt-part check-scan-part check-sram-enable check-scale-loop check-reset-x
) &

wait

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
# A step without a result line did not run to its end, and fails.
passed=0
failed=0
failures=()
for name in "${order[@]}"; do
    if [ -f build/ci/${name}.result ]; then
        cat build/ci/${name}.result
    else
        echo "FAIL  ${name}  (no result)"
    fi
    if grep -q "^PASS" build/ci/${name}.result 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

echo
echo "ci: ${passed} passed, ${failed} failed in $((SECONDS - start)) s"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
