# egr_port flow: synthesis, floorplan, placement, checks and equivalence

PORT_DIR := build/egr_port
PORT_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/egr_port.json"))["files"]))' 2>/dev/null || \
    ls rtl/*.sv | grep -v -e egr_top.sv -e top_)
PORT_PARAMS ?=
PORT_NETLIST := $(PORT_DIR)/synth/egr_port.v
PORT_STAGE = sh flow/common/stage.sh
PORT_COMMON := flow/port/settings.tcl flow/common/platform.tcl flow/common/layout.tcl \
    constraints/egr_port_flow.sdc constraints/egr_port_func.sdc

$(eval $(call synth_rule,egr_port,egr_port,$(PORT_RTL),constraints/egr_port_synth.sdc,,$(PORT_PARAMS)))

port-synth: synth-egr_port

port-floorplan: port-synth
	$(PORT_STAGE) $(PORT_DIR)/2_floorplan.sha256 $(PORT_NETLIST) $(PORT_COMMON) \
	    flow/port/floorplan.tcl flow/port/macros.tcl flow/port/pdn.tcl flow/port/pins.tcl flow/port/pin_order.csv flow/port/scan_swap.tcl -- \
	    sh -c 'STAGE_DIR=$(PORT_DIR) NETLIST=$(PORT_NETLIST) $(call pnr,flow/port/floorplan.tcl,$(PORT_DIR)/2_floorplan.log)'

port-place-global: port-floorplan
	$(PORT_STAGE) $(PORT_DIR)/3_1_place_global.sha256 $(PORT_DIR)/2_floorplan.odb $(PORT_COMMON) \
	    flow/port/place_global.tcl flow/port/spares.tcl flow/port/scan_stitch.tcl flow/port/pins.tcl flow/port/pin_order.csv -- \
	    sh -c 'STAGE_DIR=$(PORT_DIR) $(call pnr,flow/port/place_global.tcl,$(PORT_DIR)/3_1_place_global.log)'

port-place: port-place-global
	$(PORT_STAGE) $(PORT_DIR)/3_2_place_detail.sha256 $(PORT_DIR)/3_1_place_global.odb $(PORT_COMMON) \
	    flow/port/place_detail.tcl -- \
	    sh -c 'STAGE_DIR=$(PORT_DIR) $(call pnr,flow/port/place_detail.tcl,$(PORT_DIR)/3_2_place_detail.log)'
	@cat $(PORT_DIR)/reports/3_2_summary.rpt
	python3 scripts/pin_order.py write $(PORT_DIR)/3_2_place_detail.def $(PORT_DIR)/pin_order.csv
	python3 scripts/pin_order.py check $(PORT_DIR)/3_2_place_detail.def flow/port/pin_order.csv

# The pin order check on a file with one pin moved by a track must fail.
port-pin-order-bad:
	@mkdir -p $(PORT_DIR)/bad
	sed '0,/^link_data\[123\],north,1,M5,402,/s//link_data[123],north,1,M5,403,/' flow/port/pin_order.csv > $(PORT_DIR)/bad/pin_order_moved.csv
	! cmp -s flow/port/pin_order.csv $(PORT_DIR)/bad/pin_order_moved.csv
	! python3 scripts/pin_order.py check $(PORT_DIR)/6_final.def $(PORT_DIR)/bad/pin_order_moved.csv

.PHONY: port-pin-order-bad

# CI: through global placement, then the constraint, supply and macro checks
port-ci: port-place-global
	STAGE_DIR=$(PORT_DIR) $(call pnr_ci,flow/port/ci_checks.tcl,$(PORT_DIR)/ci_checks.log,$(PORT_DIR)/ci_checks.json)
	@grep -h "^ci:" $(PORT_DIR)/ci_checks.log

# equivalence of the globally placed netlist, scan stitched, with the RTL
port-equivalence: port-place-global
	$(call equivalence,$(PORT_DIR)/equivalence,egr_port,$(PORT_DIR)/3_1_place_global.v,$(PORT_DIR)/synth/stages,\
	    $(PORT_DIR)/synth/files.f,scan_out,scan_en=0,clk,)

# floorplan and scan targets, and the SLVT share; PORT_CHECK_STAGE picks the database
PORT_CHECK_STAGE ?= 3_2_place_detail
port-check-floorplan: port-place
	STAGE_DIR=$(PORT_DIR) CHECK_DB=$(PORT_DIR)/$(PORT_CHECK_STAGE).odb \
	    $(call pnr,scripts/check_floorplan.tcl,$(PORT_DIR)/check_floorplan.log)
	@grep -h "^check_floorplan" $(PORT_DIR)/check_floorplan.log

port-vt-share: port-place
	CHECK_DB=$(PORT_DIR)/$(PORT_CHECK_STAGE).odb $(call pnr,scripts/vt_share.tcl,$(PORT_DIR)/vt_share.log)
	@grep -h "^vt_share" $(PORT_DIR)/vt_share.log

# sign-off's early checks on the placed DEF
port-early: port-place
	signoff run signoff/egr_port.toml --early $(PORT_DIR)/3_2_place_detail.def --out $(PORT_DIR)/signoff_early

.PHONY: port-synth port-floorplan port-place-global port-place port-ci port-equivalence port-check-floorplan port-vt-share port-early

