#!/bin/bash
# AXI output slack against clock insertion, with budgets from the mean arrival and from the bare clock
set -euo pipefail
cd "$(dirname "$0")/../.."
netlist=$1
top=$2
sdc_dir=$3
out=build/axi_insertion
rm -rf $out
mkdir -p $out/plain
cp $sdc_dir/*.sdc $out/plain/
sed -i 's/{\*}\$clk_arrival/-clock clk/g; s/{\*}\$ring_arrival/-clock ring_clk/g' $out/plain/*.sdc
for stages in 0 5 10; do
  for kind in mean plain; do
    sdc=$sdc_dir/func.sdc
    [ $kind = plain ] && sdc=$out/plain/func.sdc
    NETLIST=$netlist TOP=$top STAGES=$stages SDC=$sdc sta -no_init -exit scripts/axi_insertion/run.tcl > $out/${stages}_$kind.log 2>&1
    mean=$(grep -m1 "RESULT mean_arrival_ps" $out/${stages}_$kind.log | awk '{print $3}')
    setup=$(grep -m1 "slack" $out/${stages}_$kind.log | awk '{print $1}')
    [ -n "$mean" ] && [ -n "$setup" ] || { echo "no result in $out/${stages}_$kind.log"; exit 1; }
    echo "trunk $stages, budget from $kind arrival: mean insertion $mean ps, worst AXI output setup slack $setup ps"
  done
done
