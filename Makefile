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

.PHONY: all synth floorplan place cts spares route eco branches final final-layout views release-views picture early clean FORCE

all: final views

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
spares: $(BUILD)/spares/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
branches: $(BUILD)/branches/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v
# the final database without the layout stream, for the landing checks
final-layout: $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v
views: release-views
release-views: $(foreach suffix,gds lef v spef,$(VIEWS)/$(DESIGN).$(suffix)) $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN)_pin_order.txt $(VIEWS)/$(DESIGN)_scan_chains.txt \
	$(VIEWS)/power/summary.txt $(VIEWS)/$(DESIGN)_spares.txt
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

# spare cells
$(BUILD)/spares/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/spares.tcl flow/spare_rule.tcl flow/spare_groups.tcl flow/clock_reach.tcl $(FLOW_FILES),$(PNR_TOOL) $(SIGNOFF_MODE))

$(BUILD)/spares/$(DESIGN).odb: $(BUILD)/spares/inputs.sha256
	$(PNR) flow/spares.tcl > $(BUILD)/spares/log.txt 2>&1

# routing
$(BUILD)/route/inputs.sha256: $(BUILD)/spares/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/route.tcl $(FLOW_FILES),$(PNR_TOOL) $(SIGNOFF_MODE))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(PNR) flow/route.tcl > $(BUILD)/route/log.txt 2>&1

# timing repair on the routed wires
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/eco.tcl flow/clock_trim.tcl $(FLOW_FILES),$(PNR_TOOL) $(LAYOUT_MODE))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	SIGNOFF_MODE=$(LAYOUT_MODE) $(PNR) flow/eco.tcl > $(BUILD)/eco/log.txt 2>&1

# long macro clock branches off the trunks, with repair, on the routed database
$(BUILD)/branches/inputs.sha256: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/branches.tcl flow/clock_trim.tcl $(FLOW_FILES),$(PNR_TOOL) $(LAYOUT_MODE))

$(BUILD)/branches/$(DESIGN).odb: $(BUILD)/branches/inputs.sha256
	SIGNOFF_MODE=$(LAYOUT_MODE) $(PNR) flow/branches.tcl > $(BUILD)/branches/log.txt 2>&1

# final database, layout views and parasitics
$(BUILD)/final/inputs.sha256: $(BUILD)/branches/$(DESIGN).odb FORCE
	$(call stamp,$@,$< flow/final.tcl flow/clock_reach.tcl flow/spare_inventory.tcl $(FLOW_FILES),$(PNR_TOOL))

FINAL_VIEWS := $(foreach suffix,odb def v sdc lef spef,$(BUILD)/final/$(DESIGN).$(suffix)) $(BUILD)/final/spares.txt
$(FINAL_VIEWS) &: $(BUILD)/final/inputs.sha256
	$(PNR) flow/final.tcl > $(BUILD)/final/log.txt 2>&1

# hand-off views
# layout, abstract, netlist and parasitics are taken as the final stage wrote them. ASAP7
# has one set of extraction rules, so the one SPEF serves every corner.
$(VIEWS)/$(DESIGN).%: $(BUILD)/final/$(DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_spares.txt: $(BUILD)/final/spares.txt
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

# own checks beside the sign-off command, with the spare flops and drivers exempted by
# the inventory
SPARES ?= $(BUILD)/final/spares.txt
include checks/checks.mk

# power at TT with the routed parasitics and the activity of each testbench run's window
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
$(VIEWS)/power/summary.txt: $(foreach suffix,v def spef,$(BUILD)/final/$(DESIGN).$(suffix)) $(CELL_MODELS) $(BENCH_FILES) $(SDC_FILES) \
		checks/power.py checks/power.tcl checks/vcd_window.py checks/macro_liberty.py $(BUILD)/final/spares.txt
	@mkdir -p $(@D)
	$(CHECK_ENV) python3 checks/power.py $< --def $(BUILD)/final/$(DESIGN).def --spef $(BUILD)/final/$(DESIGN).spef \
		--work $(VIEWS_WORK)/power --keep $(@D) --models $(CELL_MODELS) --spares $(BUILD)/final/spares.txt > $@.new; \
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

# the whole sign-off from a clean checkout. The own checks and the equivalence proof read
# the same final netlist and run beside the sign-off command. A run that moves the main
# figures is made with SIGNOFF_ARGS=--record, and its row of runs/signoff.csv is committed
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: final release-views macro-lib
	{ $(MAKE) -k checks equivalence > $(BUILD)/checks_log.txt 2>&1; echo $$? > $(BUILD)/checks_status.txt; } & \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; \
	wait; cat $(BUILD)/checks_log.txt; \
	[ $$status -eq 0 ] && [ "$$(cat $(BUILD)/checks_status.txt)" = 0 ]

# layout picture with each spare group outlined
.PHONY: picture-spares
picture-spares: $(BUILD)/final/$(DESIGN)_spares.png
$(BUILD)/final/$(DESIGN)_spares.png: $(BUILD)/final/$(DESIGN).def flow/picture_spares.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/final/$(DESIGN)_die.png PICTURE_DRAW=$(BUILD)/final/spare_outlines.txt \
		openroad -no_init -no_splash -exit flow/picture_spares.tcl > $(BUILD)/final/picture_log.txt 2>&1
	convert $(BUILD)/final/$(DESIGN)_die.png -fill none -stroke '#ffd000' -strokewidth 3 \
		-draw "$$(tr '\n' ' ' < $(BUILD)/final/spare_outlines.txt)" -resize 800x $@
