#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 PLACED_DATABASE FLOW_CONFIG" >&2
  exit 2
fi

export FLOORPLAN_DB=$1
export FLOORPLAN_CONFIG=$2
exec "${OPENROAD:-openroad}" -no_init -no_splash -exit "$(dirname "$0")/check_floorplan.tcl"
