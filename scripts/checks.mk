# Project checks on final netlists: scan shift, four-state reset and flat timing

CHECKS_DIR := build/checks
CHECKS_THREADS := 4
CHECKS_SIM := SIM_COMMAND="$(SIM_NETLIST)"
CHECKS_PNR = PNR_STEPS=$(PNR_STEPS) $(PNR) -threads $(CHECKS_THREADS) -no_splash -exit $(1) > $(2) 2>&1; \
    status=$$?; grep -h "^flat_timing:" $(2) || tail -20 $(2); exit $$status

PORT_FINAL_NETLIST := build/egr_port/6_final.v
PORT_FINAL_SPEF := build/egr_port/6_final.spef
PORT_SCAN_CHAINS := build/egr_port/scan_chains.txt
TOP_FINAL_NETLIST ?= build/egr_top/final.v
TOP_FINAL_SPEF ?= build/egr_top/final.spef
TOP_SCAN_CHAINS ?= build/egr_top/scan_chains.txt
CHECKS_SRAM_MODEL := tb/models/fakeram_256x128.sv
CHECKS_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/egr_top.json"))["files"]))')

.PHONY: checks checks-stomp-mask checks-scan-shift checks-scan-shift-port checks-scan-shift-top checks-xprop checks-xprop-rtl \
    checks-xprop-port checks-flat-timing checks-flat-timing-placed checks-bad checks-bad-abstract \
    checks-vt-share checks-vt-share-port checks-vt-share-top checks-clock

checks: checks-scan-shift checks-xprop checks-flat-timing checks-stomp-mask checks-vt-share checks-clock

# Clock trees of the delivered layouts: the partition's insertion delay and
# skew, the top's insertion delay, skew and clock pin slew, at SS, TT and FF
checks-clock:
	$(MAKE) --no-print-directory port-clock-check
	$(MAKE) --no-print-directory top-clock-check TOP_CHECK_STAGE=final TOP_CHECK_LOGS=$(CHECKS_DIR)/clock_top

# SLVT share of the delivered layouts: the partition's and the top's final
# databases, and the block as a whole with the top's eight partitions
vt_share_run = CHECK_DB=$(1) $(3) $(call pnr,scripts/vt_share.tcl,$(2)) && grep -h "^vt_share" $(2)

checks-vt-share: checks-vt-share-port checks-vt-share-top

checks-vt-share-port:
	@mkdir -p $(CHECKS_DIR)
	@$(call vt_share_run,$(PORT_DIR)/6_final.odb,$(CHECKS_DIR)/vt_share_port.log)

checks-vt-share-top: checks-vt-share-port
	@$(call vt_share_run,$(TOP_BUILD)/final.odb,$(CHECKS_DIR)/vt_share_top.log,CHECK_PARTS=egr_port=$(CHECKS_DIR)/vt_share_port.log)

# Kept stomp mask inverters, which the revision B signature rewires
checks-stomp-mask:
	python3 scripts/check_stomp_mask.py $(PORT_FINAL_NETLIST)

# Scan shift through every chain
checks-scan-shift: checks-scan-shift-port checks-scan-shift-top

checks-scan-shift-port:
	$(CHECKS_SIM) tclsh scripts/scan_shift.tcl top=egr_port netlists=$(PORT_FINAL_NETLIST) \
	    chains=egr_port=$(PORT_SCAN_CHAINS) sram=$(CHECKS_SRAM_MODEL) out=$(CHECKS_DIR)/scan_shift_port

# The top's chains 0 to 47 run through the partition copies.
checks-scan-shift-top:
	$(CHECKS_SIM) tclsh scripts/scan_shift.tcl top=egr_top netlists="$(TOP_FINAL_NETLIST) $(PORT_FINAL_NETLIST)" \
	    chains="egr_top=$(TOP_SCAN_CHAINS) egr_port=$(PORT_SCAN_CHAINS)" clocks="clk pclk" \
	    high="rst_n presetn scan_en test_mode" sram=$(CHECKS_SRAM_MODEL) out=$(CHECKS_DIR)/scan_shift_top

