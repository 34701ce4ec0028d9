# the project's own checks, beside the sign-off command
ifndef SIMULATE
include tools/sim.mk
endif

CHECKS_DIR := build/checks
CHECK_NETLIST ?= $(BUILD)/final/$(DESIGN).v
CHECK_DEF ?= $(BUILD)/final/$(DESIGN).def
CHECK_SPEF ?=
SCAN_REPORT ?= $(BUILD)/place/scan_chains.txt
CHECK_DESCRIPTION ?= design.json
# the spare cell inventory of a netlist with spares, which the scan and power checks exempt
SPARES ?=
CELL_MODELS := $(CHECKS_DIR)/cells.v
SIM_MODELS := $(CELL_MODELS) model/fakeregfile_128x64.sv
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) SIMULATE="$(SIMULATE)" SIM_THREADS=$(SIM_THREADS)

.PHONY: checks check-slvt check-gating check-power check-scan check-reset-x

checks: check-slvt check-gating check-scan check-reset-x check-power

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	$(CHECK_ENV) python3 checks/cell_models.py $@

check-slvt:
	$(CHECK_ENV) python3 checks/slvt_share.py $(CHECK_DEF)

check-gating:
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) python3 checks/clock_gating.py $(CHECK_DEF) --list $(CHECKS_DIR)/ungated_flops.txt

check-scan: $(CELL_MODELS)
	$(CHECK_ENV) python3 checks/scan_shift.py $(CHECK_NETLIST) --report $(SCAN_REPORT) $(if $(SPARES),--spares $(SPARES)) --work $(CHECKS_DIR)/scan --models $(SIM_MODELS)

check-reset-x: $(CELL_MODELS)
	$(CHECK_ENV) python3 checks/reset_x.py --description $(CHECK_DESCRIPTION) --work $(CHECKS_DIR)/reset_x_rtl --models $(SIM_MODELS)
	$(CHECK_ENV) python3 checks/reset_x.py $(CHECK_NETLIST) --work $(CHECKS_DIR)/reset_x_netlist --models $(SIM_MODELS)

check-power: $(CELL_MODELS)
	$(CHECK_ENV) python3 checks/power.py $(CHECK_NETLIST) --description $(CHECK_DESCRIPTION) --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF),--extract) $(if $(SPARES),--spares $(SPARES)) --work $(CHECKS_DIR)/power --models $(CELL_MODELS)
