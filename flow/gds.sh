#!/bin/sh
# GDS of one level: the final DEF with the kit's cell layouts and, at the top,
# the partition's GDS. The bank has no layout in the kit, so its cell stays an
# empty abstract.
set -e
level=$1
shift
build=build/$level
platform=$FLOW_HOME/platforms/asap7

# Run-time technology file whose LEF paths count from the DEF's folder
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
lefs="$lefs $platform/lef/fakeram_256x64.lef"
if [ "$level" = bsi_top ]; then
  lefs="$lefs build/bsi_partition/views/bsi_partition.lef"
fi
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/klayout.lyt --lef-files $lefs --reference-dir $build

layouts="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
layouts="$layouts $platform/gds/asap7sc7p5t_28_SL_220121a.gds $*"
GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=$level -rd in_def=$build/6_final.def \
  -rd in_files="$layouts" -rd seal_file= -rd layer_map= -rd tech_file=$build/klayout.lyt \
  -rd out_file=$build/6_final.gds -r $FLOW_HOME/util/def2stream.py > $build/gds.log 2>&1
