#!/bin/sh
# Simulator hook of the check scripts: simulate.sh FILE_LIST TOP [PLUSARGS...]
# Runs four-state from X, cell timing off. Exits non-zero on $error, $fatal or a failed assertion.
# SIM_DEFINES holds macros as NAME=VALUE words, for example RE_EXT_BYTES=16; the make
# files set it from the design files. Without RE_EXT_BYTES the design does not compile.

list=$1
top=$2
shift 2
defines=
for define in ${SIM_DEFINES:-}; do
  defines="$defines -D$define"
done
exec poppy sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-3}" --seed "${SIM_SEED:-1}" $defines "$@"
