# Revision B: the frozen tree copied and patched, its RTL synthesized, and the
# metal-only ECO on revision A's routed partition with its GDS and views

REVB_DIR := build/revb
REVB_TREES := rtl tb tests designs
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_SOURCES := $(sort $(shell find $(REVB_TREES) -type f))
REVB_THREADS ?= 2

# Patches apply in name order with no fuzz, and any reject stops the copy.
revb-rtl:
	$(PORT_STAGE) $(REVB_DIR)/tree.sha256 $(REVB_SOURCES) $(REVB_PATCHES) eco/designs.py -- \
	    sh -c 'rm -rf $(addprefix $(REVB_DIR)/,$(REVB_TREES)) && mkdir -p $(REVB_DIR) && cp -r $(REVB_TREES) $(REVB_DIR) && \
	        for patch in $(REVB_PATCHES); do echo "revb: applying $$patch"; \
	            patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(REVB_DIR) < $$patch || exit 1; \
	        done && python3 eco/designs.py $(REVB_DIR) egr_port egr_top'

# Synthesis of the patched RTL as for revision A. The file list is read from
# the patched design description, so the synthesis runs in a second make once
# the copy stands.
REVB_PORT_RTL = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DIR)/designs/egr_port.json"))["files"]))' 2>/dev/null), \
    $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(PORT_RTL)))
$(eval $(call synth_rule,revb,egr_port,$(REVB_PORT_RTL),constraints/egr_port_synth.sdc,,$(PORT_PARAMS)))

revb-synth: revb-rtl
	$(MAKE) --no-print-directory synth-revb

.PHONY: revb-rtl revb-synth

# Layout ECO on revision A's final database, which must already stand: revision
# A is frozen, so this stage never rebuilds it.
REVB_PORT_DIR := build/egr_port_revb
REVB_ECO_SCRIPTS := flow/port/eco_revb.tcl $(wildcard flow/port/eco_threshold.tcl)

port-revb: THREADS = $(REVB_THREADS)
port-revb:
	$(PORT_STAGE) $(REVB_PORT_DIR)/6_final.sha256 $(PORT_DIR)/6_final.odb $(PORT_LATE) $(REVB_ECO_SCRIPTS) -- \
	    sh -c 'STAGE_DIR=$(REVB_PORT_DIR) START_DIR=$(PORT_DIR) $(call pnr,flow/port/eco_revb.tcl,$(REVB_PORT_DIR)/6_final.log)'
	@grep -h "^eco_revb:" $(REVB_PORT_DIR)/6_final.log
	@cat $(REVB_PORT_DIR)/reports/6_final_summary.rpt

port-revb-gds: port-revb
	$(PORT_STAGE) $(REVB_PORT_DIR)/6_final_gds.sha256 $(REVB_PORT_DIR)/6_final.def flow/port/gds.py -- \
	    $(PYTHON_EXE) flow/port/gds.py $(REVB_PORT_DIR)/6_final.def $(REVB_PORT_DIR)/6_final.gds

port-revb-views: THREADS = $(REVB_THREADS)
port-revb-views: port-revb
	$(PORT_STAGE) $(REVB_PORT_DIR)/views.sha256 $(REVB_PORT_DIR)/6_final.odb $(REVB_PORT_DIR)/6_final.spef $(PORT_LATE) \
	    constraints/egr_port_views.sdc flow/port/views.tcl -- \
	    sh -c 'for corner in $(PORT_VIEW_CORNERS); do \
	        STAGE_DIR=$(REVB_PORT_DIR) VIEW_CORNER=$$corner $(call pnr,flow/port/views.tcl,$(REVB_PORT_DIR)/views_$$corner.log); done'
	ln -sf egr_port_typical.lib $(REVB_PORT_DIR)/views/egr_port_typ.lib
	tclsh scripts/check_abstract.tcl $(REVB_PORT_DIR)/views/egr_port.lef

revb: revb-synth port-revb port-revb-gds port-revb-views

.PHONY: port-revb port-revb-gds port-revb-views revb

# The top of revision B is revision A's routed top with the revision B
# partition's abstract and GDS merged in.
REVB_TOP_DIR := build/egr_top_revb
top-revb-gds: port-revb-gds port-revb-views top-gds-views
	$(PORT_STAGE) $(REVB_TOP_DIR)/final_gds.sha256 $(TOP_BUILD)/final.def $(REVB_PORT_DIR)/views/egr_port.lef \
	    $(REVB_PORT_DIR)/6_final.gds $(TOP_FLOW)/gds.py -- \
	    $(PYTHON_EXE) $(TOP_FLOW)/gds.py $(TOP_BUILD)/final.def $(REVB_PORT_DIR)/views/egr_port.lef \
	        $(REVB_PORT_DIR)/6_final.gds $(REVB_TOP_DIR)/final.gds

