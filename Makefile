# PASTORALE-TRS build

include tools/tools.mk

# Platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
BANK_LEF := $(LEF_DIR)/fakeregfile_32x46.lef
BANK_LIB := $(LIB_DIR)/fakeregfile_32x46.lib

# Corner libraries: LVT first, SLVT where timing needs it, RVT buffers only as port drivers
corner_libs = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

# Cells that no step may use
# DFFHQx4 has no scan twin, scan flops come only from the scan swap, and RVT serves as a port driver alone.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* *_ASAP7_75t_R ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_L
SYNTH_LEAK_PRICE := 0.3

# Floorplan utilizations: scan netlist cells over the tile core, and over what the top leaves for its cells
# The top is planned at 51%, not the specification's 62%: its cells grow by about 40% through repair,
# clock trees and hold buffers, and at 62% its detailed routing did not converge in the rotator strip
# (runs/2026-12-24-top-timing.rst). 51% is the least that keeps the die within its area goal.
# The tile's outline is planned for the top at 50%, which gives it 77 rows. Planned at 53%, the tile
# took 76 rows and 4 um more width, the rotator strip lost 1.4 um, and global routing timed the
# rotator's stages 180 ps short, against 30 ps with the 77-row tile.
TILE_UTILIZATION := 0.68
TOP_UTILIZATION := 0.51
TILE_OUTLINE_TOP_UTILIZATION := 0.50

# The top's M7 straps over the tiles, which join the tiles' M6 supply pins to the top's M8 mesh
# VSS comes first and each net repeats at the pitch. The tile's abstract cuts its supply pins into
# pieces a pitch long, starting from the same offset.
TILE_STRAP_OFFSET := 2.0
TILE_STRAP_PITCH := 5.4

# Lanes per tile, from the sizing package
LANES_PER_TILE := $(shell sed -n 's/.*LANES_PER_TILE = \([0-9]*\);.*/\1/p' rtl/resampler_pkg.sv)

# Core scan chains of the top, from the sizing package
CORE_SCAN_CHAINS := $(shell sed -n 's/.*CORE_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/resampler_pkg.sv)

# Top cell area that the tile outline plans for, in square microns, from the top's scan netlist
TOP_CELL_AREA := 9427

# Sources
RTL_FILES := rtl/resampler_pkg.sv $(filter-out rtl/resampler_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_RTL_FILES := rtl/resampler_pkg.sv rtl/farrow_interpolator.sv rtl/farrow_lane.sv rtl/resampler_tile.sv
SDC_HELPER_DIR := /opt/signoff

TILE_DIR := build/resampler_tile
TOP_DIR := build/resampler

# What every layout stage reads besides its own script and database: the constraints, the shared
# loading script, the router's settings and, at the top, the tile's slow timing view
TILE_STAGE_INPUTS := constraints/resampler_tile.sdc flow/load.tcl $(PNR_HOOKS)
TOP_STAGE_INPUTS := constraints/resampler.sdc flow/load.tcl $(PNR_HOOKS) $(TILE_DIR)/resampler_tile_slow.lib

# The top's netlist and placement are planned against a fixed view of the tile
# Synthesis, floorplan, grid, scan swap, placement and stitch read the tile's slow view of release
# 1.1, kept in flow/resampler/tile_plan_slow.lib, and the clock trees, hold, routing and every check
# read the views of the tile as built. A new tile layout thus leaves the top's netlist and placement
# as they are: with the built view there, the first tile of release 1.2 gave the top a new netlist and
# placement whose detailed routing stalled at 325 violations at the tiles' window pins
# (runs/2026-12-25-power-recovery.rst).
TILE_PLAN_LIB := flow/resampler/tile_plan_slow.lib
TOP_PLAN_STAGE_INPUTS := constraints/resampler.sdc flow/load.tcl $(PNR_HOOKS) $(TILE_PLAN_LIB)

export PLATFORM_DIR TECH_LEF CELL_LEFS DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_LEAK_PRICE SDC_HELPER_DIR TOP_CELL_AREA TILE_UTILIZATION TOP_UTILIZATION TILE_OUTLINE_TOP_UTILIZATION LANES_PER_TILE TILE_STRAP_OFFSET TILE_STRAP_PITCH
export FLOW_DIR := $(CURDIR)/flow
export SYNTH_THREADS

.PHONY: top-stitch all place tile-synth tile-floorplan tile-grid tile-scan tile-place tile-views top-synth top-floorplan top-grid top-scan top-place top-picture clean FORCE

all: place
place: tile-place top-place

# Rebuild a stage only when the content of its inputs or settings changes
# The stamp is rewritten only on a change, so make's dates then follow content. Paths inside the
# checkout are written relative to it, so that a copy of the build in another checkout stays valid.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |'; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

# Run one layout stage from the previous stage's database
# Arguments: level folder, design, stage script, log name, database to start from (empty for the netlist), settings.
define layout_stage
	@mkdir -p $(1)/logs
	@echo "running $(3) for $(2)"
	LEVEL_DIR=$(CURDIR)/$(1) DESIGN=$(2) START_DB=$(if $(5),$(CURDIR)/$(5)) $(6) $(PNR_RUN) $(3) > $(1)/logs/$(4).log 2>&1 || { tail -20 $(1)/logs/$(4).log; exit 1; }
	@grep -E "^(tile|top|scan swap|tns|wns|worst slack|Design area|cells|area with)" $(1)/logs/$(4).log || true
endef

# Tile

tile-synth: $(TILE_DIR)/synth/resampler_tile.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-grid: $(TILE_DIR)/grid.odb
tile-scan: $(TILE_DIR)/scan.odb
tile-place: $(TILE_DIR)/place.odb
tile-views: tile-routed-views

$(TILE_DIR)/stamps/synth: $(TILE_RTL_FILES) constraints/resampler_tile.sdc $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(SYNTH) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH_LEAK_PRICE) $(SYNTH_THREADS))

