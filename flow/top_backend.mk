# Top back end

TOP_FAST_ENV = $(subst resampler_tile_slow.lib,resampler_tile_fast.lib,$(subst $(SLOW_LIBS),$(FAST_LIBS),$(TOP_ENV)))

.PHONY: top-cts top-route top-final top-scan-shift

top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/route.odb
top-final: $(TOP_DIR)/final.gds

# The banks' view for the tree builder, with their lead on the registers as insertion
BANK_LEAD_NS := 0.080
BANK_TREE_LIB := $(TOP_DIR)/views/fakeregfile_32x46_tree.lib
TOP_TREE_ENV = $(subst $(BANK_LIB),$(CURDIR)/$(BANK_TREE_LIB),$(TOP_ENV))

$(BANK_TREE_LIB): $(BANK_LIB) flow/bank_tree_view.py
	@mkdir -p $(@D)
	python3 flow/bank_tree_view.py --lib $(BANK_LIB) --insertion-ns $(BANK_LEAD_NS) --output $@

# Clock trees at the slow corner, hold at the fast one, then setup again at the slow one
# Each corner runs in a session of its own, with the tile's view of that corner.
$(TOP_DIR)/stamps/tree: $(TOP_DIR)/stitch.odb flow/resampler/cts.tcl flow/gate_leaves.tcl flow/port_buffers.tcl $(BANK_TREE_LIB) $(TOP_STAGE_INPUTS) FORCE
	$(call stamp,tree)

$(TOP_DIR)/tree.odb: $(TOP_DIR)/stamps/tree
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/cts.tcl,tree,$(TOP_DIR)/stitch.odb,$(TOP_TREE_ENV) CTS_STEP=tree)

# The ADC samples, the timing correction and the equalizer outputs pass through delay cells at
# their ports, since their hold from the mean clock arrival took five buffers for each ADC register.
PORT_DELAY_CELL := HB4xp67_ASAP7_75t_L
PORT_DELAY_PORTS := adc_xi* adc_xq* adc_yi* adc_yq* timing_correction* eq_data* eq_valid eq_overflow
# The ADC samples and the timing correction take a second delay cell, whose delay their port
# registers' hold still needed after the first.
PORT_DELAY_DOUBLE_PORTS := adc_xi* adc_xq* adc_yi* adc_yq* timing_correction*

# The hold repairs run at the fast corner with the slow corner's setup in the same session, so that
# they put their buffers where setup has room. Blind to it, the hold round of the layout with M5
# straps every 2.7 um put 34 ps of buffers on the data pin of u_phase.threshold[286], shared by a
# short path from step_part[286] and the long path from the ADC port corrections, and sign-off
# read that path 12.1 ps short at the slow corner.
TOP_HOLD_SETUP_ENV = SETUP_LIB_FILES="$(SLOW_LIBS)" SETUP_MACRO_LIBS="$(CURDIR)/$(TILE_DIR)/resampler_tile_slow.lib $(BANK_LIB)"

$(TOP_DIR)/stamps/hold: $(TOP_DIR)/tree.odb $(TILE_VIEW_DIR)/resampler_tile_fast.lib flow/resampler/cts.tcl $(TOP_STAGE_INPUTS) FORCE
	$(call stamp,hold $(PORT_DELAY_CELL) $(PORT_DELAY_PORTS) / $(PORT_DELAY_DOUBLE_PORTS) $(TOP_HOLD_SETUP_ENV))

$(TOP_DIR)/hold.odb: $(TOP_DIR)/stamps/hold
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/cts.tcl,hold,$(TOP_DIR)/tree.odb,$(TOP_FAST_ENV) $(TOP_HOLD_SETUP_ENV) CTS_STEP=hold PORT_DELAY_CELL=$(PORT_DELAY_CELL) PORT_DELAY_PORTS="$(PORT_DELAY_PORTS)" PORT_DELAY_DOUBLE_PORTS="$(PORT_DELAY_DOUBLE_PORTS)")

$(TOP_DIR)/stamps/cts: $(TOP_DIR)/hold.odb flow/resampler/cts.tcl $(TOP_STAGE_INPUTS) FORCE
	$(call stamp,setup)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/cts.tcl,cts,$(TOP_DIR)/hold.odb,$(TOP_ENV) CTS_STEP=setup)

# Global routing, judged before the detailed routing starts
# Global routing fails on overflow. ROUTE_OVERFLOW=1 lets a first pass of an experiment go on with
# overflow, to see the detailed router's faults, and gives its detailed routing ROUTE_TIME_LIMIT
# seconds.
ROUTE_OVERFLOW ?= 0
ROUTE_TIME_LIMIT ?= 900

$(TOP_DIR)/stamps/global_route: $(TOP_DIR)/cts.odb flow/resampler/global_route.tcl $(TOP_STAGE_INPUTS) FORCE
	$(call stamp,$(ROUTE_OVERFLOW))

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/stamps/global_route
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/global_route.tcl,global_route,$(TOP_DIR)/cts.odb,$(TOP_ENV) ROUTE_OVERFLOW=$(ROUTE_OVERFLOW))

