#!/bin/sh
# four-state run of one testbench: sim_four_state.sh TOP FILELIST WORKDIR [+plusarg ...]
set -e
top=$1
filelist=$2
workdir=$3
shift 3
mkdir -p "$workdir"
exec poppy sim -f "$filelist" --top "$top" --seed 1 --threads 4 --build-threads 4 \
  --timescale 1ns/1ps --cache "$workdir/cache" -nospecify "$@"