$(TILE_DIR)/synth/resampler_tile.v: $(TILE_DIR)/stamps/synth
	@mkdir -p $(@D) $(TILE_DIR)/logs
	@echo "synthesizing resampler_tile"
	DESIGN=resampler_tile SYNTH_DIR=$(@D) SDC_FILE=constraints/resampler_tile.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" RTL_FILES="$(TILE_RTL_FILES)" \
	$(SYNTH_RUN) > $(TILE_DIR)/logs/synth.log 2>&1 || { tail -20 $(TILE_DIR)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|Cells|cells" $(TILE_DIR)/logs/synth.log | tail -3

TILE_ENV = NETLIST=$(CURDIR)/$(TILE_DIR)/synth/resampler_tile.v SDC_FILE=$(CURDIR)/constraints/resampler_tile.sdc \
	LIB_FILES="$(SLOW_LIBS)" MACRO_LIBS="" MACRO_LEFS="" SCAN_EXCLUDE=""
TILE_FAST_ENV = $(subst $(SLOW_LIBS),$(FAST_LIBS),$(TILE_ENV))
TILE_TYPICAL_ENV = $(subst $(SLOW_LIBS),$(TYPICAL_LIBS),$(TILE_ENV))

$(TILE_DIR)/stamps/floorplan: $(TILE_DIR)/synth/resampler_tile.v constraints/resampler_tile.sdc flow/load.tcl flow/floorplan_area.tcl flow/resampler_tile/floorplan.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,$(TOP_CELL_AREA) $(TILE_UTILIZATION) $(TILE_OUTLINE_TOP_UTILIZATION) $(LANES_PER_TILE))

$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/stamps/floorplan
	$(call layout_stage,$(TILE_DIR),resampler_tile,flow/resampler_tile/floorplan.tcl,floorplan,,$(TILE_ENV))

$(TILE_DIR)/stamps/grid: $(TILE_DIR)/floorplan.odb flow/resampler_tile/grid.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,)

$(TILE_DIR)/grid.odb: $(TILE_DIR)/stamps/grid
	$(call layout_stage,$(TILE_DIR),resampler_tile,flow/resampler_tile/grid.tcl,grid,$(TILE_DIR)/floorplan.odb,$(TILE_ENV))

$(TILE_DIR)/stamps/scan: $(TILE_DIR)/grid.odb flow/scan_swap.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,)

$(TILE_DIR)/scan.odb: $(TILE_DIR)/stamps/scan
	$(call layout_stage,$(TILE_DIR),resampler_tile,flow/scan_swap.tcl,scan,$(TILE_DIR)/grid.odb,$(TILE_ENV))

$(TILE_DIR)/stamps/place: $(TILE_DIR)/scan.odb flow/resampler_tile/place.tcl flow/report_cells.tcl $(TILE_STAGE_INPUTS) FORCE
	$(call stamp,)

