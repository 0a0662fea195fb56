#!/usr/bin/env bash
set -euo pipefail

build=$(realpath -m "${BUILD:-build}")
work=$build/synth/orfs
results=$work/results/asap7/lombok_trs/base

# ORFS SYNTHESIS
# The kit's config.mk overwrites DONT_USE_CELLS, so the list goes on the command line.
rm -rf "$work"
dont_use=$(grep -v -e '^#' -e '^$' flow/tech/dont_use.txt | tr '\n' ' ')
start=$(date +%s)
make -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/synth/config.mk" WORK_HOME="$work" \
  NUM_CORES="${THREADS:-8}" DONT_USE_CELLS="$dont_use" "$results/1_2_yosys.v"
echo "SYNTH run time $(( $(date +%s) - start )) s"
cp "$results/1_2_yosys.v" "$build/synth/lombok_trs.synth.v"
