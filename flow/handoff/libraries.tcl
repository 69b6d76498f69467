# ASAP7 cells at one corner, with the SRAM or, for the top, the partition's own
# views of the same revision; the caller sets level, corner and port_views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]

define_corners $corner
foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The SRAM has one typical view, which the constraints derate by 10%.
if {$level eq "egr_port"} {
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_lef $platform/lef/fakeram_256x128.lef
} else {
    read_liberty -corner $corner $port_views/egr_port_$corner.lib
    read_lef $port_views/egr_port.lef
}