$(TILE_DIR)/place.odb: $(TILE_DIR)/stamps/place
	$(call layout_stage,$(TILE_DIR),resampler_tile,flow/resampler_tile/place.tcl,place,$(TILE_DIR)/scan.odb,$(TILE_ENV))

# The tile's back end: scan chains, clock tree, routing, GDS and the routed views
TILE_BE_DIR := $(TILE_DIR)
include flow/tile_backend.mk
include flow/top_backend.mk
include flow/handoff.mk
include tools/equivalence.mk

# Top

top-synth: $(TOP_DIR)/synth/resampler.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-grid: $(TOP_DIR)/grid.odb
top-scan: $(TOP_DIR)/scan.odb
top-place: $(TOP_DIR)/place.odb
top-picture: $(TOP_DIR)/place.png

TOP_MACRO_LIBS := $(TILE_PLAN_LIB) $(BANK_LIB)

$(TOP_DIR)/stamps/synth: $(RTL_FILES) constraints/resampler.sdc $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS) FORCE
	$(call stamp,$(SYNTH) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(SYNTH_LEAK_PRICE) $(SYNTH_THREADS))

$(TOP_DIR)/synth/resampler.v: $(TOP_DIR)/stamps/synth
	@mkdir -p $(@D) $(TOP_DIR)/logs
	@echo "synthesizing resampler"
	DESIGN=resampler SYNTH_DIR=$(@D) SDC_FILE=constraints/resampler.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_BLACKBOXES="resampler_tile" RTL_FILES="$(RTL_FILES)" \
	$(SYNTH_RUN) > $(TOP_DIR)/logs/synth.log 2>&1 || { tail -20 $(TOP_DIR)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040" $(TOP_DIR)/logs/synth.log | tail -1

TOP_ENV = NETLIST=$(CURDIR)/$(TOP_DIR)/synth/resampler.v SDC_FILE=$(CURDIR)/constraints/resampler.sdc \
	LIB_FILES="$(SLOW_LIBS)" MACRO_LIBS="$(addprefix $(CURDIR)/,$(TILE_DIR)/resampler_tile_slow.lib) $(BANK_LIB)" \
	MACRO_LEFS="$(BANK_LEF) $(CURDIR)/$(TILE_DIR)/resampler_tile.lef" SCAN_EXCLUDE="*_sync.meta* *_sync.q*"
TOP_PLAN_ENV = $(subst $(CURDIR)/$(TILE_DIR)/resampler_tile_slow.lib,$(CURDIR)/$(TILE_PLAN_LIB),$(TOP_ENV))

$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/synth/resampler.v $(TILE_DIR)/resampler_tile.lef constraints/resampler.sdc flow/load.tcl flow/floorplan_area.tcl flow/resampler/floorplan.tcl $(TOP_PLAN_STAGE_INPUTS) FORCE
	$(call stamp,$(TOP_UTILIZATION) $(TILE_STRAP_OFFSET))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/floorplan.tcl,floorplan,,$(TOP_PLAN_ENV))

$(TOP_DIR)/stamps/grid: $(TOP_DIR)/floorplan.odb flow/resampler/grid.tcl $(TOP_PLAN_STAGE_INPUTS) FORCE
	$(call stamp, $(TILE_STRAP_OFFSET) $(TILE_STRAP_PITCH))

$(TOP_DIR)/grid.odb: $(TOP_DIR)/stamps/grid
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/grid.tcl,grid,$(TOP_DIR)/floorplan.odb,$(TOP_PLAN_ENV))

$(TOP_DIR)/stamps/scan: $(TOP_DIR)/grid.odb flow/scan_swap.tcl $(TOP_PLAN_STAGE_INPUTS) FORCE
	$(call stamp,)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/stamps/scan
	$(call layout_stage,$(TOP_DIR),resampler,flow/scan_swap.tcl,scan,$(TOP_DIR)/grid.odb,$(TOP_PLAN_ENV))

$(TOP_DIR)/stamps/place: $(TOP_DIR)/scan.odb flow/resampler/place.tcl flow/resampler/planned_latency.tcl flow/report_cells.tcl $(TOP_PLAN_STAGE_INPUTS) FORCE
	$(call stamp,)

$(TOP_DIR)/place.odb: $(TOP_DIR)/stamps/place
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/place.tcl,place,$(TOP_DIR)/scan.odb,$(TOP_PLAN_ENV))

# Scan chains by location, the core's sixteen after the tiles' chains and one for the fabric clock
top-stitch: $(TOP_DIR)/stitch.odb