# No control output unknown after reset
checks-xprop: checks-xprop-rtl checks-xprop-port

checks-xprop-rtl:
	$(CHECKS_SIM) tclsh scripts/xprop.tcl bench=xprop_top_tb \
	    files="$(CHECKS_TOP_RTL) $(CHECKS_SRAM_MODEL) tests/cases/xprop_top_tb.sv" out=$(CHECKS_DIR)/xprop_rtl
	$(CHECKS_SIM) tclsh scripts/xprop.tcl bench=xprop_top_tb plusargs=+x_data \
	    files="$(CHECKS_TOP_RTL) $(CHECKS_SRAM_MODEL) tests/cases/xprop_top_tb.sv" out=$(CHECKS_DIR)/xprop_rtl_x_data

checks-xprop-port:
	$(CHECKS_SIM) tclsh scripts/xprop.tcl bench=xprop_port_tb \
	    files="$(CHECKS_SRAM_MODEL) $(PORT_FINAL_NETLIST) tests/cases/xprop_port_tb.sv" out=$(CHECKS_DIR)/xprop_port
	$(CHECKS_SIM) tclsh scripts/xprop.tcl bench=xprop_port_tb plusargs=+x_data \
	    files="$(CHECKS_SRAM_MODEL) $(PORT_FINAL_NETLIST) tests/cases/xprop_port_tb.sv" out=$(CHECKS_DIR)/xprop_port_x_data

# Flat timing, both modes at SS and FF: the routed top, one session each
FLAT_RUNS := func:slow func:fast shift:slow shift:fast
# $(call flat_run,DIR,SETTINGS) in a shell loop that sets mode and corner
flat_run = FLAT_STEP=time FLAT_OUT=$(1) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
    FLAT_PORT_NETLIST=$(PORT_FINAL_NETLIST) FLAT_PORT_SPEF=$(PORT_FINAL_SPEF) $(2) \
    $(call CHECKS_PNR,scripts/flat_timing.tcl,$(1)/$${mode}_$$corner.log)

checks-flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_final
	@status=0; for run in $(FLAT_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	    ( $(call flat_run,$(CHECKS_DIR)/flat_final,FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF)) ) || status=1; \
	done; exit $$status

