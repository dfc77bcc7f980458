# Tile back end

TILE_SCAN_CHAINS := $(shell sed -n 's/.*TILE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/resampler_pkg.sv)
TILE_BE_ENV = $(TILE_ENV) SCAN_CHAINS="clk $(TILE_SCAN_CHAINS)"
TILE_BE_FAST_ENV = $(subst $(SLOW_LIBS),$(FAST_LIBS),$(TILE_BE_ENV))
TILE_BE_TYPICAL_ENV = $(subst $(SLOW_LIBS),$(TYPICAL_LIBS),$(TILE_BE_ENV))
TILE_VIEW_DIR := $(TILE_BE_DIR)

.PHONY: tile-stitch tile-cts tile-route tile-final tile-routed-views tile-scan-shift

tile-stitch: $(TILE_BE_DIR)/stitch.odb
tile-cts: $(TILE_BE_DIR)/cts.odb
tile-route: $(TILE_BE_DIR)/route.odb
tile-final: $(TILE_BE_DIR)/final.gds
tile-routed-views: $(TILE_VIEW_DIR)/resampler_tile_slow.lib $(TILE_VIEW_DIR)/resampler_tile_fast.lib $(TILE_VIEW_DIR)/resampler_tile_typical.lib

# Scan chains by location
$(TILE_BE_DIR)/stamps/stitch: $(TILE_BE_DIR)/place.odb flow/scan_stitch.tcl flow/test_controls.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,$(TILE_SCAN_CHAINS))

$(TILE_BE_DIR)/stitch.odb: $(TILE_BE_DIR)/stamps/stitch
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/scan_stitch.tcl,stitch,$(TILE_BE_DIR)/place.odb,$(TILE_BE_ENV))

# Clock tree at the slow corner, hold at the fast one, then setup again at the slow one
# Each corner runs in a session of its own, so that no view mixes the two.
$(TILE_BE_DIR)/stamps/tree: $(TILE_BE_DIR)/stitch.odb flow/resampler_tile/cts.tcl flow/gate_leaves.tcl flow/port_buffers.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,tree)

$(TILE_BE_DIR)/tree.odb: $(TILE_BE_DIR)/stamps/tree
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/resampler_tile/cts.tcl,tree,$(TILE_BE_DIR)/stitch.odb,$(TILE_BE_ENV) CTS_STEP=tree)

$(TILE_BE_DIR)/stamps/hold: $(TILE_BE_DIR)/tree.odb flow/resampler_tile/cts.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,hold)

$(TILE_BE_DIR)/hold.odb: $(TILE_BE_DIR)/stamps/hold
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/resampler_tile/cts.tcl,hold,$(TILE_BE_DIR)/tree.odb,$(TILE_BE_FAST_ENV) CTS_STEP=hold)

$(TILE_BE_DIR)/stamps/cts: $(TILE_BE_DIR)/hold.odb flow/resampler_tile/cts.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,setup)

$(TILE_BE_DIR)/cts.odb: $(TILE_BE_DIR)/stamps/cts
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/resampler_tile/cts.tcl,cts,$(TILE_BE_DIR)/hold.odb,$(TILE_BE_ENV) CTS_STEP=setup)

# Routing, with the extracted timing of the routed tile, then hold repair at the fast corner in a session of its own
$(TILE_BE_DIR)/stamps/route: $(TILE_BE_DIR)/cts.odb flow/resampler_tile/route.tcl flow/global_route.tcl flow/route_finish.tcl flow/eco.tcl flow/hold_eco.tcl flow/test_controls.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,)

$(TILE_BE_DIR)/route.odb: $(TILE_BE_DIR)/stamps/route
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/resampler_tile/route.tcl,route,$(TILE_BE_DIR)/cts.odb,$(TILE_BE_ENV))
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/hold_eco.tcl,hold_eco,$(TILE_BE_DIR)/route.odb,$(TILE_BE_FAST_ENV))

$(TILE_BE_DIR)/final.def $(TILE_BE_DIR)/final.v $(TILE_BE_DIR)/final.spef: $(TILE_BE_DIR)/route.odb ;

# Timing of the final database at the slow corner, after the hold round, for the route check
$(TILE_BE_DIR)/stamps/final_timing: $(TILE_BE_DIR)/route.odb $(TILE_BE_DIR)/final.spef flow/final_timing.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,final_timing)

$(TILE_BE_DIR)/logs/final_timing.log: $(TILE_BE_DIR)/stamps/final_timing
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/final_timing.tcl,final_timing,$(TILE_BE_DIR)/route.odb,$(TILE_BE_ENV))

# Layout with the cells' own layouts
GDS_PYTHON ?= python3
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds)

$(TILE_BE_DIR)/final.gds: $(TILE_BE_DIR)/final.def flow/gds_merge.py
	@echo "merging the GDS of resampler_tile"
	$(GDS_PYTHON) flow/gds_merge.py --def $(TILE_BE_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --output $@ \
	> $(TILE_BE_DIR)/logs/gds.log 2>&1 || { tail -20 $(TILE_BE_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TILE_BE_DIR)/logs/gds.log

# Abstract and timing views of the routed tile, one session for each corner
$(TILE_BE_DIR)/stamps/routed_views_%: $(TILE_BE_DIR)/route.odb $(TILE_BE_DIR)/final.spef flow/resampler_tile/views.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,$* $(TILE_STRAP_OFFSET) $(TILE_STRAP_PITCH))

$(TILE_VIEW_DIR)/resampler_tile.lef: $(TILE_VIEW_DIR)/resampler_tile_slow.lib ;

$(TILE_VIEW_DIR)/resampler_tile_slow.lib: $(TILE_BE_DIR)/stamps/routed_views_slow
	@mkdir -p $(@D)
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/resampler_tile/views.tcl,routed_views_slow,$(TILE_BE_DIR)/route.odb,$(TILE_BE_ENV) VIEW_DIR=$(CURDIR)/$(TILE_VIEW_DIR) VIEW_SPEF=$(CURDIR)/$(TILE_BE_DIR)/final.spef VIEW_CORNER=slow TIMING_VIEW=1)

$(TILE_VIEW_DIR)/resampler_tile_fast.lib: $(TILE_BE_DIR)/stamps/routed_views_fast
	@mkdir -p $(@D)
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/resampler_tile/views.tcl,routed_views_fast,$(TILE_BE_DIR)/route.odb,$(TILE_BE_FAST_ENV) VIEW_DIR=$(CURDIR)/$(TILE_VIEW_DIR) VIEW_SPEF=$(CURDIR)/$(TILE_BE_DIR)/final.spef VIEW_CORNER=fast TIMING_VIEW=1)

$(TILE_VIEW_DIR)/resampler_tile_typical.lib: $(TILE_BE_DIR)/stamps/routed_views_typical
	@mkdir -p $(@D)
	$(call layout_stage,$(TILE_BE_DIR),resampler_tile,flow/resampler_tile/views.tcl,routed_views_typical,$(TILE_BE_DIR)/route.odb,$(TILE_BE_TYPICAL_ENV) VIEW_DIR=$(CURDIR)/$(TILE_VIEW_DIR) VIEW_SPEF=$(CURDIR)/$(TILE_BE_DIR)/final.spef VIEW_CORNER=typical TIMING_VIEW=1)

# Scan shift simulation of the stitched tile
tile-scan-shift: $(TILE_BE_DIR)/final.v
	python3 scripts/scan_shift.py --level resampler_tile --netlist $(TILE_BE_DIR)/final.v \
	--chains $(TILE_BE_DIR)/scan_chains.txt --work $(TILE_BE_DIR)/scan_shift
