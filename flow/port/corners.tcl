# ASAP7 views by corner for the partition's stages from the clock tree on; the
# caller sets corners to the ones it times (slow SS, fast FF, typical TT)

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts {R L SL}
set corner_tags {slow SS fast FF typical TT}

define_corners {*}$corners

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach vt $vts {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }

    # The SRAM has one typical view, which the constraints derate by 10%.
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}
