#!/bin/sh
# Top hand-off of one revision: top.sh BUILD_DIR PORT_VIEWS GDS OUT_DIR
# BUILD_DIR holds the routed top (final.odb, final.v, final.spef), PORT_VIEWS
# the partition's hand-off of the same revision. The layout tool's command
# comes in HANDOFF_PNR, its thread count in HANDOFF_THREADS.
set -e
source_dir=$1
port_views=$2
gds=$3
out=$4

rm -rf $out
mkdir -p $out/logs $out/reports

cp $gds $out/egr_top.gds
cp $source_dir/final.v $out/egr_top.v
cp $source_dir/final.spef $out/egr_top.spef

# abstract, then Liberty one corner a session
for view in abstract slow typical fast; do
    HANDOFF_VIEW=$view HANDOFF_SOURCE=$source_dir HANDOFF_PORT_VIEWS=$port_views HANDOFF_OUT=$out \
        $HANDOFF_PNR flow/handoff/top_views.tcl > $out/logs/views_$view.log 2>&1 || { tail -20 $out/logs/views_$view.log; exit 1; }
done

# constraints by mode
for mode in func shift; do
    HANDOFF_LEVEL=egr_top HANDOFF_MODE=$mode HANDOFF_SOURCE=$source_dir HANDOFF_PORT_VIEWS=$port_views HANDOFF_OUT=$out \
        $HANDOFF_PNR flow/handoff/sdc.tcl > $out/logs/sdc_$mode.log 2>&1 || { tail -20 $out/logs/sdc_$mode.log; exit 1; }
done

cd $out
sha256sum egr_top* > SHA256SUMS
echo "handoff: egr_top in $out, $(wc -l < SHA256SUMS) files"
