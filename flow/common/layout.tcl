# Layout settings that every stage of every level repeats after loading its design

source $platform/setRC.tcl

# Cells that the layout never adds: the platform's congested small cells, scan
# flops (placed only by the scan scripts), flops without a scan twin and latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
