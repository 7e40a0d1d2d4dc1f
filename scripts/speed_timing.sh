#!/bin/bash
# ======================================================================
# speed_timing.sh : measures a study copy of scripts/speed_study.sh
# ======================================================================
# usage: scripts/speed_timing.sh DIR [THREADS]
#
# Each level at global route, one corner a session: setup at SS, hold at
# FF, with wires estimated from the global routes (scripts/speed_timing.tcl).
# The flat design is timed by the project's flat-timing session on the
# two netlists and their estimated wires, in functional mode
# (scripts/speed_flat.tcl). scripts/speed_classes.py groups the setup
# endpoints by class, and a second session a level reports each class's
# worst path in full. Overflow comes from the global router's last
# congestion report, and the SLVT share from the DEF at global route.
# Everything lands in DIR/measure; DIR/measure/summary.txt is the result.
set -uo pipefail

dir=$(realpath "$1")
threads=${2:-4}
out=$dir/measure
cd "$dir/src"
mkdir -p "$out"
status=0

level_session() {  # LEVEL CORNER [PAIRS]
    local flow=$([ "$1" = part ] && echo PART_FLOW || echo TOP_MAKE)
    local pairs=${3:+SPEED_PAIRS=$3}
    make --no-print-directory TOP_THREADS=$threads THREADS=$threads --eval \
      "speed-$1: ; \$($flow) run RUN_SCRIPT=\$(abspath scripts/speed_timing.tcl) RUN_LOG_NAME_STEM=9_speed_$2${3:+_classes} CORNERS=$2 SPEED_LEVEL=$1 SPEED_OUT=$out $pairs" \
      speed-$1 > "$out/$1_$2${3:+_classes}.log" 2>&1 || { status=1; echo "$1 $2${3:+ classes}: session failed"; }
    grep -E "^speed_timing" "$out/$1_$2${3:+_classes}.log"
}

platform=$(make --no-print-directory --eval 'speed-platform: ; @echo $(FLOW_HOME)/platforms/asap7' speed-platform)
flat_session() {  # CORNER CHECKS [PAIRS]
    local folder=$out/flat_$1
    mkdir -p "$folder"
    env ${3:+SPEED_PAIRS=$3} FLAT_MODE=func FLAT_CORNER=${1^^} FLAT_CHECKS="$2" FLAT_OUT=$folder \
      FLAT_SDC=$PWD/constraints/rqp_top.func.sdc FLAT_TOP_NETLIST=$out/top.v FLAT_PART_NETLIST=$out/part.v \
      FLAT_TOP_SPEF=$out/top_$1.spef FLAT_PART_SPEF=$out/part_$1.spef PLATFORM_DIR=$platform \
      make --no-print-directory THREADS=$threads --eval \
      "speed-flat: ; \$(FLAT_TIMING_RUN) \$(abspath scripts/speed_flat.tcl)" speed-flat \
      > "$folder/session${3:+_classes}.log" 2>&1 || { status=1; echo "flat $1${3:+ classes}: session failed"; }
    grep -E "^(flat_timing|speed_flat)" "$folder/session${3:+_classes}.log"
}

# Every endpoint, each level and flat
for corner in ss ff; do
    level_session part $corner
    level_session top $corner
done
flat_session ss "setup hold"
flat_session ff hold

# Classes of the setup endpoints, and each class's worst path in full
python3 scripts/speed_classes.py part "$out/part_ss.txt" --pairs "$out/part_pairs.txt" > /dev/null || status=1
python3 scripts/speed_classes.py top "$out/top_ss.txt" --pairs "$out/top_pairs.txt" > /dev/null || status=1
python3 scripts/speed_classes.py flat "$out/flat_ss/endpoints_setup.txt" --pairs "$out/flat_pairs.txt" > /dev/null || status=1
level_session part ss "$out/part_pairs.txt"
level_session top ss "$out/top_pairs.txt"
flat_session ss setup "$out/flat_pairs.txt"

{
    python3 scripts/speed_classes.py part "$out/part_ss.txt" --report "$out/part_ss_classes.rpt" || status=1
    python3 scripts/speed_classes.py top "$out/top_ss.txt" --report "$out/top_ss_classes.rpt" || status=1
    python3 scripts/speed_classes.py flat "$out/flat_ss/endpoints_setup.txt" --report "$out/flat_ss/classes_setup.rpt" || status=1
    for level in part top; do
        sed -n '1,4p' "$out/${level}_ff.txt" | sed "s/^/$level ff: /"
    done
    sed -n '1,4p' "$out/flat_ff/endpoints_hold.txt" | sed "s/^/flat ff: /"
    sed -n '1,4p' "$out/flat_ss/endpoints_hold.txt" | sed "s/^/flat ss: /"
    # Overflow and SLVT share at global route
    for level in part top; do
        log=build/rqp_$level/logs/asap7/rqp_$level/base/5_1_grt.log
        grep -A12 "Final congestion report" "$log" | grep -E "^(Layer|Total) " | tail -2 | sed "s/^/$level route: /"
        python3 scripts/slvt_share.py build/rqp_$level/results/asap7/rqp_$level/base/5_1_grt.def
    done
} > "$out/summary.txt" 2>&1
cat "$out/summary.txt"
exit $status
