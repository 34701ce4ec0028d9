THREADS ?= 8
NUM_BANKS ?= 5
SIGNOFF_MODE ?= func
LAYOUT_MODE ?= layout

DESIGN := facc
CORNERS := SS TT FF
MODES := func scan_shift scan_capture
BUILD := build/$(DESIGN)
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/config.tcl flow/setup.tcl $(SDC_FILES) tools/tools.mk $(PNR_HOOKS)

export PLATFORM_DIR THREADS NUM_BANKS SIGNOFF_MODE PNR_HOOKS
export PIN_ORDER_FILE := $(BUILD)/floorplan/pin_order.txt
export BUILD_DIR := $(BUILD)
export RTL_FILES

.PHONY: all synth floorplan place cts route eco final final-layout views release-views picture early clean FORCE

all: final eco1 eco2 views

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v
# the final database without the layout stream, for the landing checks
final-layout: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v
views: release-views eco1-views eco2-views
release-views: $(foreach suffix,gds lef v spef,$(VIEWS)/$(DESIGN).$(suffix)) $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN)_pin_order.txt $(VIEWS)/$(DESIGN)_scan_chains.txt \
	$(VIEWS)/power/summary.txt
picture: $(BUILD)/final/$(DESIGN).png

# content stamps
# a stage is redone when the sha256 of its inputs and settings changes, whatever the
# file dates say. The stamp file is rewritten only when its content differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$@,design.json $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(NUM_BANKS) $(SYNTH_TOOL))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	SYNTH_DIR=$(BUILD)/synth $(SYNTH) > $(BUILD)/synth/log.txt 2>&1

# floorplan, pins, grid and scan flops
$(PIN_ORDER_FILE): doc/interface.rst scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py doc/interface.rst -o $@

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v $(PIN_ORDER_FILE) FORCE
	$(call stamp,$@,$< $(PIN_ORDER_FILE) flow/floorplan_stage.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_FILES),$(PNR_TOOL) $(SIGNOFF_MODE))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(PNR) flow/floorplan_stage.tcl > $(BUILD)/floorplan/log.txt 2>&1

# placement, scan chains and repair
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/place.tcl flow/scan.tcl $(FLOW_FILES),$(PNR_TOOL) $(SIGNOFF_MODE))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(PNR) flow/place.tcl > $(BUILD)/place/log.txt 2>&1

# clock tree
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/cts.tcl $(FLOW_FILES),$(PNR_TOOL) $(SIGNOFF_MODE))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(PNR) flow/cts.tcl > $(BUILD)/cts/log.txt 2>&1

# routing
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/route.tcl $(FLOW_FILES),$(PNR_TOOL) $(SIGNOFF_MODE))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(PNR) flow/route.tcl > $(BUILD)/route/log.txt 2>&1

# timing repair on the routed wires
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/eco.tcl flow/clock_trim.tcl $(FLOW_FILES),$(PNR_TOOL) $(LAYOUT_MODE))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	SIGNOFF_MODE=$(LAYOUT_MODE) $(PNR) flow/eco.tcl > $(BUILD)/eco/log.txt 2>&1

# final database, layout views and parasitics
$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/final.tcl $(FLOW_FILES),$(PNR_TOOL))

FINAL_VIEWS := $(foreach suffix,odb def v sdc lef spef,$(BUILD)/final/$(DESIGN).$(suffix))
$(FINAL_VIEWS) &: $(BUILD)/final/inputs.sha256
	$(PNR) flow/final.tcl > $(BUILD)/final/log.txt 2>&1

# hand-off views
# layout, abstract, netlist and parasitics are taken as the final stage wrote them. ASAP7
# has one set of extraction rules, so the one SPEF serves every corner.
$(VIEWS)/$(DESIGN).%: $(BUILD)/final/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_WORK)/inputs.sha256: $(foreach suffix,odb def spef,$(BUILD)/final/$(DESIGN).$(suffix)) FORCE
	$(call stamp,$@,$(foreach suffix,odb def spef,$(BUILD)/final/$(DESIGN).$(suffix)) flow/views.tcl flow/mode_sdc.tcl $(FLOW_FILES),$(PNR_TOOL))

