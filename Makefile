include tools/flow.mk
include tests.mk
include tools/equiv.mk
include tests/scan/scan.mk
include tests/fourstate/fourstate.mk
include scripts/checks.mk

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

# the top is synthesized with the tile as a hardened block, so without the tile's own sources
TOP_SYNTH_RTL = $(filter-out $(filter-out rtl/common/%,$(call design_files,tsu_tile)),$(TOP_RTL))

# a stamp holds the sums of its inputs and is rewritten only when they change, so dates alone redo nothing
# settings that a stamp holds are private to it: make hands a target's own variables on to every target that it
# reaches from there, so the tile's stamps took the top synthesis settings under some goals and not others
stamp = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: all tile top synth-tile place-tile report-tile views-tile early-tile check-tile synth-top place-top report-top early-top check-top views-top handoff FORCE
all: tile top
tile: report-tile check-tile
top: report-top check-top

# tile: synthesis
synth-tile: build/tile/synth.v
build/tile/stamps/synth.sum: private STAMP_SETTINGS = $(DONT_USE) $(SS_LIBS)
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
build/$(1)/stamps/$(2).sum: build/$(1)/$(3) flow/$(1)/$(2).tcl flow/$(1)/open.tcl constraints/tsu_$(1).sdc $(if $(filter top,$(1)),$$(TILE_VIEWS)) FORCE
	$$(stamp)
build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@$(if $(filter top,$(1)),$$(TOP_BLOCK_ENV)) $(if $(filter %.v,$(3)),NETLIST=build/$(1)/$(3),IN_DB=build/$(1)/$(3)) OUT_DB=$$@ OUT_DEF=build/$(1)/$(2).def \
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

