# ============================================================================
# Makefile : downlink_synth builds, synthesis to placement and views
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME ?= /opt/signoff

# A derivative outline (OUTLINE=compact, release 1.3) builds in a folder of
# its own, build/OUTLINE, and every layout stage of a level reads the
# outline's settings, flow/LEVEL/outline_OUTLINE.tcl, after the level's
# config.tcl. Without OUTLINE the released outline of releases 1.1 and 1.2
# is built in build/.
# A trial floorplan (OUTLINE_TRIAL=FILE, make trial-route) changes some of
# the outline's settings again from FILE in the trial's own build folder.
OUTLINE       ?=
OUTLINE_TRIAL ?=
BUILD         ?= build$(if $(OUTLINE),/$(OUTLINE))
export OUTLINE OUTLINE_TRIAL
LEVEL_CONFIG   = flow/$(1)/config.tcl $(if $(OUTLINE),flow/$(1)/outline_$(OUTLINE).tcl) $(OUTLINE_TRIAL)
THREADS      ?= 4

# A layout repeats exactly only at the thread count that built it, so each
# level's count is fixed here. LAYOUT_THREADS overrides both for a trial.
SYNTH_THREADS                 := 8
beam_pair_LAYOUT_THREADS      := 8
downlink_synth_LAYOUT_THREADS := 6
layout_threads = $(or $(LAYOUT_THREADS),$($(1)_LAYOUT_THREADS))
LEVEL        ?= beam_pair
LEVELS       := beam_pair downlink_synth

.PHONY: check-trunk-top all synth floorplan place views picture cts route final gds check-floorplan check-clock early clean-level help FORCE
.DEFAULT_GOAL := help
.SECONDEXPANSION:
.SECONDARY:

