#!/bin/sh
# Four-state simulation of a file list: simulate.sh FILELIST TOP [PLUSARGS]
# Netlists run from X with the cell models' functions and no specify timing.
set -e
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps --threads "${THREADS:-4}" --seed 1 "$@"