$(TOP_DIR)/stamps/stitch: $(TOP_DIR)/place.odb flow/scan_stitch.tcl flow/test_controls.tcl flow/resampler/planned_latency.tcl $(TOP_PLAN_STAGE_INPUTS) FORCE
	$(call stamp,$(CORE_SCAN_CHAINS) test-control-slew-20-held-x6)

$(TOP_DIR)/stitch.odb: $(TOP_DIR)/stamps/stitch
	$(call layout_stage,$(TOP_DIR),resampler,flow/scan_stitch.tcl,stitch,$(TOP_DIR)/place.odb,$(TOP_PLAN_ENV) SCAN_CHAINS="core_clk $(CORE_SCAN_CHAINS) ahb_hclk 1" TEST_CONTROL_SLEW=1)

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/picture.tcl
	LEVEL_DIR=$(CURDIR)/$(TOP_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(BANK_LEF) $(CURDIR)/$(TILE_DIR)/resampler_tile.lef" \
	$(PICTURE_RUN) flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }

# Picture of the routed top, committed beside the documents
doc/images/resampler_routed.png: $(TOP_DIR)/final.def flow/picture.tcl
	LEVEL_DIR=$(CURDIR)/$(TOP_DIR) PICTURE_DEF=$(CURDIR)/$(TOP_DIR)/final.def PICTURE_PNG=$(CURDIR)/$@ TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(BANK_LEF) $(CURDIR)/$(TILE_DIR)/resampler_tile.lef" \
	$(PICTURE_RUN) flow/picture.tcl > $(TOP_DIR)/logs/routed_picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/routed_picture.log; exit 1; }

# Picture of one bank's supply grid in the routed top, committed beside the run records
doc/images/bank_grid.png: $(TOP_DIR)/final.def scripts/supply_picture.tcl
	PICTURE_DEF=$(CURDIR)/$(TOP_DIR)/final.def PICTURE_PNG=$(CURDIR)/$@ PICTURE_AREA="398.5 2 409 23" TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(BANK_LEF) $(CURDIR)/$(TILE_DIR)/resampler_tile.lef" \
	$(PICTURE_RUN) scripts/supply_picture.tcl > $(TOP_DIR)/logs/bank_grid_picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/bank_grid_picture.log; exit 1; }

clean:
	rm -rf $(TILE_DIR) $(TOP_DIR)

# The project's own checks
# Each reads the final databases, netlists and parasitics of both levels, and fails on a miss or a
# missing input. The routed flow extracts one set of parasitics for each level, used at both corners.

OWN_DIR := build/own_checks
TILE_FINAL_DIR ?= $(TILE_DIR)
TOP_FINAL_DIR ?= $(TOP_DIR)
FLAT_TOP_NETLIST ?= $(TOP_FINAL_DIR)/final.v
FLAT_TILE_NETLIST ?= $(TILE_FINAL_DIR)/final.v
FLAT_TOP_SPEF_slow ?= $(TOP_FINAL_DIR)/final.spef
FLAT_TOP_SPEF_fast ?= $(TOP_FINAL_DIR)/final.spef
FLAT_TILE_SPEF_slow ?= $(TILE_FINAL_DIR)/final.spef
FLAT_TILE_SPEF_fast ?= $(TILE_FINAL_DIR)/final.spef

flat_corner_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS))

# One session for each corner and mode
flat-timing-%:
	@mkdir -p $(OWN_DIR)
	CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	LIB_FILES="$(call flat_corner_libs,$(word 1,$(subst -, ,$*)))" MACRO_LIBS="$(BANK_LIB)" \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TOP_SPEF=$(FLAT_TOP_SPEF_$(word 1,$(subst -, ,$*))) TILE_SPEF=$(FLAT_TILE_SPEF_$(word 1,$(subst -, ,$*))) \
	SDC_FILE=constraints/resampler.sdc REPORT_DIR=$(OWN_DIR) \
	$(PNR_RUN) scripts/flat_timing.tcl > $(OWN_DIR)/flat_$*.log 2>&1; status=$$?; \
	grep -E "^(FIGURE|FAIL|note|flat timing|clock arrival|drivers without)" $(OWN_DIR)/flat_$*.log; exit $$status

flat-timing: flat-timing-slow-func flat-timing-slow-shift flat-timing-fast-func flat-timing-fast-shift

.PHONY: flat-timing