# While the top is only placed: its own parasitics estimated from the
# placement and its clock ideal, the partition copies as routed and extracted
checks-flat-timing-placed:
	@mkdir -p $(CHECKS_DIR)/flat_placed
	FLAT_STEP=estimate FLAT_OUT=$(CHECKS_DIR)/flat_placed TOP_BUILD=build/egr_top TOP_FLOW=flow/top \
	    TOP_PORT_VIEWS=build/egr_port/views TOP_SDC=constraints/egr_top_func.sdc TOP_THREADS=$(CHECKS_THREADS) \
	    $(call CHECKS_PNR,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_placed/estimate.log)
	@status=0; for run in $(FLAT_RUNS); do mode=$${run%:*}; corner=$${run#*:}; \
	    ( $(call flat_run,$(CHECKS_DIR)/flat_placed,FLAT_TOP_CLOCK=ideal FLAT_TOP_NETLIST=$(CHECKS_DIR)/flat_placed/egr_top_placed.v \
	        FLAT_TOP_SPEF=$(CHECKS_DIR)/flat_placed/egr_top_placed_$$corner.spef) ) || status=1; \
	done; exit $$status

# Each check against a bad input: it must fail
CHECKS_BAD := $(CHECKS_DIR)/bad
checks-bad: checks-bad-abstract
	@mkdir -p $(CHECKS_BAD)
	python3 tests/cases/drop_stomp_inverter.py $(PORT_FINAL_NETLIST) $(CHECKS_BAD)/egr_port_inverter_cut.v
	! python3 scripts/check_stomp_mask.py $(CHECKS_BAD)/egr_port_inverter_cut.v
	tclsh tests/cases/scan_cut.tcl $(PORT_FINAL_NETLIST) $(PORT_SCAN_CHAINS) 2 700 SE $(CHECKS_BAD)/egr_port_se_cut.v
	! $(CHECKS_SIM) tclsh scripts/scan_shift.tcl top=egr_port netlists=$(CHECKS_BAD)/egr_port_se_cut.v \
	    chains=egr_port=$(PORT_SCAN_CHAINS) out=$(CHECKS_BAD)/scan_shift_se_cut
	tclsh tests/cases/scan_cut.tcl $(PORT_FINAL_NETLIST) $(PORT_SCAN_CHAINS) 3 900 SI $(CHECKS_BAD)/egr_port_si_cut.v
	! $(CHECKS_SIM) tclsh scripts/scan_shift.tcl top=egr_port netlists=$(CHECKS_BAD)/egr_port_si_cut.v \
	    chains=egr_port=$(PORT_SCAN_CHAINS) out=$(CHECKS_BAD)/scan_shift_si_cut
	tclsh tests/cases/scan_cut.tcl $(TOP_FINAL_NETLIST) $(TOP_SCAN_CHAINS) 49 800 SI $(CHECKS_BAD)/egr_top_si_cut.v
	! $(CHECKS_SIM) tclsh scripts/scan_shift.tcl top=egr_top netlists="$(CHECKS_BAD)/egr_top_si_cut.v $(PORT_FINAL_NETLIST)" \
	    chains="egr_top=$(TOP_SCAN_CHAINS) egr_port=$(PORT_SCAN_CHAINS)" clocks="clk pclk" \
	    high="rst_n presetn scan_en test_mode" sram=$(CHECKS_SRAM_MODEL) out=$(CHECKS_BAD)/scan_shift_top_si_cut
	sed '/if (!rst_n) begin/{n;/out_valid *<= *1.b0;/d}' rtl/egr_mac_tx.sv > $(CHECKS_BAD)/egr_mac_tx.sv
	! cmp -s rtl/egr_mac_tx.sv $(CHECKS_BAD)/egr_mac_tx.sv
	! $(CHECKS_SIM) tclsh scripts/xprop.tcl bench=xprop_top_tb \
	    files="$(subst rtl/egr_mac_tx.sv,$(CHECKS_BAD)/egr_mac_tx.sv,$(CHECKS_TOP_RTL)) $(CHECKS_SRAM_MODEL) tests/cases/xprop_top_tb.sv" \
	    out=$(CHECKS_BAD)/xprop_no_reset
	@mkdir -p $(CHECKS_BAD)/flat_missing
	! ( mode=func; corner=slow; $(call flat_run,$(CHECKS_BAD)/flat_missing,FLAT_TOP_NETLIST=$(CHECKS_BAD)/no_such_top.v FLAT_TOP_SPEF=$(CHECKS_BAD)/no_such_top.spef) )
	! $(MAKE) --no-print-directory top-ir-estimate TOP_IR_BUMPS=tests/cases/top_bumps_east.toml TOP_IR_OUT=$(CHECKS_BAD)/ir_one_bump
	printf 'vt_share: 100000 cells, RVT 50000, LVT 10000, SLVT 40000 (40.0%%, limit 25%%) in a partition\n' > $(CHECKS_BAD)/vt_share_port_slvt.log
	! ( $(call vt_share_run,$(TOP_BUILD)/final.odb,$(CHECKS_BAD)/vt_share_top_slvt.log,CHECK_PARTS=egr_port=$(CHECKS_BAD)/vt_share_port_slvt.log) )
	! ( $(call vt_share_run,$(TOP_BUILD)/final.odb,$(CHECKS_BAD)/vt_share_top_no_log.log,CHECK_PARTS=egr_port=$(CHECKS_BAD)/no_such.log) )

# The abstract's check on copies with M4 partly open and a signal pin covered
checks-bad-abstract:
	@mkdir -p $(CHECKS_BAD)
	tclsh tests/cases/abstract_faults.tcl build/egr_port/views/egr_port.lef $(CHECKS_BAD)
	! tclsh scripts/check_abstract.tcl $(CHECKS_BAD)/egr_port_m4_open.lef
	! tclsh scripts/check_abstract.tcl $(CHECKS_BAD)/egr_port_m5_pin_covered.lef
