# Hand-off views of both levels, by level and revision, into build/handoff/LEVEL/REV

HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 2
HANDOFF_RUN = HANDOFF_PNR="$(TOP_PNR_CMD)" HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_PORT_INPUTS := flow/handoff/port.sh flow/handoff/sdc.tcl flow/handoff/libraries.tcl scripts/pin_order.py \
    flow/port/pin_order.csv constraints/egr_port_func.sdc constraints/egr_port_shift.sdc
HANDOFF_TOP_INPUTS := flow/handoff/top.sh flow/handoff/top_views.tcl flow/handoff/sdc.tcl flow/handoff/libraries.tcl \
    constraints/egr_top_func.sdc constraints/egr_top_shift.sdc constraints/egr_top_views.sdc
HANDOFF_TARGETS :=

# Partition of one revision, from its build folder, which the partition's own
# flow fills (6_final.* and views/): $(eval $(call handoff_port,REV,BUILD_DIR,PREREQUISITES))
define handoff_port
HANDOFF_TARGETS += handoff-egr_port-$(1)
handoff-egr_port-$(1): $(3)
	sh flow/common/stage.sh $(HANDOFF_DIR)/egr_port/$(1).sha256 \
	    $(addprefix $(2)/,6_final.gds 6_final.def 6_final.odb 6_final.spef) \
	    $(addprefix $(2)/views/,egr_port.lef egr_port_slow.lib egr_port_typical.lib egr_port_fast.lib egr_port.v) \
	    $(HANDOFF_PORT_INPUTS) -- \
	    sh -c '$(HANDOFF_RUN) sh flow/handoff/port.sh $(2) $(HANDOFF_DIR)/egr_port/$(1)'
.PHONY: handoff-egr_port-$(1)
endef

# Top of one revision, from the routed top's folder (final.odb, final.v,
# final.spef) and its GDS, timed on the partition's hand-off of the same
# revision: $(eval $(call handoff_top,REV,BUILD_DIR,GDS,PREREQUISITES))
define handoff_top
HANDOFF_TARGETS += handoff-egr_top-$(1)
handoff-egr_top-$(1): handoff-egr_port-$(1) $(4)
	sh flow/common/stage.sh $(HANDOFF_DIR)/egr_top/$(1).sha256 \
	    $(addprefix $(2)/,final.odb final.v final.spef) $(3) \
	    $(addprefix $(HANDOFF_DIR)/egr_port/$(1)/,egr_port.lef egr_port_slow.lib egr_port_typical.lib egr_port_fast.lib) \
	    $(HANDOFF_TOP_INPUTS) -- \
	    sh -c '$(HANDOFF_RUN) sh flow/handoff/top.sh $(2) $(HANDOFF_DIR)/egr_port/$(1) $(3) $(HANDOFF_DIR)/egr_top/$(1)'
.PHONY: handoff-egr_top-$(1)
endef

# Revision A. Revision B differs from it only in the partition's metal, so
# its top takes the same routed top with the revision B partition views and GDS.
$(eval $(call handoff_port,A,$(PORT_DIR),port-gds port-views))
$(eval $(call handoff_top,A,$(TOP_BUILD),$(TOP_BUILD)/final.gds,top-gds-views))
$(eval $(call handoff_port,B,build/egr_port_revb,port-revb-gds port-revb-views))
$(eval $(call handoff_top,B,$(TOP_BUILD),build/egr_top_revb/final.gds,top-revb-gds))

handoff: $(HANDOFF_TARGETS)
	@for target in $(HANDOFF_TARGETS:handoff-%=%); do level=$${target%-*}; rev=$${target##*-}; \
	    echo "$$level $$rev: $$(wc -l < $(HANDOFF_DIR)/$$level/$$rev/SHA256SUMS) files in $(HANDOFF_DIR)/$$level/$$rev"; done

.PHONY: handoff