# Gated-flop and SLVT shares and utilization, the tile first
SHARES_TILE_LAYOUT ?= $(TILE_FINAL_DIR)/route.odb
SHARES_TOP_LAYOUT ?= $(TOP_FINAL_DIR)/route.odb
SHARES_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" REPORT_DIR=$(OWN_DIR)

layout-shares:
	@mkdir -p $(OWN_DIR)
	LEVEL=resampler_tile LAYOUT=$(SHARES_TILE_LAYOUT) MACRO_LEFS="" $(SHARES_ENV) \
	$(PNR_RUN) scripts/layout_shares.tcl > $(OWN_DIR)/shares_tile.log 2>&1; status=$$?; \
	grep -E "^(FIGURE|FAIL|note|layout shares|flop clocks|cells)" $(OWN_DIR)/shares_tile.log; test $$status -eq 0
	LEVEL=resampler LAYOUT=$(SHARES_TOP_LAYOUT) TILE_SHARES=$(OWN_DIR)/shares_resampler_tile.tsv \
	MACRO_LEFS="$(BANK_LEF) $(CURDIR)/$(TILE_DIR)/resampler_tile.lef" $(SHARES_ENV) \
	$(PNR_RUN) scripts/layout_shares.tcl > $(OWN_DIR)/shares_top.log 2>&1; status=$$?; \
	grep -E "^(FIGURE|FAIL|note|layout shares|flop clocks|cells|tiles|u_tile)" $(OWN_DIR)/shares_top.log; exit $$status

.PHONY: layout-shares

# Netlist and estimated SPEF of a saved database, for the checks before extraction
VIEW_LEVEL ?= resampler
level-views:
	@mkdir -p $(VIEW_DIR)
	LEVEL_DIR=$(CURDIR)/$(VIEW_DIR) DESIGN=$(VIEW_LEVEL) START_DB=$(CURDIR)/$(VIEW_DB) VIEW_DIR=$(CURDIR)/$(VIEW_DIR) \
	$(if $(filter resampler,$(VIEW_LEVEL)),$(TOP_ENV),$(TILE_ENV)) $(PNR_RUN) scripts/level_views.tcl > $(VIEW_DIR)/$(VIEW_LEVEL)_views.log 2>&1 \
	|| { tail -20 $(VIEW_DIR)/$(VIEW_LEVEL)_views.log; exit 1; }

.PHONY: level-views

# Standard cells of each level by module group, at synthesis, placement and routing
SIZES_DIR := build/sizes
SIZES_LEFS := $(CELL_LEFS) $(BANK_LEF) $(TILE_DIR)/resampler_tile.lef

$(SIZES_DIR)/resampler_tile_place/resampler_tile.v: $(TILE_DIR)/place.odb scripts/level_views.tcl
	$(MAKE) --no-print-directory level-views VIEW_LEVEL=resampler_tile VIEW_DB=$(TILE_DIR)/place.odb VIEW_DIR=$(@D)

$(SIZES_DIR)/resampler_place/resampler.v: $(TOP_DIR)/place.odb scripts/level_views.tcl
	$(MAKE) --no-print-directory level-views VIEW_LEVEL=resampler VIEW_DB=$(TOP_DIR)/place.odb VIEW_DIR=$(@D)

cell-groups: $(SIZES_DIR)/resampler_tile_place/resampler_tile.v $(SIZES_DIR)/resampler_place/resampler.v
	python3 scripts/cell_groups.py --netlist synthesis=$(TILE_DIR)/synth/resampler_tile.v \
	--netlist placed=$(SIZES_DIR)/resampler_tile_place/resampler_tile.v --netlist routed=$(TILE_FINAL_DIR)/final.v --lef $(SIZES_LEFS)
	python3 scripts/cell_groups.py --netlist synthesis=$(TOP_DIR)/synth/resampler.v \
	--netlist placed=$(SIZES_DIR)/resampler_place/resampler.v --netlist routed=$(TOP_FINAL_DIR)/final.v --lef $(SIZES_LEFS)

.PHONY: cell-groups

# Static IR drop at the typical corner, the tile first, since the top takes its power and drop
IR_TILE_DB ?= $(TILE_FINAL_DIR)/route.odb
IR_TOP_DB ?= $(TOP_FINAL_DIR)/route.odb
TOP_TYPICAL_ENV = $(subst resampler_tile_slow.lib,resampler_tile_typical.lib,$(subst $(SLOW_LIBS),$(TYPICAL_LIBS),$(TOP_ENV)))

