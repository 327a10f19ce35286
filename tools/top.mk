# ============================================================================
# top.mk : layout tool commands of the top level after placement
# ============================================================================

TOP_LAYOUT_HOOKS := tools/top_layout.tcl
TOP_LAYOUT_ENV    = LEVEL=downlink_synth RESULTS=$(BUILD)/downlink_synth PLATFORM_DIR=$(PLATFORM_DIR) \
                    THREADS=$(call layout_threads,downlink_synth) SDC=$(call SDC_FUNC,downlink_synth) \
                    LAYOUT_HOOKS=$(LAYOUT_HOOKS) TOP_LAYOUT_HOOKS=$(TOP_LAYOUT_HOOKS)

# The top stitches its scan chains at placement, builds its own clock trunk
# and routes the partition branches, so these explicit rules take the place
# of the pattern rules for its level.
$(BUILD)/downlink_synth/place.odb: $(BUILD)/downlink_synth/place.sha
	rm -f $(@D)/place.time
	$(TOP_LAYOUT_ENV) $(TIMED) $(@D)/place.time laypnr -exit flow/downlink_synth/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }

$(BUILD)/downlink_synth/cts.odb: $(BUILD)/downlink_synth/cts.sha
	rm -f $(@D)/cts.time
	$(TOP_LAYOUT_ENV) $(TIMED) $(@D)/cts.time laypnr -exit flow/downlink_synth/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

$(BUILD)/downlink_synth/route.odb: $(BUILD)/downlink_synth/route.sha
	rm -f $(@D)/route.time
	$(TOP_LAYOUT_ENV) $(TIMED) $(@D)/route.time laypnr -exit flow/downlink_synth/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
