# Place and route tool

PNR ?= laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# Runs repeat only with a pinned thread count
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -no_splash -threads $(PNR_THREADS) -exit

# Options of the tool's own that the layout scripts take through procedures
PNR_HOOKS := tools/pnr_hooks.tcl