# The top runs even when the tile fails, so that both figures are seen.
ir-drop:
	@mkdir -p $(OWN_DIR)
	LEVEL_DIR=$(CURDIR)/$(OWN_DIR) DESIGN=resampler_tile START_DB=$(CURDIR)/$(IR_TILE_DB) REPORT_DIR=$(OWN_DIR) \
	$(TILE_TYPICAL_ENV) $(PNR_RUN) scripts/ir_drop.tcl > $(OWN_DIR)/ir_tile.log 2>&1; tile=$$?; \
	grep -E "^(FIGURE|FAIL|note|ir drop|supply|power|VDD|VSS|M[89])" $(OWN_DIR)/ir_tile.log; \
	LEVEL_DIR=$(CURDIR)/$(OWN_DIR) DESIGN=resampler START_DB=$(CURDIR)/$(IR_TOP_DB) REPORT_DIR=$(OWN_DIR) \
	TILE_IR=$(OWN_DIR)/ir_resampler_tile.tsv $(TOP_TYPICAL_ENV) $(PNR_RUN) scripts/ir_drop.tcl > $(OWN_DIR)/ir_top.log 2>&1; top=$$?; \
	grep -E "^(FIGURE|FAIL|note|ir drop|supply|power|tiles|VDD|VSS|M[89])" $(OWN_DIR)/ir_top.log; \
	test $$tile -eq 0 && test $$top -eq 0

.PHONY: ir-drop

# The same drop at the workload's gate-level activity from the power ratios' simulation, the power
# on which sign-off's drop check rests; the run above, at the timer's default activity, stays reported.
IR_ACTIVITY ?= build/power/workload/pins.saif
IR_ACTIVITY_TOP_SCOPE ?= resampler
IR_ACTIVITY_TILE_SCOPE ?= resampler/u_tile1
IR_WORKLOAD_DIR := $(OWN_DIR)/workload

ir-drop-workload:
	@test -r $(IR_ACTIVITY) || { echo "ir drop: FAIL (no activity in $(IR_ACTIVITY); make power-ratios writes it)"; exit 1; }
	@mkdir -p $(IR_WORKLOAD_DIR)
	LEVEL_DIR=$(CURDIR)/$(IR_WORKLOAD_DIR) DESIGN=resampler_tile START_DB=$(CURDIR)/$(IR_TILE_DB) REPORT_DIR=$(IR_WORKLOAD_DIR) \
	ACTIVITY_FILE=$(abspath $(IR_ACTIVITY)) ACTIVITY_SCOPE=$(IR_ACTIVITY_TILE_SCOPE) \
	$(TILE_TYPICAL_ENV) $(PNR_RUN) scripts/ir_drop.tcl > $(IR_WORKLOAD_DIR)/ir_tile.log 2>&1; tile=$$?; \
	grep -E "^(FIGURE|FAIL|note|ir drop|supply|power|activity|VDD|VSS|M[89])" $(IR_WORKLOAD_DIR)/ir_tile.log; \
	LEVEL_DIR=$(CURDIR)/$(IR_WORKLOAD_DIR) DESIGN=resampler START_DB=$(CURDIR)/$(IR_TOP_DB) REPORT_DIR=$(IR_WORKLOAD_DIR) \
	ACTIVITY_FILE=$(abspath $(IR_ACTIVITY)) ACTIVITY_SCOPE=$(IR_ACTIVITY_TOP_SCOPE) \
	TILE_IR=$(IR_WORKLOAD_DIR)/ir_resampler_tile.tsv $(TOP_TYPICAL_ENV) $(PNR_RUN) scripts/ir_drop.tcl > $(IR_WORKLOAD_DIR)/ir_top.log 2>&1; top=$$?; \
	grep -E "^(FIGURE|FAIL|note|ir drop|supply|power|activity|tiles|VDD|VSS|M[89])" $(IR_WORKLOAD_DIR)/ir_top.log; \
	test $$tile -eq 0 && test $$top -eq 0

.PHONY: ir-drop-workload