# ---------------------------------------------------------------- sources
RTL_PACKAGES := rtl/common/dls_pkg.sv rtl/common/dls_tables_pkg.sv
RTL_COMMON   := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/common/*.sv))
MACROS       := fakeregfile_32x46 fakeram_256x128 fakeram_256x64
MACRO_LIBS   := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
MACRO_LEFS   := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

beam_pair_RTL        := $(RTL_COMMON) $(wildcard rtl/mem/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/part/*.sv)
beam_pair_BLACKBOXES :=
beam_pair_LIBS       := $(MACRO_LIBS)
beam_pair_LEFS       := $(MACRO_LEFS)

# The top sees the partition through the views of its final layout and the stub of its ports.
downlink_synth_RTL        := $(RTL_COMMON) $(wildcard rtl/mem/*.sv) rtl/part/beam_pair.sv $(wildcard rtl/top/*.sv)
downlink_synth_BLACKBOXES := beam_pair
downlink_synth_LIBS       := $(MACRO_LIBS) $(BUILD)/beam_pair/views/SS.lib
downlink_synth_LEFS       := $(MACRO_LEFS) $(BUILD)/beam_pair/views/abstract.lef

# Every top is built from the patched sources that make eco-src writes to
# $(ECO_SRC) in its build folder: rtl/ with the patch sets of eco/. The
# partition is the frozen RTL of rtl/.
ECO     := $(BUILD)/eco
ECO_SRC := $(ECO)/src

downlink_synth_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(downlink_synth_RTL))
$(BUILD)/synth/downlink_synth/inputs.sha: $(ECO_SRC)/applied

SDC_FUNC  = constraints/$(or $($(1)_TOP),$(1))/func.sdc
SDC_MODES = $(wildcard constraints/$(1)/*.sdc)

# Clock trunk layers and insertion budget of each level, for the clock check
beam_pair_CLOCK_CHECK      := --layers M5,M6 --max-insertion-ps 350
downlink_synth_CLOCK_CHECK := --layers M6,M7 --max-insertion-ps 650 \
                              --blocks '^u_part[0-5]/clk$$' --max-block-insertion-ps 250

# Scripts that each stage reads, so that a change reruns only its own stage
FLOW_SETUP     := flow/common/setup.tcl flow/common/rules.tcl
FLOW_FLOORPLAN  = $(FLOW_SETUP) $(addprefix flow/common/,floorplan.tcl floorplan_helpers.tcl scan.tcl) \
                  $(call LEVEL_CONFIG,$(1)) $(addprefix flow/$(1)/,floorplan.tcl pins.tcl pdn.tcl) \
                  $(wildcard flow/$(1)/pins_*.tsv)
FLOW_PLACE      = $(FLOW_SETUP) flow/common/place.tcl $(call LEVEL_CONFIG,$(1))
FLOW_VIEWS      = $(FLOW_SETUP) flow/common/views.tcl flow/common/launch_table.tcl $(call LEVEL_CONFIG,$(1))
FLOW_LEVEL      = $(call LEVEL_CONFIG,$(1)) flow/$(1)/finish.tcl $(LAYOUT_HOOKS)
FLOW_CTS        = $(FLOW_SETUP) $(addprefix flow/common/,cts.tcl scenes.tcl scan_chains.tcl clock_nets.tcl) \
                  $(call FLOW_LEVEL,$(1))
FLOW_ROUTE      = $(FLOW_SETUP) $(addprefix flow/common/,route.tcl scenes.tcl clock_nets.tcl) $(call FLOW_LEVEL,$(1))
FLOW_FINAL      = $(FLOW_SETUP) $(addprefix flow/common/,final.tcl fill.tcl scenes.tcl) $(call FLOW_LEVEL,$(1))

# ---------------------------------------------------------------- content stamps
# A stage reruns when the content of its inputs changes, not their dates: the
# stamp is rewritten only when the list of sums differs.
# $(call stamp,FILE,INPUTS,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Elapsed time of a stage goes to its log folder.
TIMED = /usr/bin/env time -f "%e s elapsed, %M kB peak" -a -o

# Each stamp depends on the real output of the stage before it, so its sums
# are taken after that stage has run.
SYNTH_SETTINGS = $(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $($(1)_BLACKBOXES)

$(BUILD)/synth/%/inputs.sha: $$($$*_LIBS) FORCE
	$(call stamp,$@,$($*_RTL) $(call SDC_FUNC,$*) $($*_LIBS) $($*_LEFS) $(SYNTH_SCRIPT) $($*_LIKE),$(call SYNTH_SETTINGS,$*))

# A level that holds hardened blocks reads their views from the floorplan on,
# so they are built first.
$(BUILD)/%/floorplan.sha: $(BUILD)/synth/%/netlist.v $$($$*_LEFS) $$($$*_LIBS) FORCE
	$(call stamp,$@,$< $(call SDC_FUNC,$*) $($*_LEFS) $(call FLOW_FLOORPLAN,$*))

$(BUILD)/%/place.sha: $(BUILD)/%/floorplan.odb $$($$*_LIBS) FORCE
	$(call stamp,$@,$< $(call SDC_FUNC,$*) $($*_LIBS) $(call FLOW_PLACE,$*))

$(BUILD)/%/views.sha: $(BUILD)/%/final.odb FORCE
	$(call stamp,$@,$< $(call SDC_FUNC,$*) $(call FLOW_VIEWS,$*))

# The stages after placement time every mode, so they read every SDC.
$(BUILD)/%/cts.sha: $(BUILD)/%/place.odb FORCE
	$(call stamp,$@,$< $(call SDC_MODES,$*) $(call FLOW_CTS,$*))

$(BUILD)/%/route.sha: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$@,$< $(call SDC_MODES,$*) $(call FLOW_ROUTE,$*))

$(BUILD)/%/final.sha: $(BUILD)/%/route.odb FORCE
	$(call stamp,$@,$< $(call SDC_MODES,$*) $(call FLOW_FINAL,$*))

# ---------------------------------------------------------------- view correction
# The timing-model writer builds each clock-to-output arc without the
# constraints' timing derates, so the writer's views (views/raw) show the
# outputs early for setup and late for hold by the derates' share of each
# output's path, clock and data. This stage adds to each output's setup and
# hold arcs the difference between its arrival with the derates and without
# them, as the view session's table gives it, corner by corner, and leaves
# the clock tree paths, to which the top's clock tree is balanced, as
# written. The corrected views are those that the top's synthesis, layout
# and sign-off read, and the hand-off delivers.
VIEW_CORNERS := SS TT FF

$(BUILD)/%/views/SS.lib: $(BUILD)/%/views/abstract.lef flow/common/correct_view.py
	for corner in $(VIEW_CORNERS); do \
	  python3 flow/common/correct_view.py $(@D)/raw/$$corner.lib --launch $(@D)/raw/launch_$$corner.tsv \
	    -o $(@D)/$$corner.lib || exit 1; \
	done > $(@D)/correct.log

$(BUILD)/%/views/TT.lib $(BUILD)/%/views/FF.lib: $(BUILD)/%/views/SS.lib ;

# The top reads the partition's views from synthesis on. make uses a pattern
# rule only once in a chain, so the views are built by a make of their own.
ifneq ($(LEVEL),beam_pair)
$(BUILD)/beam_pair/views/abstract.lef: FORCE
	$(MAKE) views LEVEL=beam_pair

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/beam_pair/views/$(corner).lib): $(BUILD)/beam_pair/views/abstract.lef ;
endif

include $(wildcard tools/*.mk)

# ---------------------------------------------------------------- levels
synth:     $(BUILD)/synth/$(LEVEL)/netlist.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
place:     $(BUILD)/$(LEVEL)/place.odb $(BUILD)/$(LEVEL)/place.png
views:     $(BUILD)/$(LEVEL)/views/abstract.lef $(BUILD)/$(LEVEL)/views/SS.lib
picture:   $(BUILD)/$(LEVEL)/place.png
cts:       $(BUILD)/$(LEVEL)/cts.odb
route:     $(BUILD)/$(LEVEL)/route.odb
final:     $(BUILD)/$(LEVEL)/final.odb $(BUILD)/$(LEVEL)/final.gds $(BUILD)/$(LEVEL)/final.png
gds:       $(BUILD)/$(LEVEL)/final.gds

all:
	$(MAKE) place LEVEL=beam_pair
	$(MAKE) views LEVEL=beam_pair
	$(MAKE) synth LEVEL=downlink_synth

# ---------------------------------------------------------------- pictures
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* RESULTS=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$*/place.def IMAGE=$@ \
	  openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=$* RESULTS=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$*/place.def IMAGE=$(BUILD)/$*/place_small.png WIDTH=480 \
	  openroad -exit -no_init flow/common/picture.tcl >> $(BUILD)/$*/picture.log 2>&1

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/$*/final.def IMAGE=$@ ROUTED=1 \
	  openroad -exit -no_init flow/common/picture.tcl > $(BUILD)/$*/picture_final.log 2>&1