# constraints by mode, with the port budgets' reference pins resolved on the extracted layout
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS_WORK)/inputs.sha256
	@mkdir -p $(@D)
	SIGNOFF_MODE=$* VIEW_FILE=$@ openroad -threads $(THREADS) -no_init -no_splash -exit flow/mode_sdc.tcl > $(VIEWS_WORK)/sdc_$*_log.txt 2>&1

# timing models, one session a corner, from the functional constraints without their drivers
$(VIEWS_WORK)/model.sdc: $(VIEWS)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS_WORK)/model.sdc $(VIEWS_WORK)/inputs.sha256
	VIEW_CORNER=$* VIEW_SDC=$< VIEW_FILE=$@ $(PNR) flow/views.tcl > $(VIEWS_WORK)/lib_$*_log.txt 2>&1

# pin order in the channel owners' bit order
$(VIEWS)/$(DESIGN)_pin_order.txt: doc/interface.rst scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py doc/interface.rst -o $@

# scan chains as placement stitched them, with their order and lengths
$(VIEWS)/$(DESIGN)_scan_chains.txt: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(BUILD)/place/scan_chains.txt $@

# timing models against the routed design at each corner
.PHONY: model-check
model-check: $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
	python3 scripts/model_check.py --views $(VIEWS) --def $(BUILD)/final/$(DESIGN).def --spef $(BUILD)/final/$(DESIGN).spef \
		--work $(VIEWS_WORK)/model_check --output $(VIEWS_WORK)/model_check.rst

# layout picture
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/final/$(DESIGN)_full.png openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture_log.txt 2>&1
	convert $(BUILD)/final/$(DESIGN)_full.png -resize 800x $@

# gds merge, with the platform's KLayout scripts where they lie
# the fakeregfile macros have no layout, so their cells may stay empty.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final/klayout.lyt: $(BUILD)/final/$(DESIGN).def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)/final --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/final/gds_log.txt 2>&1

# constraints and taps on the placed layout
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

clean:
	rm -rf $(BUILD)

# own checks beside the sign-off command
include checks/checks.mk

# power at TT with the routed parasitics and the activity of each testbench run's window
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
$(VIEWS)/power/summary.txt: $(foreach suffix,v def spef,$(BUILD)/final/$(DESIGN).$(suffix)) $(CELL_MODELS) $(BENCH_FILES) $(SDC_FILES) \
		checks/power.py checks/power.tcl checks/vcd_window.py checks/macro_liberty.py
	@mkdir -p $(@D)
	$(CHECK_ENV) python3 checks/power.py $< --def $(BUILD)/final/$(DESIGN).def --spef $(BUILD)/final/$(DESIGN).spef \
		--work $(VIEWS_WORK)/power --keep $(@D) --models $(CELL_MODELS) > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# equivalence of the last netlist against the rtl
include tools/equiv.mk

# floorplan and scan rules on the placed layout, signal layers on the routed one
.PHONY: floorplan-check macro-lib signoff
floorplan-check:
	CHECK_ROUTED_DEF=$(firstword $(wildcard $(BUILD)/final/$(DESIGN).def $(BUILD)/route/$(DESIGN).def)) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the macro's liberty without internal power, for the power and drop checks
macro-lib: build/macro/fakeregfile_128x64.lib
build/macro/fakeregfile_128x64.lib: checks/macro_liberty.py
	@mkdir -p $(@D)
	python3 checks/macro_liberty.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

# the landing checks that CI runs (the README's test command)
.PHONY: check
check:
	THREADS=$(THREADS) scripts/check.sh

