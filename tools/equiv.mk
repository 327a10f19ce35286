# ============================================================================
# equiv.mk : equivalence of the last netlist to the RTL
# ============================================================================

.PHONY: equiv

# The checker refuses any path through a symbolic link, so it runs in the
# real build folder, with its inputs one folder below.
EQUIV_ROOT     := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/eqcheck
EQUIV_CORNER   := SS
EQUIV_THREADS  := 4
EQUIV_BUDGET_S ?= 2400

# ---------------------------------------------------------------- settings by level
# A pseudo-level names its module in LEVEL_TOP, its layout's folder in
# LEVEL_LAYOUT and the synthesis whose operator choices its own follows in
# LEVEL_LIKE.
equiv_layout = $(or $($(1)_LAYOUT),$(BUILD)/$(1))

beam_pair_EQUIV_CLOCKS      := clk
beam_pair_EQUIV_RESETS      := rst_n
beam_pair_EQUIV_X           := free
downlink_synth_EQUIV_CLOCKS := clk pclk
downlink_synth_EQUIV_RESETS := rst_n presetn

# The top reads three arrays past their end (ingress router entry and credit,
# APB counter) and a few tables of the filter and IFFT, where the RTL gives x.
# Synthesis may put any value there, so an x of the reference is a don't-care.
downlink_synth_EQUIV_X      := dont_care

# The top's chains reach each partition's scan_in from a spine flop, where
# the RTL ties it to the scan_in port. The pin is left open in both designs,
# because the partition's own proof shows that nothing but its scan flops
# reads it while scan_en is low.
downlink_synth_EQUIV_CUT    := beam_pair.scan_in

# The reset is held for its specified minimum of 16 core clock cycles.
EQUIV_HELD          := scan_en test_mode
EQUIV_RESET_CYCLES  := 16
EQUIV_REMOVE        := scan_out

# ---------------------------------------------------------------- libraries
EQUIV_FAMILIES := AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
EQUIV_LIBS     := $(realpath $(foreach vt,LVT RVT SLVT,$(foreach family,$(EQUIV_FAMILIES), \
                    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(family)))_$(vt)_$(EQUIV_CORNER)_nldm_$(word 2,$(subst :, ,$(family))).lib*))))

# The memories and, at the top, the partition are cells of their own Liberty,
# as in synthesis, so that the stages below name them as the netlists do.
# Neither model nor box file then defines them a second time.
EQUIV_CELLS    = $(EQUIV_LIBS) $(realpath $($(1)_LIBS))

# ---------------------------------------------------------------- last netlist
# final.v is written without fill and taps. Before the final stage has run,
# the placed database is written out the same way.
EQUIV_NETLIST = $(firstword $(wildcard $(call equiv_layout,$(1))/final.v) $(call equiv_layout,$(1))/place.v)

$(BUILD)/%/place.v: $(BUILD)/%/place.def flow/common/write_netlist.tcl
	$(LAYOUT_ENV) STAGE=place laypnr -exit flow/common/write_netlist.tcl > $(BUILD)/$*/place_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/place_netlist.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- reference
$(EQUIV_ROOT)/%/rtl/reference.v: $$($$*_RTL) tools/equiv.mk
	mkdir -p $(@D)
	gatesyn ref --top $(call level_top,$*) $(addprefix --lib ,$(call EQUIV_CELLS,$*)) $(addprefix --blackbox ,$($*_BLACKBOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE)) --threads $(EQUIV_THREADS) \
	  -o $@ --findings $(@D)/reference.findings $($*_RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; rm -f $@; exit 1; }

$(EQUIV_ROOT)/%/inputs/reference.v: $(EQUIV_ROOT)/%/rtl/reference.v scripts/cut_netlist.py
	mkdir -p $(@D)
	python3 scripts/cut_netlist.py $< -o $@ $(addprefix --pin ,$($*_EQUIV_CUT))

# ---------------------------------------------------------------- stages
# The flow's synthesis runs again with its inner stages written out, and they
# guide the search from the RTL to the netlist. Without them the search found
# no answer at either level. The stages are not believed, so a rerun whose
# netlist is not the flow's only guides less well.
EQUIV_SYNTH_ENV = $(call synth_env,$*,$(EQUIV_ROOT)/$*/synth,$(EQUIV_THREADS))

