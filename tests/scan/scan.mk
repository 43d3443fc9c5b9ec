# scan shift through every chain of a stitched layout, from its DEF

# the routed layout where there is one, else the placed one
SCAN_TILE_DEF ?= $(or $(wildcard build/tile/final.def),build/tile/detail_place.def)
SCAN_TOP_DEF ?= $(or $(wildcard build/top/final.def),build/top/detail_place.def)
SCAN_TILE_LEF ?= build/tile/views/tsu_tile.lef
SCAN_OUT ?= build/scan

SCAN_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_WRITE = $(OPENROAD) -exit -no_splash -no_init -threads 1 tests/scan/write_netlist.tcl

# $(1) level directory, $(2) top module, $(3) chain count, $(4) netlists and stand-ins
define scan_shift
	@iverilog -g2012 -DSCAN_TOP=$(2) -Ptsu_scan_tb.CHAINS=$(3) -s tsu_scan_tb -o $(1)/shift.vvp \
	  tests/scan/tsu_scan_tb.sv $(4) $(SCAN_OUT)/cells.v > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
	@vvp -n $(1)/shift.vvp +chains=$(1)/chains.hex > $(1)/shift.log 2>&1; \
	  grep -E '^(chain|SCAN)' $(1)/shift.log > $(1)/shift.txt; cat $(1)/shift.txt; \
	  test "$$(tail -1 $(1)/shift.txt)" = "SCAN SHIFT PASS"
endef

.PHONY: scan scan-tile scan-top scan-top-flat scan-models
scan: scan-tile scan-top

scan-models:
	@mkdir -p $(SCAN_OUT)
	@python3 tests/cell_models.py $(SCAN_OUT)/cells.v $(SCAN_MODELS)

# tile: every chain from its own scan_in to scan_out
scan-tile: scan-models
	@mkdir -p $(SCAN_OUT)/tile
	@SCAN_DEF=$(SCAN_TILE_DEF) SCAN_NETLIST=$(SCAN_OUT)/tile/netlist.v $(SCAN_WRITE) > $(SCAN_OUT)/tile/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_OUT)/tile/netlist.log; exit 1; }
	@grep -v '^\[INFO' $(SCAN_OUT)/tile/netlist.log || true
	@python3 tests/scan/chains.py $(SCAN_OUT)/tile/netlist.v --expected $(SCAN_OUT)/tile/chains.hex > $(SCAN_OUT)/tile/chains.txt; \
	  status=$$?; cat $(SCAN_OUT)/tile/chains.txt; exit $$status
	$(call scan_shift,$(SCAN_OUT)/tile,tsu_tile,5,$(SCAN_OUT)/tile/netlist.v)

# top: its own segments and the tiles in each chain, each tile a shift register of its traced chains
$(SCAN_OUT)/top/chains.txt: FORCE
	@mkdir -p $(SCAN_OUT)/top
	@SCAN_DEF=$(SCAN_TILE_DEF) SCAN_NETLIST=$(SCAN_OUT)/top/tile.v $(SCAN_WRITE) > $(SCAN_OUT)/top/tile.log 2>&1 \
	  || { tail -20 $(SCAN_OUT)/top/tile.log; exit 1; }
	@BLOCK_LEF=$(SCAN_TILE_LEF) SCAN_DEF=$(SCAN_TOP_DEF) SCAN_NETLIST=$(SCAN_OUT)/top/netlist.v $(SCAN_WRITE) \
	  > $(SCAN_OUT)/top/netlist.log 2>&1 || { tail -20 $(SCAN_OUT)/top/netlist.log; exit 1; }
	@grep -hv '^\[INFO' $(SCAN_OUT)/top/tile.log $(SCAN_OUT)/top/netlist.log || true
	@python3 tests/scan/chains.py $(SCAN_OUT)/top/netlist.v --block $(SCAN_OUT)/top/tile.v \
	  --stand-in $(SCAN_OUT)/top/tile_stand_in.v --expected $(SCAN_OUT)/top/chains.hex > $@; \
	  status=$$?; cat $@; exit $$status

scan-top: scan-models $(SCAN_OUT)/top/chains.txt
	$(call scan_shift,$(SCAN_OUT)/top,tsu_top,9,$(SCAN_OUT)/top/netlist.v $(SCAN_OUT)/top/tile_stand_in.v)

# the whole top with every tile's netlist, about 17 minutes and 5.4 GB
scan-top-flat: scan-models $(SCAN_OUT)/top/chains.txt
	@mkdir -p $(SCAN_OUT)/top_flat
	@cp $(SCAN_OUT)/top/chains.hex $(SCAN_OUT)/top_flat/chains.hex
	$(call scan_shift,$(SCAN_OUT)/top_flat,tsu_top,9,$(SCAN_OUT)/top/netlist.v $(SCAN_OUT)/top/tile.v)
