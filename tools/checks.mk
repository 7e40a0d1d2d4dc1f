# ======================================================================
# checks.mk : tools used by the project's own checks
# ======================================================================

THREADS        ?= 4
export THREADS

# arguments: FILE_LIST TOP [+PLUSARG ..]
CHECK_SIM       = tools/simulate.sh

# argument: the flat timing script
FLAT_TIMING_RUN = laypnr -exit -no_splash -no_init -threads $(THREADS)