# Drop at banks split by segment, from the files of a sign-off run of the top's ir check:
# make ir-split IR_SPLIT_RUN=FOLDER (the run's --out folder)
IR_SPLIT_BANKS ?= g_bank[37].u_bank.u_ram g_bank[2].u_bank.u_ram
ir-split:
	@test -r $(IR_SPLIT_RUN)/ir/VDD.current.csv || { echo "ir split: FAIL (no sign-off drop files in '$(IR_SPLIT_RUN)')"; exit 1; }
	ODB=$(IR_SPLIT_RUN)/layout/final.odb OUT=$(IR_SPLIT_RUN)/supply_shapes.txt $(PICTURE_RUN) scripts/supply_shapes.tcl
	python3 scripts/ir_split.py --ir $(IR_SPLIT_RUN)/ir --shapes $(IR_SPLIT_RUN)/supply_shapes.txt --net VDD $(IR_SPLIT_BANKS)
	python3 scripts/ir_split.py --ir $(IR_SPLIT_RUN)/ir --shapes $(IR_SPLIT_RUN)/supply_shapes.txt --net VSS $(IR_SPLIT_BANKS)

.PHONY: ir-split

# Supply feed points of the routed top for the sign-off configuration, from the drop check's pad model
# The file is generated and committed, and make rewrites it whenever the routed top changes.
signoff/resampler_feed.toml: $(TOP_DIR)/route.odb scripts/ir_drop.tcl
	@mkdir -p $(OWN_DIR)
	LEVEL_DIR=$(CURDIR)/$(OWN_DIR) DESIGN=resampler START_DB=$(CURDIR)/$(TOP_DIR)/route.odb REPORT_DIR=$(OWN_DIR) \
	IR_SOURCES_TOML=$(CURDIR)/$@ $(TOP_TYPICAL_ENV) $(PNR_RUN) scripts/ir_drop.tcl > $(OWN_DIR)/feed.log 2>&1 \
	|| { tail -20 $(OWN_DIR)/feed.log; exit 1; }
	@grep -E "pads over|wrote" $(OWN_DIR)/feed.log

# Idle and partial-load power ratios from gate-level activity of both levels
POWER_ARGS ?= --top $(TOP_FINAL_DIR)/final.v --top-spef $(TOP_FINAL_DIR)/final.spef --tile $(TILE_FINAL_DIR)/final.v --tile-spef $(TILE_FINAL_DIR)/final.spef

power-ratios:
	scripts/power_ratios.sh $(POWER_ARGS) --out build/power

.PHONY: power-ratios

# Full-load standard-cell power by level and cell class, on the netlists and activity of the power
# ratios' workload run: make power-ratios first
POWER_CLASSES_DIR := build/power/classes
power-classes:
	@test -r build/power/workload/pins.saif || { echo "power classes: FAIL (no workload activity; make power-ratios writes it)"; exit 1; }
	@mkdir -p $(POWER_CLASSES_DIR)
	LIB_FILES="$(TYPICAL_LIBS) $(BANK_LIB)" TOP_NETLIST=$(TOP_FINAL_DIR)/final.v TILE_NETLIST=$(TILE_FINAL_DIR)/final.v \
	TOP_SPEF=$(TOP_FINAL_DIR)/final.spef TILE_SPEF=$(TILE_FINAL_DIR)/final.spef SDC_FILE=constraints/resampler.sdc \
	ACTIVITY_FILE=build/power/workload/pins.saif OUT_DIR=$(POWER_CLASSES_DIR) OUT_FILE=$(POWER_CLASSES_DIR)/cells.tsv \
	$(PNR_RUN) scripts/power_cells.tcl > $(POWER_CLASSES_DIR)/cells.log 2>&1 || { tail -20 $(POWER_CLASSES_DIR)/cells.log; exit 1; }
	python3 scripts/power_classes.py --power $(POWER_CLASSES_DIR)/cells.tsv --top $(TOP_FINAL_DIR)/final.v \
	--tile $(TILE_FINAL_DIR)/final.v --lef $(CELL_LEFS) $(BANK_LEF) $(TILE_FINAL_DIR)/resampler_tile.lef \
	--delay-cell $(PORT_DELAY_CELL) | tee $(POWER_CLASSES_DIR)/classes.txt

.PHONY: power-classes

# Checks

FLOORPLAN_CHECK_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" FLOW_DIR=$(CURDIR)/flow

check-floorplan: $(TILE_DIR)/place.odb $(TOP_DIR)/place.odb
	LEVEL=resampler_tile FLOORPLAN_DEF=$(TILE_DIR)/floorplan.def PLACED_DEF=$(TILE_DIR)/place.def MACRO_LEFS="" \
	$(FLOORPLAN_CHECK_ENV) $(PICTURE_RUN) scripts/check_floorplan.tcl
	LEVEL=resampler FLOORPLAN_DEF=$(TOP_DIR)/floorplan.def PLACED_DEF=$(TOP_DIR)/place.def BANKS=$(shell expr 8 \* $(LANES_PER_TILE)) \
	MACRO_LEFS="$(BANK_LEF) $(CURDIR)/$(TILE_DIR)/resampler_tile.lef" $(FLOORPLAN_CHECK_ENV) $(PICTURE_RUN) scripts/check_floorplan.tcl

