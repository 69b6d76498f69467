# Tool commands for the top's flow: synthesis, and place and route

TOP_SYNTH_CMD = gatesyn tools/top_synth.tcl
TOP_PNR_CMD = laypnr -exit
# Layout steps that need the layout tool's own commands, as procs
TOP_PNR_STEPS = tools/pnr_steps.tcl
