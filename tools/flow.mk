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

# the tile's detailed routing ends after 40 minutes with the markers left; the top's has no time limit, since
# the router spends the last quarter of a limit otherwise and the top's wires then follow the machine's speed
export ROUTE_OPTIONS ?= -droute_time_limit 2400
build/top/%: ROUTE_OPTIONS =

# the top's routing still holds shorts, which stop extraction, so its views are extracted with them
export VIEW_EXTRACT_OPTIONS ?= -allow_connection_faults
