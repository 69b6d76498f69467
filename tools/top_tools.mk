# Tool commands for the top's flow: synthesis, place and route, and pictures

TOP_SYNTH_CMD = gatesyn tools/top_synth.tcl
TOP_PNR_CMD = laypnr -exit
# laypnr cannot write a picture, so pictures are drawn by OpenROAD from the DEF.
TOP_PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
