# Top-level flow of egr_top: synthesis, floorplan, placement and the early sign-off check
#
# Each stage writes its database and DEF under $(TOP_BUILD). A stage runs again
# only when the content of one of its inputs changes: every stage depends on a
# checksum file that is rewritten only when the sums differ.

TOP_ROOT ?= .
include $(TOP_ROOT)/tools/top_tools.mk

TOP_BUILD ?= build/egr_top
TOP_FLOW = $(TOP_ROOT)/flow/top
# The router's and placer's results depend on the thread count: the committed
# layout is made at 6 threads, so a clean make repeats it.
TOP_THREADS ?= 6
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_ROOT)/designs/egr_top.json"))["files"]))')
TOP_SDC = $(TOP_ROOT)/constraints/egr_top_func.sdc
TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/egr_top_shift.sdc

# Partition views: the partition's own hand-off once it exists, else a stand-in
TOP_PORT_HANDOFF ?= build/egr_port/views
TOP_STANDIN = $(TOP_BUILD)/standin
TOP_PORT_VIEWS ?= $(if $(wildcard $(TOP_PORT_HANDOFF)/egr_port.lef),$(TOP_PORT_HANDOFF),$(TOP_STANDIN))
TOP_PORT_FILES = $(TOP_PORT_VIEWS)/egr_port.lef $(TOP_PORT_VIEWS)/egr_port_slow.lib $(TOP_PORT_VIEWS)/egr_port_fast.lib

export TOP_BUILD TOP_FLOW TOP_THREADS TOP_SDC TOP_PORT_VIEWS
export TOP_NETLIST = $(TOP_BUILD)/synth.v

define top_sum
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new; echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-route-check top-cts top-clock-check top-clock-check-bad top-route top-gds top-early top-bumps top-picture top-picture-routed top-clean FORCE
FORCE:

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-early: $(TOP_BUILD)/early.verdict
top-picture: runs/top_placed.png

# Stand-in partition views
TOP_PORT_SETTINGS = $(TOP_ROOT)/flow/port/settings.tcl
$(TOP_STANDIN)/egr_port.lef $(TOP_STANDIN)/egr_port_slow.lib $(TOP_STANDIN)/egr_port_typical.lib $(TOP_STANDIN)/egr_port_fast.lib: \
    $(TOP_FLOW)/port_standin.tcl $(TOP_ROOT)/rtl/egr_port.sv $(TOP_PORT_SETTINGS)
	tclsh $(TOP_FLOW)/port_standin.tcl $(TOP_ROOT)/rtl/egr_port.sv $(TOP_PORT_SETTINGS) $(TOP_STANDIN)

# Synthesis
$(TOP_BUILD)/synth.sum: $(TOP_RTL) $(TOP_SDC) $(TOP_PORT_VIEWS)/egr_port_slow.lib $(TOP_ROOT)/tools/top_synth.tcl FORCE
	$(call top_sum,$(TOP_RTL))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	$(TOP_SYNTH_CMD) $@ $(TOP_SDC) $(TOP_PORT_VIEWS)/egr_port_slow.lib $(TOP_RTL) > $(TOP_BUILD)/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth.log; exit 1)
	@grep -E "FLOW-040|^cells|^area" $(TOP_BUILD)/synth.log

# Floorplan, power grid, spare groups and scan swap
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) $(TOP_PORT_FILES) \
  $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl fences.tcl power.tcl spares.tcl scan.tcl)
$(TOP_BUILD)/floorplan.sum: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call top_sum,$(TOP_PORT_VIEWS))
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	$(TOP_PNR_CMD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || (tail -30 $(TOP_BUILD)/floorplan.log; exit 1)

# Global placement, scan stitch, repair and detailed placement
TOP_PLACE_INPUTS = $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_PORT_FILES) \
  $(addprefix $(TOP_FLOW)/,setup.tcl fences.tcl spares.tcl scan.tcl repeaters.tcl place.tcl)
