#!/bin/sh
# Four-state simulation with poppy: simulate.sh FILE_LIST TOP [PLUSARG...]
# Timing paths and checks of the cell models are off (-nospecify), so that a
# netlist runs with zero delay. poppy exits 1 on $error or $fatal.
set -eu
list=$1
top=$2
shift 2
threads=${SIM_THREADS:-4}
exec poppy sim -nospecify --threads "$threads" --build-threads "$threads" -f "$list" --top "$top" "$@"