# The tiles' scan inputs reach only scan flops' SI pins, under the held scan enable, which the top's
# functional constraints rest on
scan-input-proof: $(TILE_DIR)/final.v $(TOP_DIR)/final.v
	python3 scripts/scan_input_proof.py --tile $(TILE_DIR)/final.v --top $(TOP_DIR)/final.v

# Only the register of ahb_hresetn and the AHB data phase sample the pin, so that a fall near an
# ahb_hclk edge cannot tear a word that crosses to the core
reset-pin-check: $(TOP_DIR)/final.v
	python3 scripts/reset_pin_check.py --netlist $(TOP_DIR)/final.v

model-test:
	python3 tests/test_model.py

four-state:
	scripts/four_state.sh

operand-hold:
	scripts/operand_hold.sh

signoff-function:
	signoff run signoff/resampler_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tile_function
	signoff run signoff/resampler.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function

signoff-early: $(TILE_DIR)/place.odb $(TOP_DIR)/place.odb tile-views
	signoff run signoff/resampler_tile.toml --early $(TILE_DIR)/place.def --out build/signoff/ci_tile_early
	signoff run signoff/resampler.toml --early $(TOP_DIR)/place.def --out build/signoff/ci_top_early

# Each level's router figures come from its hold round's log when that round routed again, and
# otherwise from its routing stage's; setup and hold from a slow-corner session of the final
# database, and the fast corner's hold from the hold round.
check-route: $(TILE_DIR)/route.odb $(TOP_DIR)/route.odb $(TILE_DIR)/logs/final_timing.log $(TOP_DIR)/logs/final_timing.log
	python3 scripts/check_route.py --level resampler_tile --log $(TILE_DIR)/logs/route.log --log $(TILE_DIR)/logs/hold_eco.log \
	--timing-log $(TILE_DIR)/logs/final_timing.log --hold-log $(TILE_DIR)/logs/hold_eco.log
	python3 scripts/check_route.py --level resampler --log $(TOP_DIR)/logs/route.log --log $(TOP_DIR)/logs/hold_eco.log \
	--timing-log $(TOP_DIR)/logs/final_timing.log --hold-log $(TOP_DIR)/logs/hold_eco.log

ci: model-test four-state operand-hold signoff-function place top-stitch tile-final top-final tile-scan-shift scan-input-proof reset-pin-check check-route check-floorplan signoff-early equivalence-tile equivalence-top

# Sign-off of both levels from a clean checkout, the tile first, then the project's own checks
# Every step runs, and the target fails at the end if any of them failed. SIGNOFF_RECORD=--record
# writes the run's figures to runs/signoff.csv in place of comparing them, for a run that sets a
# new record.
SIGNOFF_RECORD ?=
signoff: tile-final tile-routed-views top-final signoff/resampler_feed.toml $(HANDOFF_VIEWS)
	@status=0; \
	signoff run signoff/resampler_tile.toml $(SIGNOFF_RECORD) || status=1; \
	signoff run signoff/resampler.toml $(SIGNOFF_RECORD) || status=1; \
	for check in four-state operand-hold scan-input-proof reset-pin-check tile-scan-shift top-scan-shift equivalence-tile equivalence-top flat-timing layout-shares ir-drop power-ratios ir-drop-workload handoff-check; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

.PHONY: check-floorplan check-route scan-input-proof reset-pin-check model-test four-state operand-hold signoff-function signoff-early ci signoff

# Run a script on a saved stage, for analysis: make run-script LEVEL=resampler STAGE=place SCRIPT=file.tcl [CORNER=fast]
LEVEL ?= resampler
STAGE ?= place
run-script:
	LEVEL_DIR=$(CURDIR)/build/$(LEVEL) DESIGN=$(LEVEL) START_DB=$(CURDIR)/build/$(LEVEL)/$(STAGE).odb \
	$(if $(filter resampler,$(LEVEL)),$(if $(filter fast,$(CORNER)),$(TOP_FAST_ENV),$(TOP_ENV)),$(if $(filter fast,$(CORNER)),$(TILE_BE_FAST_ENV),$(TILE_ENV))) $(PNR_RUN) $(SCRIPT)

.PHONY: run-script
