#!/bin/bash
# Four-state simulation of a file list
set -u
if [ $# -ne 3 ]; then
  echo "usage: sim_run.sh FILE_LIST TOP SEED" >&2
  exit 2
fi

# Run the cell models without their timing checks, in four states from the start
exec poppy sim -f "$1" --top "$2" --seed "$3" -nospecify --threads 4 --build-threads 4