# Detailed routing, with the extracted timing of the routed top and a setup round on it, then hold
# repair at the fast corner in a session of its own
# The registers behind the top's input ports keep 15 ps more hold after routing, since sign-off's
# extraction read them 12.7 ps worse than the flow's. eq_ready is left out: it drives the read
# side's enables and clock gates directly within its 296 ps budget, and hold buffers for the margin
# took 20 ps more than its setup had.
PORT_HOLD_MARGIN := 15
PORT_HOLD_SKIP := eq_ready

# The core reset's hold is repaired as scan shift times it, where it is a plain input.
PLAIN_HOLD_PORTS := core_rst_n

# The equalizer outputs keep 6 ps more hold, since the flat timing across both levels counts their
# hold from a mean clock arrival about 4 ps later than this level's.
OUTPUT_HOLD_MARGIN := 6
OUTPUT_HOLD_PORTS := eq_data[*] eq_valid eq_overflow

# The held test-control trees are checked for slew after routing, 10% under the library's limit,
# since the flow's extraction read their worst pin 6% above sign-off's.
TEST_CONTROL_SLEW_MARGIN := 10

# The history registers keep 3 ps more hold, since sign-off read a port_sample to history_word path
# 2.4 ps worse than this level's extraction.
REGISTER_HOLD_MARGIN := 3
REGISTER_HOLD_PATTERNS := u_history.history_word*

$(TOP_DIR)/stamps/route: $(TOP_DIR)/global_route.odb flow/resampler/route.tcl flow/route_finish.tcl flow/eco.tcl flow/hold_eco.tcl flow/test_controls.tcl $(TILE_VIEW_DIR)/resampler_tile_fast.lib $(TOP_STAGE_INPUTS) FORCE
	$(call stamp,$(ROUTE_OVERFLOW) $(ROUTE_TIME_LIMIT) $(TOP_HOLD_SETUP_ENV) $(TEST_CONTROL_SLEW_MARGIN) $(PORT_HOLD_MARGIN) $(PORT_HOLD_SKIP) $(PLAIN_HOLD_PORTS) $(OUTPUT_HOLD_MARGIN) $(OUTPUT_HOLD_PORTS) $(REGISTER_HOLD_MARGIN) $(REGISTER_HOLD_PATTERNS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/stamps/route
	$(call layout_stage,$(TOP_DIR),resampler,flow/resampler/route.tcl,route,$(TOP_DIR)/global_route.odb,$(TOP_ENV) $(if $(filter 1,$(ROUTE_OVERFLOW)),ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT)))
	$(call layout_stage,$(TOP_DIR),resampler,flow/hold_eco.tcl,hold_eco,$(TOP_DIR)/route.odb,$(TOP_FAST_ENV) $(TOP_HOLD_SETUP_ENV) TEST_CONTROL_SLEW_MARGIN=$(TEST_CONTROL_SLEW_MARGIN) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN) PORT_HOLD_SKIP="$(PORT_HOLD_SKIP)" PLAIN_HOLD_PORTS="$(PLAIN_HOLD_PORTS)" OUTPUT_HOLD_MARGIN=$(OUTPUT_HOLD_MARGIN) OUTPUT_HOLD_PORTS="$(OUTPUT_HOLD_PORTS)" REGISTER_HOLD_MARGIN=$(REGISTER_HOLD_MARGIN) REGISTER_HOLD_PATTERNS="$(REGISTER_HOLD_PATTERNS)")

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/route.odb ;

# The final database timed at the slow corner in a session of its own, after the hold round
$(TOP_DIR)/stamps/final_timing: $(TOP_DIR)/route.odb $(TOP_DIR)/final.spef flow/final_timing.tcl $(TOP_STAGE_INPUTS) FORCE
	$(call stamp,final_timing)

$(TOP_DIR)/logs/final_timing.log: $(TOP_DIR)/stamps/final_timing
	$(call layout_stage,$(TOP_DIR),resampler,flow/final_timing.tcl,final_timing,$(TOP_DIR)/route.odb,$(TOP_ENV))

# Layout with the cells', the tile's and the banks' own layouts
# The bank macro ships with no layout, so its instances stay empty in the GDS.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TILE_BE_DIR)/final.gds flow/gds_merge.py
	@echo "merging the GDS of resampler"
	$(GDS_PYTHON) flow/gds_merge.py --def $(TOP_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(TECH_LEF) $(CELL_LEFS) $(BANK_LEF) $(TILE_VIEW_DIR)/resampler_tile.lef \
	--gds $(CELL_GDS) $(TILE_BE_DIR)/final.gds --allow-empty 'fakeregfile_.*' --output $@ \
	> $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/gds.log

# Scan shift simulation of the top, through the chains of every tile
# The build of the top and its eight tiles takes about 10 minutes and 8 GB of memory.
top-scan-shift: $(TOP_DIR)/final.v $(TILE_BE_DIR)/final.v
	python3 scripts/scan_shift.py --level resampler --netlist $(TOP_DIR)/final.v \
	--chains $(TOP_DIR)/scan_chains.txt --block-netlist $(TILE_BE_DIR)/final.v \
	--block-chains $(TILE_BE_DIR)/scan_chains.txt --work $(TOP_DIR)/scan_shift --jobs 4
