# equivalence of a layout stage's netlist with the RTL, for the Makefile to include

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1800
EQUIV_MEMORY ?= 8

# stages in flow order
EQUIV_STAGES := floorplan pins pdn scan_swap global_place scan_stitch detail_place cts global_route detail_route fill final

# EQUIV_STAGE, else the last stage with a database, else detail_place; EQUIV_DB names any other database
equiv_stage = $(or $(EQUIV_STAGE),$(lastword detail_place $(foreach stage,$(EQUIV_STAGES),$(if $(wildcard build/$(1)/$(stage).odb build/$(1)/$(stage).def),$(stage)))))
equiv_database = $(or $(EQUIV_DB),$(wildcard build/$(1)/$(2).odb),$(wildcard build/$(1)/$(2).def),build/$(1)/$(2).odb)
EQUIV_ENV = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) EQUIV_MEMORY=$(EQUIV_MEMORY) \
  GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK)

.PHONY: equiv equiv-tile equiv-top
equiv: equiv-tile equiv-top

equiv-tile: $(call equiv_database,tile,$(call equiv_stage,tile))
	@$(EQUIV_ENV) EQUIV_RTL="$(TILE_RTL)" tools/equiv.sh tile $<

# the top keeps the tile as a box, compared at its pins by the slow view that synthesis read
equiv-top: $(call equiv_database,top,$(call equiv_stage,top)) build/tile/views/tsu_tile_SS.lib
	@$(EQUIV_ENV) EQUIV_RTL="$(TOP_SYNTH_RTL)" BLOCK_LIB=build/tile/views/tsu_tile_SS.lib BLOCK_LEF=build/tile/views/tsu_tile.lef \
	  tools/equiv.sh top $<
