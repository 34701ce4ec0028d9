# equivalence of the flow's last netlist with the rtl
EQUIV = tools/equiv.sh
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_DESCRIPTION ?= design.json

.PHONY: equivalence

equivalence:
	EQUIV_DIR=$(EQUIV_DIR) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_DESCRIPTION=$(EQUIV_DESCRIPTION) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) $(EQUIV)