# ---------------------------------------------------------------- GDS
# The cells stay instances of the kit's layouts; the memories have none.
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(BUILD)/$*/final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd macros="$(MACROS)" > $(BUILD)/$*/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/gds.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- top level from placement
# The placement, clock and routing stages of the top run the level's own
# scripts, with the partition's timing views among their inputs, so that a
# new view of the partition rebuilds the trunk and the balance of the top's
# registers. The top's scan chains are stitched at placement and take their
# lengths from the partition's chain table.
TOP_VIEWS      = $(BUILD)/beam_pair/views/SS.lib $(BUILD)/beam_pair/views/FF.lib
TOP_CHAINS     = $(BUILD)/beam_pair/scan_chains.tsv
FLOW_TOP_PLACE = $(FLOW_SETUP) $(addprefix flow/common/,scenes.tcl scan_chains.tcl clock_nets.tcl) \
                 $(call LEVEL_CONFIG,downlink_synth) $(addprefix flow/downlink_synth/,finish.tcl scan_chains.tcl place.tcl) \
                 $(LAYOUT_HOOKS) $(TOP_LAYOUT_HOOKS)
FLOW_TOP_CTS   = $(FLOW_SETUP) $(addprefix flow/common/,scenes.tcl floorplan_helpers.tcl scan_chains.tcl clock_nets.tcl) \
                 $(call LEVEL_CONFIG,downlink_synth) $(addprefix flow/downlink_synth/,finish.tcl clock_trunk.tcl cts.tcl) \
                 $(LAYOUT_HOOKS) $(TOP_LAYOUT_HOOKS)
FLOW_TOP_ROUTE = $(FLOW_SETUP) $(addprefix flow/common/,scenes.tcl clock_nets.tcl) \
                 $(call LEVEL_CONFIG,downlink_synth) $(addprefix flow/downlink_synth/,finish.tcl trunk_nets.tcl route.tcl) \
                 $(LAYOUT_HOOKS) $(TOP_LAYOUT_HOOKS)

$(TOP_CHAINS): $(BUILD)/beam_pair/views/abstract.lef ;

$(BUILD)/downlink_synth/place.sha: $(BUILD)/downlink_synth/floorplan.odb $(downlink_synth_LIBS) $(TOP_CHAINS) FORCE
	$(call stamp,$@,$< $(call SDC_FUNC,downlink_synth) $(downlink_synth_LIBS) $(TOP_CHAINS) $(FLOW_TOP_PLACE))

$(BUILD)/downlink_synth/cts.sha: $(BUILD)/downlink_synth/place.odb $(TOP_VIEWS) FORCE
	$(call stamp,$@,$< $(call SDC_MODES,downlink_synth) $(TOP_VIEWS) $(FLOW_TOP_CTS))

$(BUILD)/downlink_synth/route.sha: $(BUILD)/downlink_synth/cts.odb FORCE
	$(call stamp,$@,$< $(call SDC_MODES,downlink_synth) $(TOP_VIEWS) $(FLOW_TOP_ROUTE))

# The six partitions are placed as instances of the partition's own layout
# once it has one; until then they stay abstract cells.
$(BUILD)/downlink_synth/final.gds: $(BUILD)/downlink_synth/final.odb flow/downlink_synth/merge_gds.py \
                                   $(wildcard $(BUILD)/beam_pair/final.gds)
	klayout -zz -r flow/downlink_synth/merge_gds.py -rd def_file=$(BUILD)/downlink_synth/final.def -rd gds_file=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd partition=beam_pair -rd partition_lef=$(BUILD)/beam_pair/views/abstract.lef \
	  -rd partition_gds=$(BUILD)/beam_pair/final.gds > $(BUILD)/downlink_synth/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/downlink_synth/gds.log; rm -f $@; exit 1; }