$(TOP_BUILD)/place.sum: $(TOP_PLACE_INPUTS) FORCE
	$(call top_sum,$(TOP_THREADS))
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.sum
	$(TOP_PNR_CMD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 || (tail -30 $(TOP_BUILD)/place.log; exit 1)
	@grep -E "^top:" $(TOP_BUILD)/place.log

# Early sign-off check of the placed DEF, with the views the layout used
$(TOP_BUILD)/early.verdict: $(TOP_BUILD)/placed.odb signoff/egr_top.toml $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PORT_VIEWS)/egr_port_typical.lib
	signoff run signoff/egr_top.toml --early $(TOP_BUILD)/placed.def -D port_views=$(TOP_PORT_VIEWS) --out $(TOP_BUILD)/early > $(TOP_BUILD)/early.log 2>&1; \
	  status=$$?; grep -E "SIGNOFF" $(TOP_BUILD)/early.log | tail -1 | tee $@; exit $$status

# Supply points of the bumps: the [power] table of the sign-off configuration
# must equal what the floorplan's M9 straps give.
top-bumps: $(TOP_BUILD)/bumps.toml
	sed -n '/^\[power\]/,$$p' signoff/egr_top.toml | diff -q - $< > /dev/null || \
	  (echo "signoff/egr_top.toml: its [power] table differs from $<"; exit 1)
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/bumps.tcl
	TOP_BUMPS=$@ $(TOP_PNR_CMD) $(TOP_FLOW)/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1 || (tail -20 $(TOP_BUILD)/bumps.log; exit 1)

# Picture of the placed top, drawn by KLayout
runs/top_placed.png: $(TOP_BUILD)/placed.odb $(TOP_FLOW)/picture.py
	$(PYTHON_EXE) $(TOP_FLOW)/picture.py $(TOP_BUILD)/placed.def $(TOP_PORT_VIEWS)/egr_port.lef $@

top-clean:
	rm -rf $(TOP_BUILD)

# Global route of the placed top, repair on the routed wires and a second route:
# congestion and timing on routed wires
top-route-check: $(TOP_BUILD)/routed_global.odb
TOP_ROUTE_INPUTS = $(TOP_BUILD)/placed.odb $(TOP_SDC) $(TOP_PORT_FILES) \
  $(addprefix $(TOP_FLOW)/,setup.tcl fences.tcl spares.tcl repeaters.tcl route_check.tcl)
$(TOP_BUILD)/route.sum: $(TOP_ROUTE_INPUTS) FORCE
	$(call top_sum,$(TOP_THREADS))
$(TOP_BUILD)/routed_global.odb: $(TOP_BUILD)/route.sum
	$(TOP_PNR_CMD) $(TOP_FLOW)/route_check.tcl > $(TOP_BUILD)/route_check.log 2>&1 || (tail -30 $(TOP_BUILD)/route_check.log; exit 1)
	@grep -E "^top route|^spare coverage" $(TOP_BUILD)/route_check.log
	@grep -E "GRT-9038" $(TOP_BUILD)/route_check.log | tail -1

# Clock tree: trunk, drops and delayed taps, leaves by the tree builder, then
# setup and hold repair at SS and FF on the tree
export TOP_PNR_STEPS
top-cts: $(TOP_BUILD)/cts.odb
TOP_CTS_INPUTS = $(TOP_BUILD)/placed.odb $(TOP_SDC) $(TOP_PORT_FILES) $(TOP_PNR_STEPS) \
  $(addprefix $(TOP_FLOW)/,setup.tcl scan.tcl spares.tcl repeaters.tcl fences.tcl clock.tcl cts.tcl)
$(TOP_BUILD)/cts.sum: $(TOP_CTS_INPUTS) FORCE
	$(call top_sum,$(TOP_THREADS))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum
	$(TOP_PNR_CMD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/cts.log 2>&1 || (tail -30 $(TOP_BUILD)/cts.log; exit 1)
	@grep -E "^clock|^top cts" $(TOP_BUILD)/cts.log

# Parasitics of the final DEF by OpenROAD's extractor (extract.tcl), into a
# file of the top's build folder: $(call top_open_extract,FILE)
top_open_extract = (cd $(TOP_BUILD) && TOP_PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) EXTRACT_DEF=final.def EXTRACT_SPEF=$(1) \
  openroad -no_splash -threads $(TOP_THREADS) -exit $(abspath $(TOP_FLOW))/extract.tcl)

