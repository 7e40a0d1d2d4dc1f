#!/usr/bin/env bash
# ======================================================================
# simulate.sh : four-state simulation of a file list
# ======================================================================
# Arguments: FILE_LIST TOP [+PLUSARG ...]. Timing checks are off, so
# netlists run on the kit's cell models as zero-delay logic.

set -euo pipefail

files=$1
top=$2
shift 2

exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "${THREADS:-4}" --seed "${SEED:-1}" "$@"
