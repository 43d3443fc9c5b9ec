include tools/flow.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT RVT SLVT

# one corner's Liberty, the first flavour first
libs_at = $(foreach flavour,$(FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz)
export SS_LIBS := $(strip $(call libs_at,SS))
export TT_LIBS := $(strip $(call libs_at,TT))
export FF_LIBS := $(strip $(call libs_at,FF))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# flops only as LVT DFFHQN, whose SDFH twins replace them in layout; no scan flops or clock gates from synthesis
export DONT_USE := DFFHQx4_* DFFASRHQN* DFFHQN*_R DFFHQN*_SL SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
export TSU_MODE := func

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
TILE_RTL ?= $(call design_files,tsu_tile)
TOP_RTL ?= $(call design_files,tsu_top)

# a stamp holds the sums of its inputs and is rewritten only when they change, so dates alone redo nothing
stamp = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all tile top synth-tile place-tile report-tile early-tile check-tile FORCE
all: tile
tile: report-tile check-tile

# tile: synthesis
synth-tile: build/tile/synth.v
build/tile/stamps/synth.sum: STAMP_SETTINGS = $(DONT_USE) $(SS_LIBS)
build/tile/stamps/synth.sum: $(TILE_RTL) constraints/tsu_tile.sdc tools/synth.tcl FORCE
	$(stamp)
build/tile/synth.v: build/tile/stamps/synth.sum
	@mkdir -p build/tile/logs
	@SYNTH_TOP=tsu_tile SYNTH_OUT=build/tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=constraints/tsu_tile.sdc \
	  SIGNOFF_SDC_DIR=/opt/signoff $(SYNTHESIZE) > build/tile/logs/synth.log 2>&1 || { tail -20 build/tile/logs/synth.log; exit 1; }
	@cat build/tile/synth_cells.txt

# tile: layout stages, each from the database of the one before
TILE_STAGES := floorplan pins pdn scan_swap global_place scan_stitch detail_place

# $(1) level, $(2) stage, $(3) the stage before
define layout_stage
build/$(1)/stamps/$(2).sum: build/$(1)/$(3) flow/$(1)/$(2).tcl flow/$(1)/open.tcl constraints/tsu_$(1).sdc FORCE
	$$(stamp)
build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@$(if $(filter %.v,$(3)),NETLIST=build/$(1)/$(3),IN_DB=build/$(1)/$(3)) OUT_DB=$$@ OUT_DEF=build/$(1)/$(2).def \
	  REPORTS=build/$(1)/reports $$(PNR) $$(PNR_LOG) build/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	  || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
endef
$(eval $(call layout_stage,tile,floorplan,synth.v))
$(eval $(call layout_stage,tile,pins,floorplan.odb))
$(eval $(call layout_stage,tile,pdn,pins.odb))
$(eval $(call layout_stage,tile,scan_swap,pdn.odb))
$(eval $(call layout_stage,tile,global_place,scan_swap.odb))
$(eval $(call layout_stage,tile,scan_stitch,global_place.odb))
$(eval $(call layout_stage,tile,detail_place,scan_stitch.odb))
place-tile: build/tile/detail_place.odb

# tile: placed timing at SS, from the DEF in OpenROAD
report-tile: build/tile/reports/placed_summary.txt
build/tile/stamps/report.sum: build/tile/detail_place.odb flow/tile/report_placed.tcl constraints/tsu_tile.sdc FORCE
	$(stamp)
build/tile/reports/placed_summary.txt: build/tile/stamps/report.sum
	@IN_DEF=build/tile/detail_place.def REPORTS=build/tile/reports \
	  $(TIMER) -log build/tile/logs/report_placed.log flow/tile/report_placed.tcl > /dev/null
	@cat $@

FORCE:

# floorplan and scan targets on the placed tile
check-tile: build/tile/reports/check_floorplan.txt
build/tile/stamps/check.sum: build/tile/detail_place.odb scripts/check_floorplan.tcl flow/tile/floorplan.tcl FORCE
	$(stamp)
build/tile/reports/check_floorplan.txt: build/tile/stamps/check.sum
	@CHECK_LEVEL=tile CHECK_DEF=build/tile/detail_place.def CHECK_FIGURES=build/tile/reports/cell_area.txt \
	  $(TIMER) scripts/check_floorplan.tcl > $@.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|     chain|FLOORPLAN)" $@.log > $@; cat $@; exit $$status