# tile: clock trees and routing, timed at the slow and fast corners with propagated clocks
define clocked_stage
build/$(1)/stamps/$(2).sum: build/$(1)/$(3) flow/$(1)/$(2).tcl flow/$(1)/open_clocked.tcl $(wildcard flow/common/*.tcl) constraints/tsu_$(1).sdc \
  $(if $(filter top,$(1)),$$(TILE_VIEWS) $$(TILE_FAST_VIEW)) FORCE
	$$(stamp)
build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@$(if $(filter top,$(1)),$$(TOP_BLOCK_ENV)) IN_DB=build/$(1)/$(3) OUT_DB=$$@ OUT_DEF=build/$(1)/$(2).def \
	  REPORTS=build/$(1)/reports $$(PNR) $$(PNR_LOG) build/$(1)/logs/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	  || { tail -30 build/$(1)/logs/$(2).log; exit 1; }
endef
$(eval $(call clocked_stage,tile,cts,detail_place.odb))
$(eval $(call clocked_stage,tile,global_route,cts.odb))
$(eval $(call clocked_stage,tile,detail_route,global_route.odb))
$(eval $(call clocked_stage,tile,fill,detail_route.odb))
$(eval $(call clocked_stage,tile,eco,fill.odb))
route-tile: build/tile/final.odb

# tile: the routed database, its DEF and its GDS, for sign-off and for the top
KLAYOUT ?= klayout
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
build/tile/final.odb: build/tile/eco.odb
	@cp build/tile/eco.def build/tile/final.def
	@cp build/tile/eco.odb $@
build/tile/final.gds: build/tile/final.odb flow/common/stream_gds.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/stream_gds.py -rd in_def=build/tile/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(CELL_GDS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ \
	  > build/tile/logs/gds.log 2>&1 || { tail -5 build/tile/logs/gds.log; exit 1; }
	@tail -1 build/tile/logs/gds.log
gds-tile: build/tile/final.gds

# routed timing at both corners with extracted wires
define routed_report
build/$(1)/reports/routed_summary.txt: build/$(1)/final.odb flow/$(1)/report_routed.tcl flow/common/report_routed.tcl
	@$(if $(filter top,$(1)),$$(TOP_BLOCK_ENV)) IN_DB=build/$(1)/final.odb REPORTS=build/$(1)/reports \
	  $$(PNR) $$(PNR_LOG) build/$(1)/logs/report_routed.log flow/$(1)/report_routed.tcl > /dev/null
	@cat $$@
endef
$(eval $(call routed_report,tile))
$(eval $(call routed_report,top))
routed-report-tile: build/tile/reports/routed_summary.txt
routed-report-top: build/top/reports/routed_summary.txt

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

# tile views for the top from the routed tile, one corner a session, from constraints without input drivers
views-tile: build/tile/views/tsu_tile.lef build/tile/views/tsu_tile_SS.lib build/tile/views/tsu_tile_TT.lib build/tile/views/tsu_tile_FF.lib
build/tile/stamps/views.sum: build/tile/final.odb flow/tile/views.tcl constraints/tsu_tile.sdc FORCE
	$(stamp)
build/tile/views/tsu_tile.lef build/tile/views/tsu_tile_SS.lib: build/tile/stamps/views.sum
	@mkdir -p build/tile/views
	@TSU_VIEWS=1 VIEW_CORNER=SS VIEW_LIBS="$(SS_LIBS)" IN_DB=build/tile/final.odb OUT_LIB=build/tile/views/tsu_tile_SS.lib \
	  OUT_LEF=build/tile/views/tsu_tile.lef OUT_NETLIST=build/tile/views/tsu_tile.v OUT_SDC=build/tile/views/tsu_tile.sdc \
	  $(PNR) $(PNR_LOG) build/tile/logs/views_SS.log flow/tile/views.tcl > /dev/null
build/tile/views/tsu_tile_%.lib: build/tile/stamps/views.sum
	@mkdir -p build/tile/views
	@TSU_VIEWS=1 VIEW_CORNER=$* VIEW_LIBS="$($*_LIBS)" IN_DB=build/tile/final.odb OUT_LIB=$@ \
	  $(PNR) $(PNR_LOG) build/tile/logs/views_$*.log flow/tile/views.tcl > /dev/null

# top: synthesis with the tile's slow view
TILE_VIEWS := build/tile/views/tsu_tile.lef build/tile/views/tsu_tile_SS.lib
TILE_FAST_VIEW := build/tile/views/tsu_tile_FF.lib
TOP_BLOCK_ENV = TILE_LEF=build/tile/views/tsu_tile.lef TILE_LIB=build/tile/views/tsu_tile_SS.lib TILE_LIB_FAST=$(TILE_FAST_VIEW) \
  TILE_CELL_AREA=$$(awk '/routed cells \(frozen\)/ {print $$4}' build/tile/reports/floorplan.txt)
synth-top: build/top/synth.v
build/top/stamps/synth.sum: private STAMP_SETTINGS = $(DONT_USE) $(SS_LIBS)
build/top/stamps/synth.sum: $(TOP_SYNTH_RTL) $(TILE_VIEWS) constraints/tsu_top.sdc tools/synth.tcl FORCE
	$(stamp)
build/top/synth.v: build/top/stamps/synth.sum
	@mkdir -p build/top/logs
	@SYNTH_TOP=tsu_top SYNTH_OUT=build/top SYNTH_RTL="$(TOP_SYNTH_RTL)" SYNTH_SDC=constraints/tsu_top.sdc \
	  SYNTH_BLOCKS="$(TILE_VIEWS)" SIGNOFF_SDC_DIR=/opt/signoff $(SYNTHESIZE) > build/top/logs/synth.log 2>&1 \
	  || { tail -20 build/top/logs/synth.log; exit 1; }
	@cat build/top/synth_cells.txt

# top: layout stages
$(eval $(call layout_stage,top,floorplan,synth.v))
$(eval $(call layout_stage,top,pins,floorplan.odb))
$(eval $(call layout_stage,top,pdn,pins.odb))
$(eval $(call layout_stage,top,scan_swap,pdn.odb))
$(eval $(call layout_stage,top,global_place,scan_swap.odb))
$(eval $(call layout_stage,top,scan_stitch,global_place.odb))
$(eval $(call layout_stage,top,detail_place,scan_stitch.odb))
place-top: build/top/detail_place.odb

# top: clock trees and routing
$(eval $(call clocked_stage,top,cts,detail_place.odb))
$(eval $(call clocked_stage,top,global_route,cts.odb))
$(eval $(call clocked_stage,top,detail_route,global_route.odb))
$(eval $(call clocked_stage,top,fill,detail_route.odb))
$(eval $(call clocked_stage,top,eco,fill.odb))
route-top: build/top/final.odb

# top: the routed database, its DEF and its GDS with the tile's layout in each tile
# the top's ECO routes again only the nets of the port enable logic that it moves, and swaps cells for their
# SLVT twins, which keeps every other routed wire
build/top/final.odb: build/top/eco.odb
	@cp build/top/eco.def build/top/final.def
	@cp build/top/eco.odb $@
build/top/final.gds: build/top/final.odb build/tile/final.gds flow/common/stream_gds.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/stream_gds.py -rd in_def=build/top/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) build/tile/views/tsu_tile.lef" -rd gds="build/tile/final.gds $(CELL_GDS)" \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$@ > build/top/logs/gds.log 2>&1 || { tail -5 build/top/logs/gds.log; exit 1; }
	@tail -1 build/top/logs/gds.log
gds-top: build/top/final.gds

# top views for the chip from the routed top, one corner a session, each with the tile's view of that corner
views-top: build/top/views/tsu_top.lef build/top/views/tsu_top_SS.lib build/top/views/tsu_top_TT.lib build/top/views/tsu_top_FF.lib
build/top/stamps/views.sum: build/top/final.odb flow/top/views.tcl constraints/tsu_top.sdc build/tile/stamps/views.sum FORCE
	$(stamp)
build/top/views/tsu_top.lef build/top/views/tsu_top_SS.lib: build/top/stamps/views.sum
	@mkdir -p build/top/views
	@TSU_VIEWS=1 VIEW_CORNER=SS VIEW_LIBS="$(SS_LIBS)" VIEW_TILE_LIB=build/tile/views/tsu_tile_SS.lib IN_DB=build/top/final.odb \
	  OUT_LIB=build/top/views/tsu_top_SS.lib OUT_LEF=build/top/views/tsu_top.lef OUT_NETLIST=build/top/views/tsu_top.v \
	  OUT_SDC=build/top/views/tsu_top.sdc $(PNR) $(PNR_LOG) build/top/logs/views_SS.log flow/top/views.tcl > /dev/null
build/top/views/tsu_top_%.lib: build/top/stamps/views.sum
	@mkdir -p build/top/views
	@TSU_VIEWS=1 VIEW_CORNER=$* VIEW_LIBS="$($*_LIBS)" VIEW_TILE_LIB=build/tile/views/tsu_tile_$*.lib IN_DB=build/top/final.odb \
	  OUT_LIB=$@ $(PNR) $(PNR_LOG) build/top/logs/views_$*.log flow/top/views.tcl > /dev/null

# hand-off: GDS, LEF, Liberty at each corner, netlist, SPEF and constraints of both levels
handoff: gds-tile views-tile gds-top views-top

# the picture in the README: the routed top's M6 and M7 over the tiles and the hub
pictures: doc/images/top_routed.png
doc/images/top_routed.png: build/top/final.gds flow/common/picture.py
	@QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/picture.py -rd gds=build/top/final.gds \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd out=$@ -rd width=640 -rd layers="60 70 100"

# top: placed timing and the floorplan and scan check
report-top: build/top/reports/placed_summary.txt
build/top/stamps/report.sum: build/top/detail_place.odb flow/top/report_placed.tcl constraints/tsu_top.sdc FORCE
	$(stamp)
build/top/reports/placed_summary.txt: build/top/stamps/report.sum
	@$(TOP_BLOCK_ENV) IN_DEF=build/top/detail_place.def REPORTS=build/top/reports \
	  $(TIMER) -log build/top/logs/report_placed.log flow/top/report_placed.tcl > /dev/null
	@cat $@

check-top: build/top/reports/check_floorplan.txt
build/top/stamps/check.sum: build/top/detail_place.odb scripts/check_floorplan.tcl flow/top/floorplan.tcl FORCE
	$(stamp)
build/top/reports/check_floorplan.txt: build/top/stamps/check.sum
	@$(TOP_BLOCK_ENV) CHECK_LEVEL=top CHECK_DEF=build/top/detail_place.def \
	  $(TIMER) scripts/check_floorplan.tcl > $@.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|     chain|FLOORPLAN)" $@.log > $@; cat $@; exit $$status

# early sign-off on the placed DEF of each level
early-tile: build/tile/detail_place.odb
	$(EARLY) signoff/tsu_tile.toml --early build/tile/detail_place.def
early-top: build/top/detail_place.odb
	$(EARLY) signoff/tsu_top.toml --early build/top/detail_place.def
