# Egress pipe: models, bench, both levels' layouts and the sign-off runs

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/port/port.mk
include flow/top/top.mk
include flow/handoff/handoff.mk
include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include doc/doc.mk
include tests/unit/unit.mk

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff-runs

.PHONY: all ci ci-function ci-early top-early-synth signoff signoff-port signoff-top

all: port-gds port-views top-gds-views handoff

# The top is laid out on the partition's own views. Which views the top uses is
# decided when make reads its files, before the partition's flow has written
# them, so a second make lays out the top once they exist.
top-gds-views: port-gds port-views
	$(MAKE) --no-print-directory top-gds TOP_PORT_VIEWS=$(TOP_PORT_HANDOFF)
.PHONY: top-gds-views

# Checks on every landing, in this order so the cheap ones fail first
ci: ci-function checks-xprop-rtl unit unit-bad port-ci port-check-floorplan port-vt-share port-equivalence ci-early

ci-function:
	$(SIGNOFF) run signoff/egr_port.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/egr_port.function
	$(SIGNOFF) run signoff/egr_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/egr_top.function

# The top is not placed in CI, so its early check reads its synthesized netlist.
ci-early: port-early top-early-synth

top-early-synth: top-synth
	$(SIGNOFF) run signoff/egr_top.toml --early $(TOP_BUILD)/synth.v -D port_views=$(TOP_PORT_VIEWS) \
	    --out $(TOP_BUILD)/early_synth

# Whole sign-off of both revisions, one level at a time, partition first, then
# the project's own checks; make -k goes on past a level that fails
signoff: signoff-port signoff-top signoff-port-revb signoff-top-revb checks checks-revb

signoff-port: port-gds port-views
	$(SIGNOFF) run signoff/egr_port.toml --out $(SIGNOFF_OUT)/egr_port

signoff-top: signoff-port top-gds-views
	$(SIGNOFF) run signoff/egr_top.toml --out $(SIGNOFF_OUT)/egr_top