# every level from a clean checkout, the whole sign-off and the own checks: release 1.0,
# then the ECO 1 database checked against its release, then ECO 2 (release 1.2), one run
# at a time because each takes most of the memory. ECO 1 is signed off by signoff-eco1.
# a run that moves the main figures is made with SIGNOFF_ARGS=--record, and its rows of
# runs/signoff.csv are committed
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
RELEASE_1_0_SHA256 := 83d5754477776e8243115a2756b5890dde3e269a21244ef2a3a8a65042661bb9
.PHONY: signoff signoff-release signoff-eco1 signoff-eco2 release-databases
signoff:
	$(MAKE) signoff-release; release=$$?; \
	$(MAKE) release-databases; databases=$$?; \
	$(MAKE) signoff-eco2; eco=$$?; \
	[ $$release -eq 0 ] && [ $$databases -eq 0 ] && [ $$eco -eq 0 ]

# the rebuilt databases of 1.0 and 1.1 against their releases
release-databases: $(BUILD)/final/$(DESIGN).def $(ECO1)/final/$(DESIGN).def
	echo "$(RELEASE_1_0_SHA256)  $(BUILD)/final/$(DESIGN).def" | sha256sum -c
	echo "$(ECO2_START_SHA256)  $(ECO1)/final/$(DESIGN).def" | sha256sum -c

# the own checks and the equivalence proof read the same final netlist and run beside the
# sign-off command
signoff-release: final release-views macro-lib
	{ $(MAKE) -k checks equivalence > $(BUILD)/checks_log.txt 2>&1; echo $$? > $(BUILD)/checks_status.txt; } & \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	wait; cat $(BUILD)/checks_log.txt; \
	[ $$status -eq 0 ] && [ "$$(cat $(BUILD)/checks_status.txt)" = 0 ]

