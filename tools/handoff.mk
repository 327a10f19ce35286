# ============================================================================
# handoff.mk : layout tool commands of the hand-off views
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF

# Driving cell of the inputs in the constraints of both levels
HANDOFF_DRIVING_CELL := BUFx4_ASAP7_75t_L/Y

# The finished layouts are named by their full path, which no rule of the
# flow matches, so that the hand-off reads them as they stand and never
# rebuilds a level.
FINISHED        := $(abspath $(BUILD))
HANDOFF_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# ---------------------------------------------------------------- timing views
# A level's timing view, effective constraints and clock arrivals, one
# session a corner ($*) on the parasitics of its sign-off run, logged to LOG.
# $(call view_session,LEVEL,LOG)
view_session = $(HANDOFF_ENV) LEVEL=$(1) RESULTS=$(FINISHED)/$(1) CORNER=$* OUT=$(@D) \
	SDC=constraints/$(1)/func.sdc SPEF=$(FINISHED)/signoff/$(1)/parasitics/$*.spef \
	DRIVING_CELL=$(HANDOFF_DRIVING_CELL) \
	  laypnr -exit scripts/handoff/timing_view.tcl > $(@D)/$(2) 2>&1 \
	  || { tail -20 $(@D)/$(2); rm -f $@; exit 1; }

# The top's, for the hand-off.
$(HANDOFF_WORK)/views/downlink_synth_%.lib: $(FINISHED)/downlink_synth/final.odb \
    $(FINISHED)/signoff/downlink_synth/parasitics/%.spef $(FINISHED)/beam_pair/views/%.lib \
    constraints/downlink_synth/func.sdc scripts/handoff/timing_view.tcl $(FLOW_SETUP) $(LAYOUT_HOOKS)
	mkdir -p $(@D)
	$(call view_session,downlink_synth,view_$*.log)

$(HANDOFF_WORK)/views/clock_%.tsv $(HANDOFF_WORK)/views/effective_%.sdc $(HANDOFF_WORK)/views/launch_%.tsv: $(HANDOFF_WORK)/views/downlink_synth_%.lib ;

# ---------------------------------------------------------------- physical netlists
$(HANDOFF_WORK)/netlist/%.phys.v: $(FINISHED)/%/final.odb scripts/handoff/phys_netlist.tcl $(FLOW_SETUP)
	mkdir -p $(@D)
	$(HANDOFF_ENV) LEVEL=$* RESULTS=$(FINISHED)/$* OUT=$@ \
	  laypnr -exit scripts/handoff/phys_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- partition views check
# The partition's effective constraints and clock arrivals, one corner a
# session on its sign-off parasitics, from which check-partition-views
# writes the constraints that its flow views stand under.
PARTITION_CHECK := $(HANDOFF_WORK)/partition_check

$(PARTITION_CHECK)/session/beam_pair_%.lib: $(FINISHED)/beam_pair/final.odb \
    $(FINISHED)/signoff/beam_pair/parasitics/%.spef constraints/beam_pair/func.sdc \
    scripts/handoff/timing_view.tcl $(FLOW_SETUP) $(LAYOUT_HOOKS)
	mkdir -p $(@D)
	CLOCKS=clk $(call view_session,beam_pair,session_$*.log)

$(PARTITION_CHECK)/session/clock_%.tsv $(PARTITION_CHECK)/session/effective_%.sdc: $(PARTITION_CHECK)/session/beam_pair_%.lib ;
