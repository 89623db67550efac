#!/usr/bin/env bash
# ============================================================================
# run_stage.sh : run one OpenROAD stage of a level with its log
# ============================================================================
#
# usage: run_stage.sh LEVEL BUILD_FOLDER SCRIPT

set -euo pipefail

export LEVEL=$1
export BUILD_DIR=$2
script=$3
stage=$(basename "$script" .tcl)

mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"
openroad -no_init -no_splash -exit -threads "$NUM_CORES" "$script" 2>&1 | tee "$BUILD_DIR/logs/$stage.log"