check-trunk-top: $(BUILD)/downlink_synth/final.odb
	python3 scripts/check_clock_layers.py $(BUILD)/downlink_synth/final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(downlink_synth_LEFS)) --layers M6,M7
	python3 scripts/check_reserved_tracks.py $(BUILD)/downlink_synth/final.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# ---------------------------------------------------------------- trial floorplans
# A trial of an outline is laid out to the repair on global routes in a
# build folder of its own, with its settings in a file there, and its
# routing demand is mapped from the route guides, for example
#   make trial-route OUTLINE=compact BUILD=build/trials/t8 OUTLINE_TRIAL=build/trials/t8/outline.tcl
.PHONY: trial-route
trial-route: $(BUILD)/$(LEVEL)/route.global.odb $(BUILD)/$(LEVEL)/congestion.png

$(BUILD)/%/congestion.png: $(BUILD)/%/route.global.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(BUILD)/$*/route.guide $(BUILD)/$*/route.global.def \
	  $(addprefix --lef ,$(MACRO_LEFS)) --png $@ > $(BUILD)/$*/congestion.txt \
	  || { cat $(BUILD)/$*/congestion.txt; rm -f $@; exit 1; }
	cat $(BUILD)/$*/congestion.txt

# ---------------------------------------------------------------- checks
check-floorplan: $(BUILD)/$(LEVEL)/place.odb
	python3 scripts/check_floorplan.py $(LEVEL)

check-clock: $(BUILD)/$(LEVEL)/final.odb $(BUILD)/$(LEVEL)/clock/SS.tsv
	python3 scripts/check_clock_layers.py $(BUILD)/$(LEVEL)/final.def $(addprefix --lef ,$(KIT_LEFS) $($(LEVEL)_LEFS)) \
	  $($(LEVEL)_CLOCK_CHECK) --timing $(BUILD)/$(LEVEL)/clock --table $(BUILD)/$(LEVEL)/clock/insertion.tsv

early: $(BUILD)/$(LEVEL)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/$(LEVEL)/place.def

clean-level:
	rm -rf $(BUILD)/$(LEVEL) $(BUILD)/synth/$(LEVEL)

help:
	@echo "make synth|floorplan|place|views|picture|cts|route|final|gds|check-floorplan|check-clock|early LEVEL=$(LEVEL)"
	@echo "levels: $(LEVELS); make all builds the partition to its views, then synthesizes the top"

FORCE:

