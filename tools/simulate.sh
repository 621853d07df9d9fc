#!/bin/sh
# Simulator hook of the check scripts: simulate.sh FILE_LIST TOP [PLUSARGS...]
# Runs four-state from X, cell timing off. Exits non-zero on $error, $fatal or a failed assertion.

list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-3}" --seed "${SIM_SEED:-1}" "$@"
