# Unit testbenches run by CI

UNIT_DIR := build/unit
UNIT_PERIOD_NS := 0.8888
# $(call unit_run,FILE_LIST,TOP,LOG)
unit_run = $(SIM_NETLIST) -f $(1) --top $(2) +period_ns=$(UNIT_PERIOD_NS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; tail -2 $(3)

.PHONY: unit unit-counter-carry unit-bad

unit: unit-counter-carry

unit-counter-carry:
	@mkdir -p $(UNIT_DIR)
	@$(call unit_run,tests/unit/counter_carry.f,counter_carry_tb,$(UNIT_DIR)/counter_carry.log)

# The counter bench on registers whose holding register loads in every cycle: it must fail
UNIT_BAD := $(UNIT_DIR)/bad
unit-bad:
	@mkdir -p $(UNIT_BAD)
	sed -f tests/cases/hold_every_cycle.sed rtl/egr_port_regs.sv > $(UNIT_BAD)/egr_port_regs.sv
	! cmp -s rtl/egr_port_regs.sv $(UNIT_BAD)/egr_port_regs.sv
	sed 's#^rtl/egr_port_regs.sv#$(UNIT_BAD)/egr_port_regs.sv#' tests/unit/counter_carry.f > $(UNIT_BAD)/counter_carry.f
	! $(SIM_NETLIST) -f $(UNIT_BAD)/counter_carry.f --top counter_carry_tb +period_ns=$(UNIT_PERIOD_NS) \
	    > $(UNIT_BAD)/counter_carry.log 2>&1
	@grep -m1 "BENCH ERROR" $(UNIT_BAD)/counter_carry.log