# ECO 1: fault summary bits in STATUS and version 2, as a functional ECO on the 1.0 layout
include tools/eco.mk
# the patches apply to a copy under the ECO's build folder, so the committed sources and
# every stage above still build release 1.0
ECO1 := build/facc_eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_RTL_FILES := $(addprefix $(ECO1)/src/,$(RTL_FILES))
ECO1_BENCH_FILES := $(addprefix $(ECO1)/src/,$(BENCH_FILES))
ECO1_FINAL := $(foreach suffix,odb def v sdc lef spef,$(ECO1)/final/$(DESIGN).$(suffix))
ECO1_VIEWS := $(ECO1)/views
ECO1_VIEWS_WORK := $(ECO1)/views_work
ECO1_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv checks/*)

.PHONY: eco1-src eco1-synth eco1-patch eco1-final eco1 eco1-views eco1-checks eco1-equivalence
eco1-src: $(ECO1)/design.json
eco1-synth: $(ECO1)/synth/$(DESIGN).v
eco1-patch: $(ECO1)/patch/patch.tcl
eco1-final: $(ECO1_FINAL)
eco1: $(ECO1_FINAL) $(ECO1)/final/$(DESIGN).gds
eco1-views: $(foreach suffix,gds lef v spef,$(ECO1_VIEWS)/$(DESIGN).$(suffix)) $(foreach corner,$(CORNERS),$(ECO1_VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(MODES),$(ECO1_VIEWS)/$(DESIGN)_$(mode).sdc) $(ECO1_VIEWS)/$(DESIGN)_pin_order.txt $(ECO1_VIEWS)/$(DESIGN)_scan_chains.txt \
	$(ECO1_VIEWS)/power/summary.txt

# patched sources and their design description
$(ECO1)/stamps/sources.sha256: FORCE
	$(call stamp,$@,$(ECO1_PATCHES) design.json $(ECO1_SOURCES) scripts/eco_sources.py,)

$(ECO1)/design.json: $(ECO1)/stamps/sources.sha256
	python3 scripts/eco_sources.py $(ECO1_PATCHES) --out $(ECO1)/src --design $@

# synthesis of the patched rtl, with the same script and settings as the release
$(ECO1)/stamps/synth.sha256: $(ECO1)/design.json FORCE
	$(call stamp,$@,$(ECO1)/design.json $(ECO1_RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(NUM_BANKS) $(SYNTH_TOOL))

$(ECO1)/synth/$(DESIGN).v: BUILD := $(ECO1)
$(ECO1)/synth/$(DESIGN).v: $(ECO1)/stamps/synth.sha256
	rm -rf $(ECO1)/synth
	mkdir -p $(ECO1)/synth
	SYNTH_DIR=$(ECO1)/synth RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTH) > $(ECO1)/synth/log.txt 2>&1

# functional patch: the cones of the registers whose data changed, proved complete
$(ECO1)/stamps/patch.sha256: $(BUILD)/synth/$(DESIGN).v $(ECO1)/synth/$(DESIGN).v FORCE
	$(call stamp,$@,$(BUILD)/synth/$(DESIGN).v $(ECO1)/synth/$(DESIGN).v scripts/eco_patch.py $(ECO_DIFF) flow/config.tcl,$(EQUIV_TOOL))

$(ECO1)/patch/patch.tcl: $(ECO1)/stamps/patch.sha256
	THREADS=$(THREADS) $(ECO_DIFF) $(BUILD)/synth/$(DESIGN).v $(ECO1)/synth/$(DESIGN).v $(ECO1)/patch > $(ECO1)/patch_log.txt 2>&1; \
		status=$$?; cat $(ECO1)/patch_log.txt; exit $$status

# the ECO stage on the released final database
$(ECO1)/stamps/final.sha256: $(BUILD)/final/$(DESIGN).def $(ECO1)/patch/patch.tcl FORCE
	$(call stamp,$@,$(foreach suffix,def spef,$(BUILD)/final/$(DESIGN).$(suffix)) $(ECO1)/patch/patch.tcl flow/eco1.tcl $(FLOW_FILES),$(PNR_TOOL))

$(ECO1_FINAL) &: $(ECO1)/stamps/final.sha256
	rm -rf $(ECO1)/final
	mkdir -p $(ECO1)/final
	ECO_DIR=$(ECO1) ECO_PATCH=$(ECO1)/patch/patch.tcl $(PNR) flow/eco1.tcl > $(ECO1)/eco_log.txt 2>&1

$(ECO1)/final/klayout.lyt: $(ECO1)/final/$(DESIGN).def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO1)/final --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO1)/final/$(DESIGN).gds: $(ECO1)/final/$(DESIGN).def $(ECO1)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO1)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO1)/final/gds_log.txt 2>&1

# hand-off views of 1.1, made as those of 1.0
$(ECO1_VIEWS)/$(DESIGN).%: $(ECO1)/final/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS_WORK)/inputs.sha256: $(foreach suffix,odb def spef,$(ECO1)/final/$(DESIGN).$(suffix)) FORCE
	$(call stamp,$@,$(foreach suffix,odb def spef,$(ECO1)/final/$(DESIGN).$(suffix)) flow/views.tcl flow/mode_sdc.tcl $(FLOW_FILES),$(PNR_TOOL))

$(ECO1_VIEWS)/$(DESIGN)_%.sdc: $(ECO1_VIEWS_WORK)/inputs.sha256
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO1) SIGNOFF_MODE=$* VIEW_FILE=$@ openroad -threads $(THREADS) -no_init -no_splash -exit flow/mode_sdc.tcl > $(ECO1_VIEWS_WORK)/sdc_$*_log.txt 2>&1

$(ECO1_VIEWS_WORK)/model.sdc: $(ECO1_VIEWS)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(ECO1_VIEWS)/$(DESIGN)_%.lib: $(ECO1_VIEWS_WORK)/model.sdc $(ECO1_VIEWS_WORK)/inputs.sha256
	BUILD_DIR=$(ECO1) VIEW_CORNER=$* VIEW_SDC=$< VIEW_FILE=$@ $(PNR) flow/views.tcl > $(ECO1_VIEWS_WORK)/lib_$*_log.txt 2>&1

$(ECO1_VIEWS)/$(DESIGN)_pin_order.txt: $(VIEWS)/$(DESIGN)_pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# the ECO adds no register, so the chains are those of the release
$(ECO1_VIEWS)/$(DESIGN)_scan_chains.txt: $(VIEWS)/$(DESIGN)_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/power/summary.txt: $(foreach suffix,v def spef,$(ECO1)/final/$(DESIGN).$(suffix)) $(CELL_MODELS) $(ECO1)/design.json $(SDC_FILES) \
		checks/power.py checks/power.tcl checks/vcd_window.py checks/macro_liberty.py
	@mkdir -p $(@D)
	$(CHECK_ENV) python3 checks/power.py $< --def $(ECO1)/final/$(DESIGN).def --spef $(ECO1)/final/$(DESIGN).spef \
		--bench-files $(ECO1_BENCH_FILES) --work $(ECO1_VIEWS_WORK)/power --keep $(@D) --models $(CELL_MODELS) > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# own checks and equivalence on the ECO's final netlist
eco1-checks: $(ECO1)/design.json
	$(MAKE) -k checks CHECK_NETLIST=$(ECO1)/final/$(DESIGN).v CHECK_DEF=$(ECO1)/final/$(DESIGN).def CHECKS_DIR=$(ECO1)/checks \
		CHECK_DESCRIPTION=$(ECO1)/design.json

eco1-equivalence: $(ECO1)/design.json
	BUILD_DIR=$(ECO1) EQUIV_DIR=$(ECO1)/equiv EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_DESCRIPTION=$(ECO1)/design.json \
		SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) $(EQUIV)

signoff-eco1: eco1 eco1-views macro-lib
	{ $(MAKE) -k eco1-checks eco1-equivalence > $(ECO1)/checks_log.txt 2>&1; echo $$? > $(ECO1)/checks_status.txt; } & \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	wait; cat $(ECO1)/checks_log.txt; \
	[ $$status -eq 0 ] && [ "$$(cat $(ECO1)/checks_status.txt)" = 0 ]

# ECO 2: spare cells in the 1.1 layout, released as 1.2. No logic changes, so the sources
# are those of 1.1 with a bench patch of its own, and the synthesis is 1.1's
ECO2 := build/facc_eco2
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/tb.patch
ECO2_START_SHA256 := e6344786636cc0ef18f7378eb7fc748d03019747ed3fa03bddf16c15410daa30
ECO2_BENCH_FILES := $(addprefix $(ECO2)/src/,$(BENCH_FILES))
ECO2_FINAL := $(foreach suffix,odb def v sdc lef spef,$(ECO2)/final/$(DESIGN).$(suffix))
ECO2_VIEWS := $(ECO2)/views
ECO2_VIEWS_WORK := $(ECO2)/views_work
ECO2_ENV := ECO_DIR=$(ECO2) ECO_START_SHA256=$(ECO2_START_SHA256) ECO_KEEPOUT=eco/eco2/keepout.txt ECO_HOOKS=$(ECO_HOOKS)

.PHONY: eco2-src eco2-place eco2-route eco2-final eco2 eco2-views eco2-checks eco2-equivalence eco2-keepout
eco2-src: $(ECO2)/design.json
eco2-place: $(ECO2)/place/$(DESIGN).def
eco2-route: $(ECO2)/route/$(DESIGN).def
eco2-final: $(ECO2_FINAL) $(ECO2)/final/keepout_slack.txt
eco2: eco2-final $(ECO2)/final/$(DESIGN).gds
eco2-views: $(foreach suffix,gds lef v spef,$(ECO2_VIEWS)/$(DESIGN).$(suffix)) $(foreach corner,$(CORNERS),$(ECO2_VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(MODES),$(ECO2_VIEWS)/$(DESIGN)_$(mode).sdc) $(ECO2_VIEWS)/$(DESIGN)_pin_order.txt $(ECO2_VIEWS)/$(DESIGN)_scan_chains.txt \
	$(ECO2_VIEWS)/$(DESIGN)_spares.txt $(ECO2_VIEWS)/power/summary.txt

$(ECO2)/stamps/sources.sha256: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) design.json $(ECO1_SOURCES) scripts/eco_sources.py,)

$(ECO2)/design.json: $(ECO2)/stamps/sources.sha256
	python3 scripts/eco_sources.py $(ECO2_PATCHES) --out $(ECO2)/src --design $@

# spares placed on the released 1.1 database, which the stage checks by its DEF's sha256
$(ECO2)/stamps/place.sha256: $(ECO1)/final/$(DESIGN).def FORCE
	$(call stamp,$@,$(foreach suffix,def spef,$(ECO1)/final/$(DESIGN).$(suffix)) eco/eco2/keepout.txt flow/eco2_place.tcl flow/clock_reach.tcl flow/spare_place.tcl $(FLOW_FILES),$(PNR_TOOL))

$(ECO2)/place/$(DESIGN).def: $(ECO2)/stamps/place.sha256
	rm -rf $(ECO2)/place
	mkdir -p $(ECO2)/place
	BUILD_DIR=$(ECO1) SIGNOFF_MODE=$(LAYOUT_MODE) $(ECO2_ENV) $(PNR) flow/eco2_place.tcl > $(ECO2)/place_log.txt 2>&1

# tie nets routed in a scratch session with every other wire held
$(ECO2)/stamps/route.sha256: $(ECO2)/place/$(DESIGN).def FORCE
	$(call stamp,$@,$(ECO2)/place/$(DESIGN).def $(ECO2)/place/yielding_nets.txt flow/eco2_route.tcl flow/spare_place.tcl $(ECO_HOOKS) $(FLOW_FILES),$(PNR_TOOL))

$(ECO2)/route/$(DESIGN).def: $(ECO2)/stamps/route.sha256
	rm -rf $(ECO2)/route
	mkdir -p $(ECO2)/route
	$(ECO2_ENV) $(PNR) flow/eco2_route.tcl > $(ECO2)/route_log.txt 2>&1

# the routed tie nets joined to the released wires, then fill, views and the inventory
$(ECO2)/join/$(DESIGN).odb: $(ECO2)/route/$(DESIGN).def scripts/def_splice.py flow/eco2_join.tcl
	rm -rf $(ECO2)/join
	mkdir -p $(ECO2)/join
	python3 scripts/def_splice.py $(ECO2)/place/$(DESIGN).def $< -o $(ECO2)/join/$(DESIGN).def
	$(ECO2_ENV) $(PNR) flow/eco2_join.tcl > $(ECO2)/join_log.txt 2>&1

$(ECO2)/stamps/final.sha256: $(ECO2)/join/$(DESIGN).odb FORCE
	$(call stamp,$@,$(ECO2)/join/$(DESIGN).def flow/eco2_final.tcl flow/clock_reach.tcl $(FLOW_FILES),$(PNR_TOOL))

$(ECO2_FINAL) $(ECO2)/final/spares.txt &: $(ECO2)/stamps/final.sha256
	rm -rf $(ECO2)/final
	mkdir -p $(ECO2)/final
	BUILD_DIR=$(ECO2) $(ECO2_ENV) $(PNR) flow/eco2_final.tcl > $(ECO2)/final_log.txt 2>&1

# the stage fails when an endpoint of the keep-out loses more than 1 ps in any mode at SS
# or FF against the released layout
ECO2_SLACK := $(foreach layout,start final,$(foreach mode,$(MODES),$(ECO2)/slack/$(layout)_$(mode).txt))
eco2-keepout: $(ECO2)/final/keepout_slack.txt
$(ECO2)/slack/start_%.txt: $(ECO2)/place/$(DESIGN).def flow/eco2_slack.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO1) SIGNOFF_MODE=$* SLACK_FILE=$@ $(ECO2_ENV) $(PNR) flow/eco2_slack.tcl > $(@:.txt=_log.txt) 2>&1

$(ECO2)/slack/final_%.txt: $(ECO2)/final/$(DESIGN).spef flow/eco2_slack.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO2) SIGNOFF_MODE=$* SLACK_FILE=$@ $(ECO2_ENV) $(PNR) flow/eco2_slack.tcl > $(@:.txt=_log.txt) 2>&1

$(ECO2)/final/keepout_slack.txt: $(ECO2_SLACK) scripts/eco_slack_compare.py
	python3 scripts/eco_slack_compare.py --before $(filter $(ECO2)/slack/start_%,$(ECO2_SLACK)) \
		--after $(filter $(ECO2)/slack/final_%,$(ECO2_SLACK)) -o $@.new > $(ECO2)/slack/compare.txt; \
		status=$$?; cat $(ECO2)/slack/compare.txt; [ $$status -eq 0 ] && mv $@.new $@

$(ECO2)/final/klayout.lyt: $(ECO2)/final/$(DESIGN).def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO2)/final --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO2)/final/$(DESIGN).gds: $(ECO2)/final/$(DESIGN).def $(ECO2)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO2)/final/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO2)/final/gds_log.txt 2>&1

# hand-off views of 1.2, made as those of 1.1, with the spare inventory
$(ECO2_VIEWS)/$(DESIGN).%: $(ECO2)/final/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/$(DESIGN)_spares.txt: $(ECO2)/final/spares.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS_WORK)/inputs.sha256: $(foreach suffix,odb def spef,$(ECO2)/final/$(DESIGN).$(suffix)) FORCE
	$(call stamp,$@,$(foreach suffix,odb def spef,$(ECO2)/final/$(DESIGN).$(suffix)) flow/views.tcl flow/mode_sdc.tcl $(FLOW_FILES),$(PNR_TOOL))

$(ECO2_VIEWS)/$(DESIGN)_%.sdc: $(ECO2_VIEWS_WORK)/inputs.sha256
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO2) SIGNOFF_MODE=$* VIEW_FILE=$@ openroad -threads $(THREADS) -no_init -no_splash -exit flow/mode_sdc.tcl > $(ECO2_VIEWS_WORK)/sdc_$*_log.txt 2>&1

$(ECO2_VIEWS_WORK)/model.sdc: $(ECO2_VIEWS)/$(DESIGN)_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(ECO2_VIEWS)/$(DESIGN)_%.lib: $(ECO2_VIEWS_WORK)/model.sdc $(ECO2_VIEWS_WORK)/inputs.sha256
	BUILD_DIR=$(ECO2) VIEW_CORNER=$* VIEW_SDC=$< VIEW_FILE=$@ $(PNR) flow/views.tcl > $(ECO2_VIEWS_WORK)/lib_$*_log.txt 2>&1

$(ECO2_VIEWS)/$(DESIGN)_pin_order.txt: $(VIEWS)/$(DESIGN)_pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# the spare flops are on no chain, so the chains are those of the release
$(ECO2_VIEWS)/$(DESIGN)_scan_chains.txt: $(VIEWS)/$(DESIGN)_scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_VIEWS)/power/summary.txt: $(foreach suffix,v def spef,$(ECO2)/final/$(DESIGN).$(suffix)) $(CELL_MODELS) $(ECO2)/design.json $(SDC_FILES) \
		checks/power.py checks/power.tcl checks/vcd_window.py checks/macro_liberty.py $(ECO2)/final/spares.txt
	@mkdir -p $(@D)
	$(CHECK_ENV) python3 checks/power.py $< --def $(ECO2)/final/$(DESIGN).def --spef $(ECO2)/final/$(DESIGN).spef \
		--bench-files $(ECO2_BENCH_FILES) --work $(ECO2_VIEWS_WORK)/power --keep $(@D) --models $(CELL_MODELS) \
		--spares $(ECO2)/final/spares.txt > $@.new; \
		status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# own checks and equivalence on the ECO's final netlist, against the 1.1 synthesis
eco2-checks: $(ECO2)/design.json
	$(MAKE) -k checks CHECK_NETLIST=$(ECO2)/final/$(DESIGN).v CHECK_DEF=$(ECO2)/final/$(DESIGN).def CHECKS_DIR=$(ECO2)/checks \
		CHECK_DESCRIPTION=$(ECO2)/design.json SPARES=$(ECO2)/final/spares.txt

# the spares add no logic, so the proof is against the released 1.1 netlist; the RTL of
# 1.1 gives the macros' boxes
eco2-equivalence: $(ECO1)/design.json
	BUILD_DIR=$(ECO2) EQUIV_REFERENCE=$(ECO1)/final/$(DESIGN).v EQUIV_DIR=$(ECO2)/equiv EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
		EQUIV_DESCRIPTION=$(ECO1)/design.json SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) $(EQUIV)

signoff-eco2: eco2 eco2-views macro-lib
	{ $(MAKE) -k eco2-checks eco2-equivalence > $(ECO2)/checks_log.txt 2>&1; echo $$? > $(ECO2)/checks_status.txt; } & \
	signoff run signoff/$(DESIGN)_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	wait; cat $(ECO2)/checks_log.txt; \
	[ $$status -eq 0 ] && [ "$$(cat $(ECO2)/checks_status.txt)" = 0 ]

# trial of a metal-only change on a scratch copy of 1.2, not released: two spare flops
# hooked to clk_core and clk_fabric by metal alone, judged by the frozen and timing checks
# of a configuration whose frozen table keeps the base layers of 1.2
ECO2_TRIAL := build/facc_eco2_trial
.PHONY: eco2-trial
eco2-trial: $(ECO2_TRIAL)/join/$(DESIGN).def
	signoff run signoff/$(DESIGN)_eco2_trial.toml --only frozen,timing -j $(SIGNOFF_JOBS) --out $(ECO2_TRIAL)/signoff

$(ECO2_TRIAL)/join/$(DESIGN).def: $(ECO2_FINAL) $(ECO2)/final/spares.txt flow/eco2_trial.tcl flow/eco2_route.tcl scripts/def_splice.py
	rm -rf $(ECO2_TRIAL)
	mkdir -p $(ECO2_TRIAL)/place $(ECO2_TRIAL)/join
	BUILD_DIR=$(ECO2) ECO_DIR=$(ECO2_TRIAL) ECO_KEEPOUT_CELLS=$(ECO2)/place/keepout.txt $(PNR) flow/eco2_trial.tcl > $(ECO2_TRIAL)/place_log.txt 2>&1
	ECO_DIR=$(ECO2_TRIAL) ECO_HOOKS=$(ECO_HOOKS) ECO_METAL_ONLY=1 $(PNR) flow/eco2_route.tcl > $(ECO2_TRIAL)/route_log.txt 2>&1
	python3 scripts/def_splice.py $(ECO2_TRIAL)/place/$(DESIGN).def $(ECO2_TRIAL)/route/$(DESIGN).def -o $@

# layout picture of 1.2 with each spare group outlined
.PHONY: eco2-picture
eco2-picture: $(ECO2)/final/$(DESIGN)_spares.png
$(ECO2)/final/$(DESIGN)_spares.png: $(ECO2)/final/$(DESIGN).def flow/picture_spares.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(ECO2)/final/$(DESIGN)_die.png PICTURE_DRAW=$(ECO2)/final/spare_outlines.txt \
		openroad -no_init -no_splash -exit flow/picture_spares.tcl > $(ECO2)/final/picture_log.txt 2>&1
	convert $(ECO2)/final/$(DESIGN)_die.png -fill none -stroke '#ffd000' -strokewidth 3 \
		-draw "$$(tr '\n' ' ' < $(ECO2)/final/spare_outlines.txt)" -resize 800x $@