# Routing: global route and setup repair on it, detailed route with a time
# limit and repair on extracted wires; then the ECO stage for the last misses,
# fill, and the final database, DEF, netlist and parasitics
TOP_ROUTE_TIME_LIMIT ?= 1200
export TOP_ROUTE_TIME_LIMIT
top-route: $(TOP_BUILD)/final.odb
TOP_ROUTED_INPUTS = $(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_PORT_FILES) $(TOP_PNR_STEPS) \
  $(addprefix $(TOP_FLOW)/,setup.tcl spares.tcl repeaters.tcl fences.tcl route_steps.tcl route_session.tcl route.tcl)
$(TOP_BUILD)/routed.sum: $(TOP_ROUTED_INPUTS) FORCE
	$(call top_sum,$(TOP_THREADS) $(TOP_ROUTE_TIME_LIMIT))
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/routed.sum
	$(TOP_PNR_CMD) $(TOP_FLOW)/route.tcl > $(TOP_BUILD)/route.log 2>&1 || (tail -30 $(TOP_BUILD)/route.log; exit 1)
	@grep -E "^top route|^route:" $(TOP_BUILD)/route.log
	@grep -E "GRT-9038" $(TOP_BUILD)/route.log | tail -1
TOP_FINAL_INPUTS = $(TOP_BUILD)/routed.odb $(TOP_SDC) $(TOP_PORT_FILES) $(TOP_PNR_STEPS) \
  $(addprefix $(TOP_FLOW)/,setup.tcl spares.tcl repeaters.tcl fences.tcl route_steps.tcl route_session.tcl eco.tcl vt_swap.tcl vt_final.tcl one_corner.tcl vt_hold.tcl eco_corners.tcl extract.tcl eco_session.tcl clock_mend.tcl trim.tcl finish.tcl last_mend.tcl route_close.tcl)