# The stages are cut like the reference, or the search leaves them out.
$(EQUIV_ROOT)/%/inputs/stages/hints.lec: $$($$*_RTL) $$($$*_LIKE) $$(call SDC_FUNC,$$*) $(SYNTH_SCRIPT) tools/equiv_stages.tcl \
                                          tools/equiv.mk scripts/cut_netlist.py
	rm -rf $(@D) $(EQUIV_ROOT)/$*/synth
	mkdir -p $(EQUIV_ROOT)/$*/synth
	$(EQUIV_SYNTH_ENV) EQUIV_STAGES=$(@D) gatesyn tools/equiv_stages.tcl > $(EQUIV_ROOT)/$*/synth/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_ROOT)/$*/synth/synth.log; rm -rf $(@D); exit 1; }
	@cmp -s $(EQUIV_ROOT)/$*/synth/netlist.v $(BUILD)/synth/$*/netlist.v \
	  || echo "equiv $*: the stages come from a netlist other than the flow's synthesis"
	$(if $($*_EQUIV_CUT),for stage in $(@D)/*.v; do \
	  python3 scripts/cut_netlist.py $$stage -o $$stage.cut $(addprefix --pin ,$($*_EQUIV_CUT)) \
	    && mv $$stage.cut $$stage || { rm -f $@; exit 1; }; \
	done)

# ---------------------------------------------------------------- netlist
$(EQUIV_ROOT)/%/inputs/netlist.v: $$(call EQUIV_NETLIST,$$*) scripts/cut_netlist.py
	mkdir -p $(@D)
	python3 scripts/cut_netlist.py $< -o $@ $(addprefix --port $(call level_top,$*).,$(EQUIV_REMOVE)) $(addprefix --pin ,$($*_EQUIV_CUT))
	echo $< > $(@D)/netlist.source

# ---------------------------------------------------------------- job
comma := ,
equiv_quoted = $(subst $() ,$(comma) ,$(foreach item,$(1),'$(item)'))
equiv_map    = $(subst :,: ,$(subst $() ,$(comma) ,$(foreach item,$(1),$(item):$(2))))

$(EQUIV_ROOT)/%/job.yaml: $(EQUIV_ROOT)/%/inputs/reference.v tools/equiv.mk
	@{ echo "input_paths:"; \
	   echo "  - 'inputs/reference.v'"; \
	   echo "  - 'inputs/netlist.v'"; \
	   echo "verilog_design1_top: '$(call level_top,$*)'"; \
	   echo "verilog_design2_top: '$(call level_top,$*)'"; \
	   echo "liberty_files: [$(call equiv_quoted,$(call EQUIV_CELLS,$*))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $($*_EQUIV_X)"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(call equiv_quoted,$($*_EQUIV_CLOCKS))]"; \
	   $(if $(word 2,$($*_EQUIV_CLOCKS)),echo "control_rule: off";) \
	   echo "constants: {$(call equiv_map,$(EQUIV_HELD),0)}"; \
	   echo "reset: {$(call equiv_map,$($*_EQUIV_RESETS),0)}"; \
	   echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   echo "threads: $(EQUIV_THREADS)"; \
	   echo "hints: ['inputs/stages']"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	 } > $@

# ---------------------------------------------------------------- check
# Only exit 0 is a proof. Exit 2 (no answer) fails like a difference.
equiv: $(EQUIV_ROOT)/$(LEVEL)/job.yaml $(EQUIV_ROOT)/$(LEVEL)/inputs/netlist.v \
       $(EQUIV_ROOT)/$(LEVEL)/inputs/stages/hints.lec
	@cd $(EQUIV_ROOT)/$(LEVEL) && rm -f report.json eqcheck.log && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$code -eq 0 ]; then verdict=PASS; else verdict=FAIL; grep "Verdict:" run.log | tail -1; fi; \
	echo "equiv $(LEVEL): $$verdict, exit $$code, $$seconds s, $$(cat inputs/netlist.source)" | tee verdict.txt; \
	exit $$code
