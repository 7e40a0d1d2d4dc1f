#!/bin/bash
# ======================================================================
# speed_study.sh : the released function at another core period, to
# global route, in a copy of its own (a measurement, no release input)
# ======================================================================
# usage: scripts/speed_study.sh DIR [PERIOD_PS] [THREADS]
#
# DIR gets a clone of this checkout's commit (DIR/src) and its build
# folder (DIR/build). The clone takes every revision's patches, as the
# released revision's build assembles them, and the core period PERIOD_PS
# (833.3 by default) in place of 888.8 in the constraints and the design
# descriptions. Uncertainty, derating, port budgets in ps, the APB and
# scan shift clocks, floorplan, scan and clock gates stay as released.
# The partition is routed, since the top reads the views of a routed
# partition; the top stops after global route. scripts/speed_timing.sh
# then measures both levels and the flat design at global route.
set -euo pipefail

dir=$(realpath -m "$1")
period=${2:-833.3}
threads=${3:-4}
root=$(cd "$(dirname "$0")/.." && pwd)

mkdir -p "$dir/build"
if [ ! -d "$dir/src" ]; then
    git clone -q "$root" "$dir/src"
    git -C "$dir/src" checkout -q "$(git -C "$root" rev-parse HEAD)"
    ln -s "$dir/build" "$dir/src/build"
    cd "$dir/src"
    for patch in eco/rev02/*.patch eco/rev03/*.patch; do
        git apply "$patch"
    done
    sed -i "s/\b888\.8\b/$period/g" constraints/*.sdc
    period_ns=$(python3 -c "print(round($period / 1000, 4))")
    sed -i "s/\"\(period_ns\|target_ns\)\": 0\.8888/\"\1\": $period_ns/" design.json designs/*.json
    git diff --stat | tail -1
fi
cd "$dir/src"

# Partition to GDS and its views, then the top to global route
make final-part views-part THREADS=$threads
make grt-top TOP_THREADS=$threads THREADS=$threads
