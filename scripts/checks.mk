CHECKS_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_TILE_DEF ?= build/tile/final.def
CHECK_TOP_DEF ?= build/top/final.def
CHECK_TILE_LEF ?= build/tile/views/tsu_tile.lef
CHECK_SDC ?= constraints/tsu_top.sdc
CHECK_ROUTE_REPORT ?= build/top/reports/eco_route_drc.rpt
IR_TILE_REPORT ?= build/signoff/tsu_tile/report.json
IR_TOP_REPORT ?= build/signoff/tsu_top/report.json

LEVEL_WRITER = openroad -exit -no_splash -no_init -threads $(CHECK_THREADS)
FLAT_TIMER = sta -exit -no_splash -no_init -threads $(CHECK_THREADS)

# the flow's own files are named in stamps and never as prerequisites, so that no check starts a flow stage
check_stamp = @mkdir -p $(@D); sha256sum $(1) > $@.new || { rm -f $@.new; exit 1; }; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a verdict file passes when its last line does
check_verdict = @cat $(1); status=0; for file in $(1); do tail -n 1 $$file | grep -q '^PASS' || status=1; done; exit $$status

.PHONY: own-checks flat-timing slvt crossbar ir-split

own-checks:
	@status=0; for check in slvt ir-split flat-timing crossbar; do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

# each level's netlist and extracted parasitics from its routed DEF
$(CHECKS_OUT)/tile/inputs.sum: FORCE
	$(call check_stamp,$(CHECK_TILE_DEF) scripts/flat_level.tcl)
$(CHECKS_OUT)/tile/tile.v $(CHECKS_OUT)/tile/tile.spef &: $(CHECKS_OUT)/tile/inputs.sum
	@LEVEL_DEF=$(CHECK_TILE_DEF) LEVEL_NETLIST=$(CHECKS_OUT)/tile/tile.v LEVEL_SPEF=$(CHECKS_OUT)/tile/tile.spef \
	  $(LEVEL_WRITER) scripts/flat_level.tcl > $(CHECKS_OUT)/tile/level.log 2>&1 || { tail -20 $(CHECKS_OUT)/tile/level.log; exit 1; }

$(CHECKS_OUT)/top/inputs.sum: FORCE
	$(call check_stamp,$(CHECK_TOP_DEF) $(CHECK_TILE_LEF) scripts/flat_level.tcl)
$(CHECKS_OUT)/top/top.v $(CHECKS_OUT)/top/top.spef &: $(CHECKS_OUT)/top/inputs.sum
	@BLOCK_LEF=$(CHECK_TILE_LEF) LEVEL_DEF=$(CHECK_TOP_DEF) LEVEL_NETLIST=$(CHECKS_OUT)/top/top.v LEVEL_SPEF=$(CHECKS_OUT)/top/top.spef \
	  $(LEVEL_WRITER) scripts/flat_level.tcl > $(CHECKS_OUT)/top/level.log 2>&1 || { tail -20 $(CHECKS_OUT)/top/level.log; exit 1; }

# flat timing of the top with every tile's netlist and parasitics, slow corner for setup and fast for hold
FLAT_INPUTS = $(CHECKS_OUT)/tile/tile.v $(CHECKS_OUT)/tile/tile.spef $(CHECKS_OUT)/top/top.v $(CHECKS_OUT)/top/top.spef \
  scripts/flat_timing.tcl $(CHECK_SDC)

# $(1) corner
define flat_session
	@FLAT_CORNER=$(1) FLAT_LIBS="$($(1)_LIBS)" FLAT_SDC=$(CHECK_SDC) FLAT_OUT=$(CHECKS_OUT) \
	  TILE_NETLIST=$(CHECKS_OUT)/tile/tile.v TILE_SPEF=$(CHECKS_OUT)/tile/tile.spef \
	  TOP_NETLIST=$(CHECKS_OUT)/top/top.v TOP_SPEF=$(CHECKS_OUT)/top/top.spef ROUTE_REPORT=$(CHECK_ROUTE_REPORT) \
	  $(FLAT_TIMER) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat_$(1).log 2>&1 \
	  || { rm -f $(CHECKS_OUT)/flat_$(1).txt $(if $(filter SS,$(1)),$(CHECKS_OUT)/crossbar.txt); tail -20 $(CHECKS_OUT)/flat_$(1).log; exit 1; }
endef

$(CHECKS_OUT)/flat_SS.txt $(CHECKS_OUT)/crossbar.txt &: $(FLAT_INPUTS) scripts/crossbar.tcl
	$(call flat_session,SS)
$(CHECKS_OUT)/flat_FF.txt: $(FLAT_INPUTS)
	$(call flat_session,FF)

flat-timing: $(CHECKS_OUT)/flat_SS.txt $(CHECKS_OUT)/flat_FF.txt
	$(call check_verdict,$^)

# the crossbar's paths come from the slow flat session
crossbar: $(CHECKS_OUT)/crossbar.txt
	$(call check_verdict,$^)

# threshold flavours of each level's cells and of the whole block
slvt:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/slvt_share.py $(CHECK_TILE_DEF) $(CHECK_TOP_DEF) > $(CHECKS_OUT)/slvt.txt; status=$$?; \
	  cat $(CHECKS_OUT)/slvt.txt; exit $$status

# static drop of each level's sign-off run against its share
ir-split:
	@mkdir -p $(CHECKS_OUT)
	@python3 scripts/ir_split.py --tile-report $(IR_TILE_REPORT) --top-report $(IR_TOP_REPORT) > $(CHECKS_OUT)/ir_split.txt; \
	  status=$$?; cat $(CHECKS_OUT)/ir_split.txt; exit $$status

# sign-off feed points of the assumed bumps, from the routed top's M9 straps; the file is committed, so that
# sign-off reads the same points on every machine
.PHONY: bumps
bumps: build/top/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py build/top/final.def > signoff/tsu_top.bumps.toml.new
	@mv signoff/tsu_top.bumps.toml.new signoff/tsu_top.bumps.toml