# clock tree and repair at SS and FF
PORT_LATE := $(PORT_COMMON) flow/port/corners.tcl flow/port/reports.tcl tools/pnr_steps.tcl

port-cts: port-place
	$(PORT_STAGE) $(PORT_DIR)/4_cts.sha256 $(PORT_DIR)/3_2_place_detail.odb $(PORT_LATE) flow/port/cts.tcl -- \
	    sh -c 'STAGE_DIR=$(PORT_DIR) $(call pnr,flow/port/cts.tcl,$(PORT_DIR)/4_cts.log)'
	@cat $(PORT_DIR)/reports/4_cts_summary.rpt

.PHONY: port-cts

# global route, judged before detailed routing
port-route-global: port-cts
	$(PORT_STAGE) $(PORT_DIR)/5_1_route_global.sha256 $(PORT_DIR)/4_cts.odb $(PORT_LATE) flow/port/route_global.tcl -- \
	    sh -c 'STAGE_DIR=$(PORT_DIR) $(call pnr,flow/port/route_global.tcl,$(PORT_DIR)/5_1_route_global.log)'
	@grep -h -E "GRT-9038|GRT-0096" $(PORT_DIR)/5_1_route_global.log | tail -2
	@cat $(PORT_DIR)/reports/5_1_route_global_summary.rpt

.PHONY: port-route-global

# detailed route
port-route-detail: port-route-global
	$(PORT_STAGE) $(PORT_DIR)/5_2_route.sha256 $(PORT_DIR)/5_1_route_global.odb $(PORT_LATE) flow/port/route_detail.tcl -- \
	    sh -c 'STAGE_DIR=$(PORT_DIR) $(call pnr,flow/port/route_detail.tcl,$(PORT_DIR)/5_2_route.log)'
	@cat $(PORT_DIR)/reports/5_2_route_summary.rpt

.PHONY: port-route-detail

# fill, final database and DEF, netlist and parasitics
port-route: port-route-detail
	$(PORT_STAGE) $(PORT_DIR)/6_final.sha256 $(PORT_DIR)/5_2_route.odb $(PORT_LATE) flow/port/final.tcl -- \
	    sh -c 'STAGE_DIR=$(PORT_DIR) $(call pnr,flow/port/final.tcl,$(PORT_DIR)/6_final.log)'
	@cat $(PORT_DIR)/reports/6_final_summary.rpt

# GDS, streamed by KLayout
port-gds: port-route
	$(PORT_STAGE) $(PORT_DIR)/6_final_gds.sha256 $(PORT_DIR)/6_final.def flow/port/gds.py -- \
	    $(PYTHON_EXE) flow/port/gds.py $(PORT_DIR)/6_final.def $(PORT_DIR)/6_final.gds

.PHONY: port-route port-gds

# views for the top, one corner a session, and the abstract's check
PORT_VIEW_CORNERS := slow fast typical
port-views: port-route
	$(PORT_STAGE) $(PORT_DIR)/views.sha256 $(PORT_DIR)/6_final.odb $(PORT_DIR)/6_final.spef $(PORT_LATE) \
	    constraints/egr_port_views.sdc flow/port/views.tcl -- \
	    sh -c 'for corner in $(PORT_VIEW_CORNERS); do \
	        STAGE_DIR=$(PORT_DIR) VIEW_CORNER=$$corner $(call pnr,flow/port/views.tcl,$(PORT_DIR)/views_$$corner.log); done'
	ln -sf egr_port_typical.lib $(PORT_DIR)/views/egr_port_typ.lib
	tclsh scripts/check_abstract.tcl $(PORT_DIR)/views/egr_port.lef

.PHONY: port-views

# insertion delay and skew of the routed tree at every corner
port-clock-check: port-route
	for corner in slow typical fast; do \
	    CHECK_CORNER=$$corner CHECK_DB=$(PORT_DIR)/6_final.odb CHECK_SPEF=$(PORT_DIR)/6_final.spef \
	        $(call pnr,scripts/clock_tree_check.tcl,$(PORT_DIR)/clock_tree_$$corner.log); \
	    grep -h "^clock_tree:" $(PORT_DIR)/clock_tree_$$corner.log; done

.PHONY: port-clock-check

# picture of the routed partition
runs/egr_port_routed.png: $(PORT_DIR)/6_final.def flow/port/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTES=1 \
	    openroad -no_splash -exit flow/port/picture.tcl > $(PORT_DIR)/picture.log 2>&1 || { tail -20 $(PORT_DIR)/picture.log; exit 1; }
port-picture: runs/egr_port_routed.png

.PHONY: port-picture

# static IR drop estimate at an assumed activity, while the workload has no result
PORT_IR_ACTIVITY ?= 0.2
port-ir-estimate: port-route
	CHECK_DB=$(PORT_DIR)/6_final.odb CHECK_SPEF=$(PORT_DIR)/6_final.spef IR_ACTIVITY=$(PORT_IR_ACTIVITY) \
	    $(call pnr,scripts/ir_estimate.tcl,$(PORT_DIR)/ir_estimate.log)
	@grep -h "^ir_estimate:" $(PORT_DIR)/ir_estimate.log

.PHONY: port-ir-estimate