$(TOP_BUILD)/final.sum: $(TOP_FINAL_INPUTS) FORCE
	$(call top_sum,$(TOP_THREADS) $(TOP_ROUTE_TIME_LIMIT))
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sum
	$(TOP_PNR_CMD) $(TOP_FLOW)/eco.tcl > $(TOP_BUILD)/eco.log 2>&1 || (tail -30 $(TOP_BUILD)/eco.log; exit 1)
	@grep -E "^top final|^eco:|^route:" $(TOP_BUILD)/eco.log
	TOP_CORNER=fast $(TOP_PNR_CMD) $(TOP_FLOW)/vt_hold.tcl > $(TOP_BUILD)/vt_hold.log 2>&1 || (tail -30 $(TOP_BUILD)/vt_hold.log; exit 1)
	TOP_CORNER=slow $(TOP_PNR_CMD) $(TOP_FLOW)/vt_final.tcl > $(TOP_BUILD)/vt_final.log 2>&1 || (tail -30 $(TOP_BUILD)/vt_final.log; exit 1)
	@grep -E "^top final|^vt:" $(TOP_BUILD)/vt_final.log
	TOP_CORNER=fast $(TOP_PNR_CMD) $(TOP_FLOW)/vt_hold.tcl > $(TOP_BUILD)/vt_hold_final.log 2>&1 || (tail -30 $(TOP_BUILD)/vt_hold_final.log; exit 1)
	@grep -E "^vt hold:" $(TOP_BUILD)/vt_hold_final.log
	$(call top_open_extract,mend.spef) > $(TOP_BUILD)/extract_mend.log 2>&1 || (tail -20 $(TOP_BUILD)/extract_mend.log; exit 1)
	TOP_CORNER=fast TOP_OPEN_SPEF=$(TOP_BUILD)/mend.spef $(TOP_PNR_CMD) $(TOP_FLOW)/clock_mend.tcl > $(TOP_BUILD)/clock_mend.log 2>&1 || (tail -30 $(TOP_BUILD)/clock_mend.log; exit 1)
	@grep -E "^clock mend: (group|[0-9]+ (pads|cells)|router)" $(TOP_BUILD)/clock_mend.log
	@for round in 1 2; do \
	  $(call top_open_extract,corners_$$round.spef) > $(TOP_BUILD)/extract_$$round.log 2>&1 || { tail -20 $(TOP_BUILD)/extract_$$round.log; exit 1; }; \
	  TOP_OPEN_SPEF=$(TOP_BUILD)/corners_$$round.spef $(TOP_PNR_CMD) $(TOP_FLOW)/eco_corners.tcl > $(TOP_BUILD)/eco_corners_$$round.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_corners_$$round.log; exit 1; }; \
	  grep -E "^eco corners: (before|[0-9]+ cells|router)" $(TOP_BUILD)/eco_corners_$$round.log; done
	$(call top_open_extract,trim.spef) > $(TOP_BUILD)/extract_trim.log 2>&1 || (tail -20 $(TOP_BUILD)/extract_trim.log; exit 1)
	TOP_CORNER=fast TOP_HOLD_SPEF=$(TOP_BUILD)/trim.spef $(TOP_PNR_CMD) $(TOP_FLOW)/vt_hold.tcl > $(TOP_BUILD)/vt_hold_trim.log 2>&1 || (tail -30 $(TOP_BUILD)/vt_hold_trim.log; exit 1)
	TOP_CORNER=slow TOP_OPEN_SPEF=$(TOP_BUILD)/trim.spef $(TOP_PNR_CMD) $(TOP_FLOW)/trim.tcl > $(TOP_BUILD)/trim.log 2>&1 || (tail -30 $(TOP_BUILD)/trim.log; exit 1)
	@grep -E "^trim: (before|[0-9]+ (endpoints|cells|pins)|router)" $(TOP_BUILD)/trim.log
	@for round in 1 2; do \
	  $(call top_open_extract,finish_$$round.spef) > $(TOP_BUILD)/extract_finish_$$round.log 2>&1 || { tail -20 $(TOP_BUILD)/extract_finish_$$round.log; exit 1; }; \
	  TOP_CORNER=slow TOP_OPEN_SPEF=$(TOP_BUILD)/finish_$$round.spef $(TOP_PNR_CMD) $(TOP_FLOW)/finish.tcl > $(TOP_BUILD)/finish_$$round.log 2>&1 || { tail -30 $(TOP_BUILD)/finish_$$round.log; exit 1; }; \
	  grep -E "^finish: (before|gate|nothing|round|[0-9]+ (clock|enable|slew|port|cells|router))" $(TOP_BUILD)/finish_$$round.log; done
	$(call top_open_extract,trim_wide.spef) > $(TOP_BUILD)/extract_trim_wide.log 2>&1 || (tail -20 $(TOP_BUILD)/extract_trim_wide.log; exit 1)
	TOP_CORNER=fast TOP_HOLD_SPEF=$(TOP_BUILD)/trim_wide.spef $(TOP_PNR_CMD) $(TOP_FLOW)/vt_hold.tcl > $(TOP_BUILD)/vt_hold_wide.log 2>&1 || (tail -30 $(TOP_BUILD)/vt_hold_wide.log; exit 1)
	TOP_TRIM_WIDE=1 TOP_CORNER=slow TOP_OPEN_SPEF=$(TOP_BUILD)/trim_wide.spef $(TOP_PNR_CMD) $(TOP_FLOW)/trim.tcl > $(TOP_BUILD)/trim_wide.log 2>&1 || (tail -30 $(TOP_BUILD)/trim_wide.log; exit 1)
	@grep -E "^trim wide: (before|[0-9]+ (endpoints|cells|pins|slow|scan)|router|nothing|dropped)" $(TOP_BUILD)/trim_wide.log
	$(call top_open_extract,last.spef) > $(TOP_BUILD)/extract_last.log 2>&1 || (tail -20 $(TOP_BUILD)/extract_last.log; exit 1)
	TOP_CORNER=slow TOP_OPEN_SPEF=$(TOP_BUILD)/last.spef $(TOP_PNR_CMD) $(TOP_FLOW)/last_mend.tcl > $(TOP_BUILD)/last_mend.log 2>&1 || (tail -30 $(TOP_BUILD)/last_mend.log; exit 1)
	@grep -E "^last mend: (before|g_|[0-9-]+ (enable|cells)|router|nothing|round)" $(TOP_BUILD)/last_mend.log
	$(call top_open_extract,final.spef) > $(TOP_BUILD)/extract_final.log 2>&1 || (tail -20 $(TOP_BUILD)/extract_final.log; exit 1)
	TOP_CORNER=slow TOP_HOLD_SPEF=$(TOP_BUILD)/final.spef $(TOP_PNR_CMD) $(TOP_FLOW)/vt_hold.tcl > $(TOP_BUILD)/final_slow.log 2>&1 || (tail -30 $(TOP_BUILD)/final_slow.log; exit 1)
	@grep -E "^vt hold: setup" $(TOP_BUILD)/final_slow.log
	TOP_CORNER=fast TOP_HOLD_SPEF=$(TOP_BUILD)/final.spef $(TOP_PNR_CMD) $(TOP_FLOW)/vt_hold.tcl > $(TOP_BUILD)/vt_hold_last.log 2>&1 || (tail -30 $(TOP_BUILD)/vt_hold_last.log; exit 1)
	@grep -E "^vt hold:" $(TOP_BUILD)/vt_hold_last.log

