#!/bin/sh
# Partition hand-off of one revision: port.sh BUILD_DIR OUT_DIR
# The layout tool's command comes in HANDOFF_PNR, its thread count in HANDOFF_THREADS.
set -e
source_dir=$1
out=$2

# The pins must stand where the order file puts them, in every revision.
python3 scripts/pin_order.py check $source_dir/6_final.def flow/port/pin_order.csv

rm -rf $out
mkdir -p $out/logs

# layout, abstract, timing views and netlist as the partition's own flow wrote them
cp $source_dir/6_final.gds $out/egr_port.gds
for view in egr_port.lef egr_port_slow.lib egr_port_typical.lib egr_port_fast.lib egr_port.v; do
    cp $source_dir/views/$view $out/$view
done
cp $source_dir/6_final.spef $out/egr_port.spef
cp flow/port/pin_order.csv $out/egr_port_pin_order.csv

# constraints by mode
for mode in func shift; do
    HANDOFF_LEVEL=egr_port HANDOFF_MODE=$mode HANDOFF_SOURCE=$source_dir HANDOFF_PORT_VIEWS= HANDOFF_OUT=$out \
        $HANDOFF_PNR flow/handoff/sdc.tcl > $out/logs/sdc_$mode.log 2>&1 || { tail -20 $out/logs/sdc_$mode.log; exit 1; }
done

cd $out
sha256sum egr_port* > SHA256SUMS
echo "handoff: egr_port in $out, $(wc -l < SHA256SUMS) files"
