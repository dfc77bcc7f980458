# Equivalence of the final netlists with the RTL

EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_RUN = $(EQUIV) --config job.yaml

# Reference writer of the synthesis tool
REFERENCE_RUN = $(SYNTH) ref --threads $(EQUIV_THREADS)

# The checker refuses paths through a symbolic link, so the working folders take the real path of build/.
EQUIV_DIR = $(or $(realpath build),$(CURDIR)/build)/equivalence

# Netlists under test, overridable on the command line
TILE_EQUIV_NETLIST ?= $(TILE_DIR)/final.v
TOP_EQUIV_NETLIST ?= $(TOP_DIR)/final.v

# Scan held in functional mode, with the chain outputs left out of both designs
EQUIV_SCAN = --constant scan_en=0 test_mode=0 --remove-port scan_out

# Prepare the jobs of one level
# Arguments: design, netlist, clocks, macro libraries, synthesis stages, reference options, RTL files, job options.
define equivalence_prepare
	@echo "equivalence: $(1) against $(2)"
	@test -f $(2) || { echo "equivalence: FAIL, netlist $(2) is missing"; exit 1; }
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/inputs
	@echo "equivalence: writing the reference of $(1)"
	@$(REFERENCE_RUN) --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(4)) $(6) \
		--remove-port scan_out --findings $(EQUIV_DIR)/$(1)/inputs/reference.findings \
		-o $(EQUIV_DIR)/$(1)/inputs/reference.v $(7) > $(EQUIV_DIR)/$(1)/reference.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	@python3 tools/equivalence_job.py prepare --top $(1) --netlist $(2) --work $(EQUIV_DIR)/$(1) \
		--lib $(SLOW_LIBS) --macro-lib $(4) --clock $(3) $(EQUIV_SCAN) --hints $(5) \
		$(8) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
endef

# Check and judge the job in one folder
# The wall budget is the checker's own, and the outer timeout only catches a run that ignores it.
define equivalence_check
	@echo "equivalence: checking $(1) for at most $(EQUIV_WALL_S) s on $(EQUIV_THREADS) threads"
	@cd $(1) && timeout $$(( $(EQUIV_WALL_S) + 600 )) $(EQUIV_RUN) > eqcheck.out 2>&1; status=$$?; \
		grep -E "Verdict|diagnosis" $(1)/eqcheck.out | cut -c1-400; \
		python3 $(CURDIR)/tools/equivalence_job.py verdict --work $(1) --status $$status
endef

equivalence-tile: $(TILE_EQUIV_NETLIST)
	$(call equivalence_prepare,resampler_tile,$(TILE_EQUIV_NETLIST),clk,,$(TILE_DIR)/synth/stages,,$(TILE_RTL_FILES))
	$(call equivalence_check,$(EQUIV_DIR)/resampler_tile)

# The tiles are compared at their functional pins, and the tile's own check covers their inside.
# The floorplan copies clock gates whose registers lie apart, so the RTL is proven against the
# netlist with each copy folded into its original, and that netlist against the whole one.
TOP_EQUIV_OPTIONS = --tie-box-input resampler_tile:scan_in:2 --gate-copies $(EQUIV_DIR)/resampler/gate_copies

equivalence-top: $(TOP_EQUIV_NETLIST)
	$(call equivalence_prepare,resampler,$(TOP_EQUIV_NETLIST),core_clk ahb_hclk,$(TILE_DIR)/resampler_tile_slow.lib $(BANK_LIB),$(TOP_DIR)/synth/stages,--blackbox resampler_tile,$(RTL_FILES),$(TOP_EQUIV_OPTIONS))
	$(call equivalence_check,$(EQUIV_DIR)/resampler/gate_copies)
	$(call equivalence_check,$(EQUIV_DIR)/resampler)

.PHONY: equivalence-tile equivalence-top
