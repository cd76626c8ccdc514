#!/bin/bash
# One latency simulation: a corner and an adc_fclk phase
# usage: tools/latency_run.sh DIR CORNER INDEX PHASE_PS
# CORNER is SS or FF (final netlist with that corner's SDF) or RTL (zero delay).
# Needs SIMULATOR, LEVEL, FINAL_NETLIST, MACRO_MODELS and DESIGN_FILES in the
# environment, and BENCH_DEFINES, the level's bench defines (empty at turaco_rte).

dir=$1
corner=$2
index=$3
phase=$4
log=$dir/runs/${corner}_phase_${index}.log
macros=fakeram_256x64,fakeram7_256x32,fakeregfile_128x64,fakeregfile_64x64
if [ -z "$LEVEL" ]; then
    echo "latency-run: no LEVEL given" > $log
    echo "latency: $corner phase $index: no LEVEL given"
    exit 0
fi

case $corner in
    SS|FF)
        # notimingchecks: a synchroniser flop sampling near an edge takes one value, not X
        $SIMULATOR sim --top latency_tb --threads 1 --timescale-override 1ns/1fs $BENCH_DEFINES \
            $dir/models/cells.v $MACRO_MODELS $FINAL_NETLIST tb/latency_tb.sv \
            -sdf max:latency_tb.dut=$dir/sdf/${LEVEL}_$corner.sdf -sdf_mtm max -sdf_macro $macros \
            +notimingchecks +adc_phase_ps=$phase > $log 2>&1
        ;;
    RTL)
        $SIMULATOR sim --top latency_tb --threads 1 --timescale 1ns/1ps $BENCH_DEFINES \
            $DESIGN_FILES $MACRO_MODELS tb/latency_tb.sv +adc_phase_ps=$phase > $log 2>&1
        ;;
    *)
        echo "latency-run: unknown corner $corner" > $log
        exit 1
        ;;
esac
status=$?
echo "latency-run: exit $status" >> $log
echo "latency: $LEVEL $corner phase $index ($phase ps) exit $status"
exit 0
