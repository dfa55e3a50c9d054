#!/bin/sh
# Four-state simulation hook
# usage: tools/simulate.sh FILELIST TOP THREADS
set -eu
exec poppy sim -f "$1" -DFUNCTIONAL -nospecify --top "$2" --threads "$3"
