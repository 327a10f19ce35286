# ============================================================================
# flow.mk : synthesis and layout tool commands
# ============================================================================

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VT       ?= LVT RVT SLVT
SYNTH_EFFORT   ?= medium
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF*

LAYOUT_HOOKS := tools/layout.tcl
LAYOUT_ENV = LEVEL=$* RESULTS=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(call layout_threads,$*) \
             NETLIST=$(BUILD)/synth/$*/netlist.v SDC=$(call SDC_FUNC,$*) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

# ---------------------------------------------------------------- synthesis
# The synthesis script's settings for level $(1), written to folder $(2) with
# $(3) threads; the equivalence proof's stage run takes the same.
level_top = $(or $($(1)_TOP),$(1))
synth_env = SYNTH_TOP=$(call level_top,$(1)) SYNTH_OUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(3) \
            SYNTH_RTL="$($(1)_RTL)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_SDC=$(call SDC_FUNC,$(1)) \
            SYNTH_SDC_DIRS="$(SIGNOFF_HOME)" SYNTH_MACRO_LIBS="$($(1)_LIBS)" SYNTH_MACRO_LEFS="$($(1)_LEFS)" \
            SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_LIKE="$($(1)_LIKE)"

$(BUILD)/synth/%/netlist.v: $(BUILD)/synth/%/inputs.sha
	rm -f $(@D)/synth.time
	$(call synth_env,$*,$(@D),$(SYNTH_THREADS)) \
	  $(TIMED) $(@D)/synth.time gatesyn $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(@D)/synth.log || true

# ---------------------------------------------------------------- layout
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.sha
	rm -f $(@D)/floorplan.time
	$(LAYOUT_ENV) $(TIMED) $(@D)/floorplan.time laypnr -exit flow/common/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(BUILD)/%/place.odb: $(BUILD)/%/place.sha
	rm -f $(@D)/place.time
	$(LAYOUT_ENV) $(TIMED) $(@D)/place.time laypnr -exit flow/common/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.sha
	rm -f $(@D)/cts.time
	$(LAYOUT_ENV) $(TIMED) $(@D)/cts.time laypnr -exit flow/common/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

$(BUILD)/%/route.odb: $(BUILD)/%/route.sha
	rm -f $(@D)/route.time
	$(LAYOUT_ENV) $(TIMED) $(@D)/route.time laypnr -exit flow/common/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }

# A trial floorplan's routing stage, up to the repair on global routes
# (route.global.odb); make trial-route runs it.
$(BUILD)/%/route.global.odb: $(BUILD)/%/route.sha
	rm -f $(@D)/route_global.time
	$(LAYOUT_ENV) ROUTE_UNTIL=global $(TIMED) $(@D)/route_global.time laypnr -exit flow/common/route.tcl \
	  > $(@D)/route_global.log 2>&1 || { tail -20 $(@D)/route_global.log; exit 1; }

$(BUILD)/%/final.odb: $(BUILD)/%/final.sha
	rm -f $(@D)/final.time
	$(LAYOUT_ENV) $(TIMED) $(@D)/final.time laypnr -exit flow/common/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }

# Clock arrival and slew on the final layout, one session a corner
$(BUILD)/%/clock/SS.tsv: $(BUILD)/%/final.odb flow/common/clock_report.tcl $(LAYOUT_HOOKS)
	mkdir -p $(@D)
	rm -f $(@D)/clock.time
	for corner in SS TT FF; do \
	  $(LAYOUT_ENV) CORNER=$$corner $(TIMED) $(@D)/clock.time laypnr -exit flow/common/clock_report.tcl \
	    > $(@D)/clock_$$corner.log 2>&1 || { tail -20 $(@D)/clock_$$corner.log; exit 1; }; \
	done

$(BUILD)/%/clock/TT.tsv $(BUILD)/%/clock/FF.tsv: $(BUILD)/%/clock/SS.tsv ;

# One session a corner: with several corners loaded, every view would take
# the slow corner's clock-to-output. Each writes the writer's view and its
# launch table to views/raw, from which the view correction stage in the
# Makefile writes the views.
$(BUILD)/%/views/abstract.lef: $(BUILD)/%/views.sha
	mkdir -p $(@D)
	rm -f $(@D)/views.time
	for corner in SS TT FF; do \
	  $(LAYOUT_ENV) CORNER=$$corner $(TIMED) $(@D)/views.time laypnr -exit flow/common/views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------- stage health
# Constraint, supply, macro and slack report of a saved stage, read by
# scripts/check_flow_reports.py.
$(BUILD)/%/place.health: $(BUILD)/%/place.odb flow/common/health.tcl
	$(LAYOUT_ENV) STAGE=place laypnr -exit flow/common/health.tcl > $(BUILD)/$*/place_health.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/place_health.log; exit 1; }
