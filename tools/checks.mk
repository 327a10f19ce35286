# ============================================================================
# checks.mk : simulator and layout tool commands of the own checks
# ============================================================================

CHECK_LEFS_downlink_synth = $(BUILD)/beam_pair/views/abstract.lef

# ---------------------------------------------------------------- scan shift
# Poppy runs the netlist in four states from unknown flops, with the kit's
# cell models and their timing paths off.
$(BUILD)/checks/%/scan/shift.log: $(BUILD)/checks/%/scan/sources.f
	poppy sim -f $< --top scan_shift_tb -nospecify --threads $(THREADS) --seed 1 > $@ 2>&1 \
	  || { tail -20 $@; true; }

# ---------------------------------------------------------------- parasitics
# The DEF stands in for the database as the prerequisite, because the
# database has a rule of the flow, and a check must never rebuild a level.
$(BUILD)/checks/%/parasitics/final.spef: $(BUILD)/%/final.def scripts/write_parasitics.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(BUILD)/$*/final.odb SPEF=$@ EXTRA_LEFS="$(MACRO_LEFS) $(CHECK_LEFS_$*)" \
	  laypnr -exit scripts/write_parasitics.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- flat timing
# One session a mode and corner, as sign-off times them.
$(BUILD)/checks/flat/%.slack: $$(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	TOP=downlink_synth OUT=$(@D) THREADS=$(THREADS) SDC=constraints/downlink_synth/$(word 1,$(subst _, ,$*)).sdc \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) BLOCK_SPEF=$(FLAT_BLOCK_SPEF) BLOCK_INSTANCES="$(PARTITIONS)" \
	  laypnr -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- boundary paths
# One session of scripts/boundary_paths.tcl for run $$run (MODE_CORNER_SIDE)
# of the top, on the sign-off netlists and parasitics of both levels; MODEL
# view times the top through the partition views in BOUNDARY_VIEWS, MODEL
# flat through the partition's netlist. A shift run takes the worst path
# through each scan pin of the partitions.
# $(call boundary_session,MODEL)
boundary_session = mode=$${run%%_*}; corner=$${run\#*_}; side=$${corner\#*_}; corner=$${corner%_*}; \
	if [ $$mode = shift ]; then export PINS="scan_in* scan_out*"; else unset PINS; fi; \
	PLATFORM_DIR=$(PLATFORM_DIR) MODEL=$(1) CORNER=$$corner SIDE=$$side THREADS=$(THREADS) \
	OUT=$(BOUNDARY)/$(1)_$$run.tsv PATHS=$(BOUNDARY)/view_$$run.tsv VIEW_LIB=$(BOUNDARY_VIEWS)/$$corner.lib \
	TOP_NETLIST=$(FINISHED)/signoff/downlink_synth/layout/final.v \
	TOP_SPEF=$(FINISHED)/signoff/downlink_synth/parasitics/$$corner.spef \
	BLOCK_NETLIST=$(FINISHED)/signoff/beam_pair/layout/final.v \
	BLOCK_SPEF=$(FINISHED)/signoff/beam_pair/parasitics/$$corner.spef \
	BLOCK_INSTANCES="$(PARTITIONS)" SDC=constraints/downlink_synth/$$mode.sdc \
	  laypnr -exit scripts/boundary_paths.tcl > $(BOUNDARY)/$(1)_$$run.log 2>&1 \
	  || { tail -20 $(BOUNDARY)/$(1)_$$run.log; exit 1; }