# GDS: the final DEF streamed by KLayout, with the partition's own GDS as the
# egr_port cell
top-gds: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_FLOW)/gds.py $(TOP_PORT_HANDOFF)/egr_port.lef build/egr_port/6_final.gds
	$(PYTHON_EXE) $(TOP_FLOW)/gds.py $(TOP_BUILD)/final.def $(TOP_PORT_VIEWS)/egr_port.lef build/egr_port/6_final.gds $@

# Insertion delay, skew and clock pin slew of the clk tree at SS, TT and FF,
# one corner a session: on the clock tree stage's estimates, or on the final
# layout's parasitics. Every corner runs, and any that fails fails the target.
TOP_CHECK_STAGE ?= cts
TOP_CHECK_LOGS ?= $(TOP_BUILD)
top-clock-check: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	@mkdir -p $(TOP_CHECK_LOGS)
	@status=0; for corner in slow typical fast; do \
	  CHECK_CORNER=$$corner CHECK_DB=$< TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) $(if $(filter final,$(TOP_CHECK_STAGE)),CHECK_SPEF=$(TOP_BUILD)/final.spef) \
	    $(if $(CHECK_EDIT),CHECK_EDIT=$(CHECK_EDIT)) $(TOP_PNR_CMD) $(TOP_FLOW)/clock_check.tcl > $(TOP_CHECK_LOGS)/clock_check_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock_check:" $(TOP_CHECK_LOGS)/clock_check_$$corner.log || tail -20 $(TOP_CHECK_LOGS)/clock_check_$$corner.log; done; \
	exit $$status

# The same check on a tree whose clock gates are made the weakest of the kit:
# it must fail on slew.
top-clock-check-bad: $(TOP_BUILD)/$(TOP_CHECK_STAGE).odb
	! $(MAKE) --no-print-directory top-clock-check CHECK_EDIT=tests/cases/weak_clock_gates.tcl TOP_CHECK_LOGS=$(TOP_BUILD)/clock_check_bad

# Picture of the routed top, drawn by OpenROAD (the layout tool draws none)
top-picture-routed: runs/top_routed.png
runs/top_routed.png: $(TOP_BUILD)/final.odb $(TOP_FLOW)/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_BUILD)/routed.def PICTURE_PNG=$@ \
	  openroad -no_splash -exit $(TOP_FLOW)/picture_routed.tcl > $(TOP_BUILD)/picture_routed.log 2>&1 || { tail -20 $(TOP_BUILD)/picture_routed.log; exit 1; }

# Static IR drop estimate at TT, fed at the sign-off's bump points: on the placed
# top by default, to judge a grid before routing. Each partition counts at its
# own run's power, every other net toggles in a fifth of the cycles.
TOP_IR_STAGE ?= placed
TOP_IR_BUMPS ?= signoff/egr_top.toml
TOP_IR_ACTIVITY ?= 0.2
TOP_IR_PARTITION_W ?= 0.0375
TOP_IR_OUT ?= $(TOP_BUILD)/ir_estimate
.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_BUILD)/$(TOP_IR_STAGE).odb
	@mkdir -p $(TOP_IR_OUT)
	CHECK_DB=$< IR_BUMPS=$(TOP_IR_BUMPS) IR_ACTIVITY=$(TOP_IR_ACTIVITY) IR_PARTITION_W=$(TOP_IR_PARTITION_W) \
	    IR_OUT=$(TOP_IR_OUT) $(TOP_PNR_CMD) scripts/top_ir_estimate.tcl > $(TOP_IR_OUT)/estimate.log 2>&1; \
	    status=$$?; grep -h "^top_ir_estimate:" $(TOP_IR_OUT)/estimate.log || tail -20 $(TOP_IR_OUT)/estimate.log; exit $$status
