#!/bin/sh
# One session of flow/parent_timing.tcl: FOLDER VIEWS_PREFIX THREADS MODE:CORNER:VIEW
# VIEWS_PREFIX is the views' path without the suffix (build/flow/views/hoodoo_rmd, say). A model's session takes
# the reference register's arrivals from the stitched session of its mode and corner, which must have run.
set -e
folder=$1 views=$2 threads=$3
mode=${4%%:*} rest=${4#*:}
corner=${rest%%:*} view=${rest#*:}
case $view in
    block) sdc=constraints/$mode.sdc ;;
    *) sdc=$folder/${mode}_$view.sdc ;;
esac
lower=$(echo "$corner" | tr A-Z a-z)
early= late=
if [ "$view" = model ]; then
    reference=$folder/reference_${mode}_${corner}_stitched.txt
    read pin early late < "$reference" || { echo "no reference register in $reference"; exit 255; }
fi
log=$folder/${mode}_${corner}_$view.log
if ! env PARENT_CORNER=$corner PARENT_MODE=$mode PARENT_VIEW=$view PARENT_OUT=$folder PARENT_SDC=$sdc \
        PARENT_NETLIST=$folder/parent.v BLOCK_NETLIST=$views.v BLOCK_SPEF=$views.spef PORT_NETS_SPEF=$folder/port_nets.spef \
        BLOCK_MODEL=${views}_$lower.lib PARENT_REFERENCE_EARLY_PS=$early PARENT_REFERENCE_LATE_PS=$late \
        sta -no_splash -threads "$threads" -exit flow/parent_timing.tcl > "$log" 2>&1; then
    tail -20 "$log"
    echo "parent timing $mode $corner $view failed: $log"
    exit 255
fi
grep -h "endpoints, worst" "$log" | sed "s/^/$mode $corner $view: /"
