# Tool commands and the synthesis rule, included by the top Makefile

THREADS ?= 8
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
# Netlist simulation without the cells' specify blocks
SIM_NETLIST := $(SIM) sim -nospecify
EQUIV := eqcheck

# A layout step: $(call pnr,SCRIPT,LOG). PNR_STEPS holds the steps that need
# the layout tool's own commands.
PNR_STEPS := tools/pnr_steps.tcl
pnr = PNR_STEPS=$(PNR_STEPS) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# Synthesis of one level: $(eval $(call synth_rule,NAME,TOP,FILES,SDC,BLACKBOXES,PARAMS))
# makes the target synth-NAME, which writes build/NAME/synth/TOP.v with the
# stages for equivalence in build/NAME/synth/stages. It is redone only when the
# RTL, the constraints (with the level's functional SDC, which the synthesis
# SDC may source), the file list or this script change.
define synth_rule
synth-$(1):
	@mkdir -p build/$(1)/synth
	@printf '%s\n' $(3) > build/$(1)/synth/files.new
	@cmp -s build/$(1)/synth/files.new build/$(1)/synth/files.f || mv build/$(1)/synth/files.new build/$(1)/synth/files.f
	@rm -f build/$(1)/synth/files.new
	sh flow/common/stage.sh build/$(1)/synth/synth.sha256 \
	    build/$(1)/synth/files.f $(3) $(4) $(wildcard constraints/$(2)_func.sdc) tools/synth.tcl tools/tools.mk -- \
	    sh -c '$(SYNTH) tools/synth.tcl top=$(2) files=build/$(1)/synth/files.f sdc=$(4) \
	        out=build/$(1)/synth blackboxes="$(5)" params="$(6)" threads=$(THREADS) \
	        > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }'
	@grep -h "FLOW-040" build/$(1)/synth/synth.log
.PHONY: synth-$(1)
endef

# Equivalence of a layout netlist with the RTL:
# $(call equivalence,DIR,TOP,NETLIST,STAGES,FILELIST,REMOVED_PORTS,CONSTANTS,CLOCKS,BLACKBOXES)
equivalence = REMOVE_PORTS="$(6)" CONSTANTS="$(7)" CLOCKS="$(8)" BLACKBOXES="$(9)" THREADS=$(THREADS) \
    sh tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

# A CI check of a layout: $(call pnr_ci,CHECK_SCRIPT,LOG,RECORD)
pnr_ci = CI_SCRIPT=$(1) $(PNR) -threads $(THREADS) -no_splash --no-guess --run-record $(3) \
    -exit tools/pnr_ci.tcl > $(2) 2>&1 || { grep -E "ERROR|^Check|^ci:|run ends" $(2); exit 1; }
