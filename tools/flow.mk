# tool command lines, included by the Makefile

export THREADS ?= 8

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
OPENROAD ?= openroad
SIGNOFF  ?= signoff

SYNTHESIZE = $(GATESYN) tools/synth.tcl
PNR        = $(LAYPNR) -exit -no_splash -threads $(THREADS)
TIMER      = $(OPENROAD) -exit -no_splash -no_init -threads $(THREADS)
EARLY      = $(SIGNOFF) run

# the router stops with 1 when a check at the end fails, and the log keeps its messages
PNR_LOG = -log

# detailed routing ends after 40 minutes with the markers left, so that a congested top still reaches its reports
export ROUTE_OPTIONS ?= -droute_time_limit 2400

# the top's routing still holds shorts, which stop extraction, so its views are extracted with them
export VIEW_EXTRACT_OPTIONS ?= -allow_connection_faults
