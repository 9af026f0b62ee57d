#!/usr/bin/env bash
# Four-state simulation for the project's checks, by poppy
#
# Usage: tools/fourstate.sh LIST TOP SEED [PLUSARG ...]
# LIST names one source or option a line, with absolute paths. The simulator
# runs on FOUR_STATE_THREADS threads (2 unless set) and ends with its own
# status: 1 on $error, a failed assertion or a source it refuses.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
. "$here/simulators.sh"
list=$1
top=$2
seed=$3
shift 3
exec $FOUR_STATE_SIM -f "$list" --top "$top" --seed "$seed" --threads "${FOUR_STATE_THREADS:-2}" "$@"
