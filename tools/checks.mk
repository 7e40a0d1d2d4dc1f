# ======================================================================
# checks.mk : simulator used by the project's own checks
# ======================================================================

THREADS        ?= 4
export THREADS

# arguments: FILE_LIST TOP [+PLUSARG ..]
CHECK_SIM       = tools/simulate.sh