# The top's netlist of the patched RTL, with the revision B partition as a black
# box, as the top of revision A is synthesized; run in a second make for the
# same reason as the partition's
REVB_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DIR)/designs/egr_top.json"))["files"]))' 2>/dev/null)
REVB_TOP_NETLIST := $(REVB_DIR)/synth/egr_top.v

top-revb-synth: revb-rtl port-revb-views
	$(MAKE) --no-print-directory synth-revb-top

synth-revb-top:
	$(PORT_STAGE) $(REVB_DIR)/synth/egr_top.sha256 $(REVB_TOP_RTL) $(TOP_SDC) $(REVB_PORT_DIR)/views/egr_port_slow.lib \
	    tools/top_synth.tcl -- \
	    sh -c '$(TOP_SYNTH_CMD) $(REVB_TOP_NETLIST) $(TOP_SDC) $(REVB_PORT_DIR)/views/egr_port_slow.lib $(REVB_TOP_RTL) \
	        > $(REVB_DIR)/synth/egr_top.log 2>&1 || { tail -20 $(REVB_DIR)/synth/egr_top.log; exit 1; }'

.PHONY: top-revb-gds top-revb-synth synth-revb-top

# Whole sign-off of revision B, one level at a time, partition first
signoff-port-revb: revb
	$(SIGNOFF) run signoff/egr_port_revb.toml --out $(SIGNOFF_OUT)/egr_port_revb

signoff-top-revb: signoff-port-revb top-revb-gds top-revb-synth
	$(SIGNOFF) run signoff/egr_top_revb.toml --out $(SIGNOFF_OUT)/egr_top_revb

.PHONY: signoff-port-revb signoff-top-revb

# Checks of revision B against revision A: spare cells used by each change,
# and a layout XOR of both levels that must find nothing below M1
REVB_CHECKS_DIR := build/checks/revb
checks-revb: checks-revb-spares checks-revb-xor checks-revb-vt-share

# SLVT share of revision B's partition after its ECO, and of the block with it
checks-revb-vt-share:
	@mkdir -p $(REVB_CHECKS_DIR)
	@$(call vt_share_run,$(REVB_PORT_DIR)/6_final.odb,$(REVB_CHECKS_DIR)/vt_share_port.log)
	@$(call vt_share_run,$(TOP_BUILD)/final.odb,$(REVB_CHECKS_DIR)/vt_share_top.log,CHECK_PARTS=egr_port=$(REVB_CHECKS_DIR)/vt_share_port.log)

checks-revb-spares:
	python3 scripts/spare_use.py $(PORT_DIR)/6_final.v $(REVB_PORT_DIR)/6_final.v $(REVB_PORT_DIR)/eco_spares.txt

checks-revb-xor:
	$(PYTHON_EXE) scripts/layout_xor.py $(PORT_DIR)/6_final.gds $(REVB_PORT_DIR)/6_final.gds egr_port
	$(PYTHON_EXE) scripts/layout_xor.py $(TOP_BUILD)/final.gds $(REVB_TOP_DIR)/final.gds egr_top

# Each check against a bad input: it must fail
checks-revb-bad:
	@mkdir -p $(REVB_CHECKS_DIR)
	python3 tests/cases/spare_overuse.py $(PORT_DIR)/6_final.v $(REVB_CHECKS_DIR)/egr_port_spare_overuse.v \
	    $(REVB_CHECKS_DIR)/spare_overuse.txt
	! python3 scripts/spare_use.py $(PORT_DIR)/6_final.v $(REVB_CHECKS_DIR)/egr_port_spare_overuse.v \
	    $(REVB_CHECKS_DIR)/spare_overuse.txt
	$(PYTHON_EXE) tests/cases/base_layer_edit.py $(REVB_PORT_DIR)/6_final.gds $(REVB_CHECKS_DIR)/egr_port_base_edit.gds egr_port
	! $(PYTHON_EXE) scripts/layout_xor.py $(PORT_DIR)/6_final.gds $(REVB_CHECKS_DIR)/egr_port_base_edit.gds egr_port

.PHONY: checks-revb checks-revb-spares checks-revb-xor checks-revb-vt-share checks-revb-bad