# ---------------------------------------------------------------- patched sources
# rtl/ and tb/ stay the frozen sources of release 1.1. Each later change of
# the top stands as a set of patches in eco/SET/, and the sets are applied in
# the order of PATCH_SETS to copies in $(ECO)/src: the output order and sign
# of release 1.2 (dac_iq), then one gain for both rails of a sample (out_gain).
PATCH_SETS  := dac_iq out_gain
ECO_PATCHES := $(foreach set,$(PATCH_SETS),$(sort $(wildcard eco/$(set)/*.patch)))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied $(ECO)/design.json

$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell find rtl tb -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	sha256sum $(ECO_PATCHES) < /dev/null > $@

# Each set adds a bench run for its change.
dac_iq_RUNS   := dac_order
out_gain_RUNS := gain_order gain_round
ECO_RUNS      := $(foreach set,$(PATCH_SETS),$($(set)_RUNS))

# The sign-off command takes a bench of twelve runs at most, so its bench
# of the patched top adds dac_order to the eleven runs of release 1.1, and
# gain_order runs in make eco-bench and eco-bench-frozen, which make signoff
# runs.
SIGNOFF_ECO_RUNS := dac_order

# The RTL before a set's change: the RTL patches of the sets ahead of it.
sets_before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call sets_before,$(1),$(wordlist 2,$(words $(2)),$(2))))

$(ECO)/before/%/applied: $(ECO_PATCHES) $(shell find rtl -type f)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	for set in $(call sets_before,$*,$(PATCH_SETS)); do patch -p1 -s -d $(@D) < eco/$$set/rtl.patch || exit 1; done
	sha256sum $(foreach set,$(call sets_before,$*,$(PATCH_SETS)),eco/$(set)/rtl.patch) < /dev/null > $@

$(ECO)/design.json: design.json scripts/eco_design.py $(ECO_SRC)/applied
	python3 scripts/eco_design.py design.json --source $(ECO_SRC) $(addprefix --run test=,$(SIGNOFF_ECO_RUNS)) -o $@

# ---------------------------------------------------------------- own checks
# Scan shift, flat timing, the targets that sign-off does not measure and
# the two layout rule reports, on the final layouts of both levels.
CHECKS       := $(BUILD)/checks
PARTITIONS   := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5
CELL_MODELS  := $(foreach family,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
                  SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(family).v)
SCAN_MODELS  := $(CELL_MODELS) $(wildcard rtl/models/*.sv)
SCAN_SCRIPTS := scripts/check_scan_shift.py scripts/netlist.py
SCAN_HELD    := --held scan_en --held test_mode --held rst_n --held presetn

# Flat timing takes the parasitics extracted here. Once a whole sign-off run
# of a level has left its netlist and parasitics, the FLAT_* variables can
# name those instead.
FLAT_RUNS          := func_SS func_TT func_FF shift_SS shift_FF
FLAT_TOP_NETLIST   ?= $(BUILD)/downlink_synth/final.v
FLAT_TOP_SPEF      ?= $(CHECKS)/downlink_synth/parasitics/final.spef
FLAT_BLOCK_NETLIST ?= $(BUILD)/beam_pair/final.v
FLAT_BLOCK_SPEF    ?= $(CHECKS)/beam_pair/parasitics/final.spef
FLAT_INPUTS         = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_BLOCK_NETLIST) $(FLAT_BLOCK_SPEF) \
                      constraints/downlink_synth/func.sdc constraints/downlink_synth/shift.sdc

TARGET_LEFS := $(KIT_LEFS) $(MACRO_LEFS) $(BUILD)/beam_pair/views/abstract.lef

.PHONY: own-checks scan-shift flat-timing check-targets

$(CHECKS)/beam_pair/scan/sources.f: $(BUILD)/beam_pair/final.v $(SCAN_MODELS) $(SCAN_SCRIPTS)
	python3 scripts/check_scan_shift.py prepare --netlist $< --top beam_pair --out $(@D) \
	  $(addprefix --model ,$(SCAN_MODELS)) --clock clk $(SCAN_HELD)

# The top's chains pass through the partitions' chains, which are traced first.
$(CHECKS)/downlink_synth/scan/sources.f: $(BUILD)/downlink_synth/final.v $(CHECKS)/beam_pair/scan/sources.f \
                                         $(SCAN_MODELS) $(SCAN_SCRIPTS)
	mkdir -p $(@D)
	cp $(CHECKS)/beam_pair/scan/beam_pair.chains.json $(@D)/
	python3 scripts/check_scan_shift.py prepare --netlist $< --top downlink_synth --out $(@D) \
	  --block beam_pair=$(BUILD)/beam_pair/final.v $(addprefix --model ,$(SCAN_MODELS)) \
	  --clock clk --clock pclk $(SCAN_HELD)

scan-shift-%: $(CHECKS)/%/scan/shift.log
	python3 scripts/check_scan_shift.py judge --top $* --out $(CHECKS)/$*/scan --log $<

scan-shift:
	@status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory -s $(CHECKS)/$$level/scan/shift.log > /dev/null 2>&1; \
	  python3 scripts/check_scan_shift.py judge --top $$level --out $(CHECKS)/$$level/scan \
	    --log $(CHECKS)/$$level/scan/shift.log || status=1; \
	done; exit $$status

flat-timing:
	@mkdir -p $(CHECKS); $(MAKE) --no-print-directory -k $(foreach run,$(FLAT_RUNS),$(CHECKS)/flat/$(run).slack) > $(CHECKS)/flat.make.log 2>&1; \
	python3 scripts/check_flat_timing.py $(CHECKS)/flat --level-scenes $(BUILD)/downlink_synth/final.scenes

check-targets:
	@$(MAKE) --no-print-directory -k $(foreach run,func_SS func_TT func_FF,$(CHECKS)/flat/$(run).slack) \
	  > $(CHECKS)/targets.make.log 2>&1; \
	python3 scripts/check_targets.py --partition-def $(BUILD)/beam_pair/final.def \
	  --top-def $(BUILD)/downlink_synth/final.def --partition-floorplan $(BUILD)/beam_pair/floorplan.def \
	  --top-floorplan $(BUILD)/downlink_synth/floorplan.def $(addprefix --lef ,$(TARGET_LEFS)) \
	  --flat-clock $(CHECKS)/flat $(if $(OUTLINE),--outline $(OUTLINE))

# The partition's utilization alone, from its floorplan, against the
# specification's 63 % and its outline's own bound.
.PHONY: check-utilization
check-utilization: $(BUILD)/beam_pair/floorplan.odb
	python3 scripts/check_targets.py --utilization-only --partition-floorplan $(BUILD)/beam_pair/floorplan.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(MACRO_LEFS)) $(if $(OUTLINE),--outline $(OUTLINE))

# The clock check of both levels: trunk layers, insertion and clock-pin slew.
.PHONY: check-clock-levels
check-clock-levels:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory check-clock LEVEL=$$level || status=1; done; \
	exit $$status

# The top's pins against the released table that its outline places them
# from (PIN_TABLE in flow/downlink_synth/config.tcl).
PIN_TABLE := flow/downlink_synth/pins_released.tsv

.PHONY: check-pins
check-pins: $(BUILD)/downlink_synth/final.odb
	python3 scripts/pin_table.py check $(BUILD)/downlink_synth/final.def --table $(PIN_TABLE)

# Earlier results are removed first, so that a level without a final layout
# fails rather than passing on an old run.
own-checks:
	@rm -rf $(CHECKS)/*/scan/shift.log $(CHECKS)/*/scan/sources.f $(CHECKS)/*/scan/*.chains.json $(CHECKS)/flat
	@mkdir -p $(CHECKS)
	@status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory rule-reports || status=1; \
	exit $$status

# ---------------------------------------------------------------- sign-off
# make signoff signs off the newest release, release 1.2.1, in $(BUILD): the
# partition of release 1.1 and the top laid out anew from the patched
# sources. Both levels are built from their sources to GDS, then the
# sign-off command runs on each level, the partition first, and then the
# project's own checks on both, the partition views check and the
# equivalence proof of each level among them, so that no run signs the top
# off on partition views that disagree with the partition's layout, the
# clock check of both levels, the check that the top's pins are release
# 1.2's, and the bench checks of the patch sets. The top is laid out while the partition's
# sign-off runs. Each step runs whatever the one before it gave, and the
# target fails if any of them did.
# make signoff-compact does the same for the compact outline of release 1.3
# in $(COMPACT).
# SIGNOFF_FLAGS=--release makes every run the release's.
SIGNOFF_JOBS     ?= 8
TOP_SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS    ?=
COMPACT          := build/compact
RELEASE_CHECKS   := own-checks check-partition-views check-boundary-paths
PIN_CHECKS       := check-pins
CLOCK_CHECKS     := check-clock-levels
PATCH_CHECKS     := eco-bench eco-bench-frozen eco-mutants

.PHONY: signoff signoff-compact compact-links
signoff:
	@mkdir -p $(BUILD)/logs; status=0; \
	$(MAKE) --no-print-directory final views eco-src LEVEL=beam_pair || status=1; \
	$(MAKE) --no-print-directory final LEVEL=downlink_synth > $(BUILD)/logs/signoff_top_layout.log 2>&1 & top=$$!; \
	signoff run signoff/beam_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$top || { status=1; tail -20 $(BUILD)/logs/signoff_top_layout.log; }; \
	signoff run signoff/downlink_synth.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	{ failed=0; \
	  for check in $(RELEASE_CHECKS) $(CLOCK_CHECKS) $(PIN_CHECKS) $(PATCH_CHECKS); do $(MAKE) --no-print-directory $$check || failed=1; done; \
	  $(MAKE) --no-print-directory equiv LEVEL=beam_pair || failed=1; \
	  $(MAKE) --no-print-directory equiv LEVEL=downlink_synth || failed=1; \
	  exit $$failed; } > $(BUILD)/logs/signoff_checks.log 2>&1 || status=1; \
	cat $(BUILD)/logs/signoff_checks.log; \
	exit $$status

signoff-compact:
	@mkdir -p $(COMPACT)/logs; status=0; \
	$(MAKE) --no-print-directory final views eco-src LEVEL=beam_pair OUTLINE=compact || status=1; \
	$(MAKE) --no-print-directory final LEVEL=downlink_synth OUTLINE=compact \
	  > $(COMPACT)/logs/signoff_top_layout.log 2>&1 & top=$$!; \
	signoff run signoff/beam_pair_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$top || { status=1; tail -20 $(COMPACT)/logs/signoff_top_layout.log; }; \
	signoff run signoff/downlink_synth_compact.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	{ failed=0; $(MAKE) --no-print-directory compact-links OUTLINE=compact || failed=1; \
	  for check in $(RELEASE_CHECKS) $(CLOCK_CHECKS); do $(MAKE) --no-print-directory $$check OUTLINE=compact || failed=1; done; \
	  $(MAKE) --no-print-directory equiv LEVEL=beam_pair OUTLINE=compact || failed=1; \
	  $(MAKE) --no-print-directory equiv LEVEL=downlink_synth OUTLINE=compact || failed=1; \
	  exit $$failed; } > $(COMPACT)/logs/signoff_checks.log 2>&1 || status=1; \
	cat $(COMPACT)/logs/signoff_checks.log; \
	exit $$status

# The sign-off command writes to build/signoff/NAME, and the project's checks
# read each level's sign-off results from the build folder's signoff/.
compact-links:
	mkdir -p $(COMPACT)/signoff
	ln -sfn ../../signoff/beam_pair_compact $(COMPACT)/signoff/beam_pair
	ln -sfn ../../signoff/downlink_synth_compact $(COMPACT)/signoff/downlink_synth

# ---------------------------------------------------------------- rule reports
# The clock-tree layer and reserved-track reports of the hand-off, read from
# the final DEFs of both levels. The DEFs are the only prerequisites, so the
# reports never rebuild a level. RULE_DEF_<level> names another DEF, such as
# a changed copy that the report must fail on.
REPORTS                  ?= $(BUILD)/reports
RULE_DEF_beam_pair       ?= $(BUILD)/beam_pair/final.def
RULE_DEF_downlink_synth  ?= $(BUILD)/downlink_synth/final.def
RULE_LEFS                := $(KIT_LEFS) $(MACRO_LEFS) $(BUILD)/beam_pair/views/abstract.lef
RULE_ODBS                := $(foreach level,$(LEVELS),--odb $(level)=$(BUILD)/$(level)/final.odb)

.PHONY: rule-reports
rule-reports: $(RULE_DEF_beam_pair) $(RULE_DEF_downlink_synth)
	@mkdir -p $(REPORTS)
	@status=0; \
	python3 scripts/check_clock_layers.py report --out $(REPORTS)/clock_layers.rpt \
	  --level beam_pair $(RULE_DEF_beam_pair) M5,M6 --level downlink_synth $(RULE_DEF_downlink_synth) M6,M7 \
	  $(RULE_ODBS) $(addprefix --lef ,$(RULE_LEFS)) || status=1; \
	python3 scripts/check_reserved_tracks.py report --out $(REPORTS)/reserved_tracks.rpt \
	  --top downlink_synth $(RULE_DEF_downlink_synth) --block beam_pair $(RULE_DEF_beam_pair) \
	  $(RULE_ODBS) --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef || status=1; \
	exit $$status

# ---------------------------------------------------------------- hand-off
# Views and files for chip integration, from the finished layouts of both
# levels and their sign-off parasitics, gathered in $(HANDOFF) with a
# manifest. check-handoff times the released top views in a one-instance
# wrapper against the top's final layout, at the slow and fast corners. The
# APB ports on pclk are held to 25 ps, because the view gives the pclk pin
# as a load without the resistance of its net to the first buffer, and the
# layout tool's delays on the long APB decode paths run up to 15 ps above
# those of the sign-off timer; their budgets are 5 ns.
HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(addprefix $(FINISHED)/$(level)/final.,odb def gds v) \
                    $(HANDOFF_WORK)/netlist/$(level).phys.v) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/downlink_synth_$(corner).lib \
                    $(FINISHED)/beam_pair/views/$(corner).lib) \
                  $(FINISHED)/beam_pair/views/abstract.lef
HANDOFF_CHECK  := $(HANDOFF_WORK)/check

# One corner ($$corner) of a view check: the level's final layout with its
# own constraints and sign-off parasitics, then its LEF and Liberty in the
# one-instance wrapper FOLDER/wrapper.v under the view's port constraints.
# $(call time_views,LEVEL,CLOCKS,FOLDER,VIEW_SDC,VIEW_LEF,VIEW_LIB)
view_timing = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) RESULTS=$(FINISHED)/$(1) CORNER=$$corner CLOCKS="$(2)" \
              openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff/port_timing.tcl
time_views = SOURCE=block OUT=$(3)/block_$$corner.tsv SDC=constraints/$(1)/func.sdc \
             SPEF=$(FINISHED)/signoff/$(1)/parasitics/$$corner.spef \
               $(call view_timing,$(1),$(2)) > $(3)/block_$$corner.log 2>&1 || exit 1; \
             SOURCE=view OUT=$(3)/view_$$corner.tsv SDC=$(4) VIEW_LEF=$(5) VIEW_LIB=$(6) \
             WRAPPER=$(3)/wrapper.v WRAPPER_TOP=$(1)_wrapper \
               $(call view_timing,$(1),$(2)) > $(3)/view_$$corner.log 2>&1 || exit 1;

# make handoff and check-handoff serve the newest release, release 1.2.1,
# in $(BUILD); handoff-compact and check-handoff-compact the compact outline
# of release 1.3. Each runs handoff-folder or check-handoff-folder on its
# build folder.
.PHONY: handoff check-handoff handoff-compact check-handoff-compact handoff-folder check-handoff-folder help-handoff
handoff:
	$(MAKE) --no-print-directory handoff-folder

check-handoff:
	$(MAKE) --no-print-directory check-handoff-folder

handoff-compact:
	$(MAKE) --no-print-directory compact-links handoff-folder OUTLINE=compact

check-handoff-compact:
	$(MAKE) --no-print-directory compact-links check-handoff-folder OUTLINE=compact

handoff-folder: $(HANDOFF_INPUTS)
	python3 scripts/handoff/assemble.py --build $(FINISHED) --work $(HANDOFF_WORK) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --driving-cell $(HANDOFF_DRIVING_CELL) -o $(HANDOFF)

check-handoff-folder: $(HANDOFF)/MANIFEST.tsv
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	python3 scripts/handoff/wrapper.py $(HANDOFF)/lef/downlink_synth.lef -o $(HANDOFF_CHECK)/wrapper.v
	@for corner in SS FF; do \
	  $(call time_views,downlink_synth,clk pclk,$(HANDOFF_CHECK),$(HANDOFF)/sdc/downlink_synth_boundary_$$corner.sdc,$\
	    $(HANDOFF)/lef/downlink_synth.lef,$(HANDOFF)/lib/downlink_synth_$$corner.lib) \
	done
	python3 scripts/handoff/compare_views.py $(HANDOFF_CHECK) --corner SS --corner FF --port-tolerance "apb_*=25" \
	  --exclude "rst_n=reset bound without clock latency, not held by a view" \
	  --exclude "presetn=reset bound without clock latency, not held by a view"

# check-partition-views times the partition's views, as the flow's view
# correction stage wrote them and the top reads them, in the same way
# against the partition's final layout and sign-off parasitics, at the
# slow, typical and fast corners.
PARTITION_VIEW_CORNERS := SS TT FF

.PHONY: check-partition-views
check-partition-views: $(foreach corner,$(PARTITION_VIEW_CORNERS),$(PARTITION_CHECK)/session/clock_$(corner).tsv \
                         $(FINISHED)/signoff/beam_pair/parasitics/$(corner).spef $(FINISHED)/beam_pair/views/$(corner).lib)
	@rm -rf $(PARTITION_CHECK)/compare
	@mkdir -p $(PARTITION_CHECK)/compare
	python3 scripts/handoff/wrapper.py $(FINISHED)/beam_pair/views/abstract.lef -o $(PARTITION_CHECK)/compare/wrapper.v
	@for corner in $(PARTITION_VIEW_CORNERS); do \
	  python3 scripts/handoff/boundary_sdc.py $(PARTITION_CHECK)/session/effective_$$corner.sdc \
	    --clock-arrival $(PARTITION_CHECK)/session/clock_$$corner.tsv --corner $$corner \
	    --driving-cell $(HANDOFF_DRIVING_CELL) -o $(PARTITION_CHECK)/compare/boundary_$$corner.sdc || exit 1; \
	  $(call time_views,beam_pair,clk,$(PARTITION_CHECK)/compare,$(PARTITION_CHECK)/compare/boundary_$$corner.sdc,$\
	    $(FINISHED)/beam_pair/views/abstract.lef,$(FINISHED)/beam_pair/views/$$corner.lib) \
	done
	python3 scripts/handoff/compare_views.py $(PARTITION_CHECK)/compare $(addprefix --corner ,$(PARTITION_VIEW_CORNERS)) \
	  --exclude "test_mode=held at 0 in the functional mode, no path in the block; the view gives 0 ps arrival, required time and slack"

# check-boundary-paths sets the top's slack, timed through the partition
# views as its sign-off times them, beside flat timing's, setup at SS and
# hold at FF, on the sign-off netlists and parasitics of both levels: in
# the functional mode on the 20 worst paths from partition outputs to top
# registers and from top registers to partition inputs, and in the shift
# mode on the worst path through each of the partitions' 48 scan pins,
# which the top's shift mode times through the same functional views.
# BOUNDARY_VIEWS names other views, such as the writer's uncorrected ones in
# views/raw, which the check must fail on.
BOUNDARY       := $(CHECKS)/boundary
BOUNDARY_VIEWS ?= $(FINISHED)/beam_pair/views
# Each run as MODE_CORNER_SIDE=PATHS, the paths of each kind that it must
# compare: 20 worst in func, one for each of the 24 scan pins of each
# direction in shift.
BOUNDARY_RUNS  := func_SS_max=20 func_FF_min=20 shift_SS_max=24 shift_FF_min=24

.PHONY: check-boundary-paths
check-boundary-paths:
	@rm -rf $(BOUNDARY)
	@mkdir -p $(BOUNDARY)
	@for run in $(foreach run,$(BOUNDARY_RUNS),$(firstword $(subst =, ,$(run)))); do \
	  $(call boundary_session,view); \
	  $(call boundary_session,flat); \
	done
	python3 scripts/compare_boundary_paths.py $(BOUNDARY) $(addprefix --run ,$(BOUNDARY_RUNS)) \
	  --tolerance 5 --table $(BOUNDARY)/table.txt

help: help-handoff
help-handoff:
	@echo "make signoff signs off release 1.2.1 in $(BUILD); make signoff-compact signs off release 1.3 (compact outline, $(COMPACT))"
	@echo "make handoff builds release 1.2.1's hand-off in $(BUILD)/handoff; make check-handoff times its top views against the layout"
	@echo "make handoff-compact and check-handoff-compact do the same for the compact levels in $(COMPACT)"
	@echo "make check-partition-views times the partition's flow views against its layout"
	@echo "make check-boundary-paths sets the top's view slack beside flat slack across the partition pins"
