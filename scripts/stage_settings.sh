#!/bin/bash
# Settings that a flow stage reads
# usage: stage_settings.sh LEVEL RTL_DIR SCRIPT...

# Print every level setting that the scripts name as ::env(NAME), with the
# libraries of each corner, which common.tcl names by the corner, and the
# thread count, on which placement and routing depend.
set -eo pipefail
level=$1
rtl_dir=$2
shift 2
names=$(grep -ohE 'env\([A-Za-z_0-9]+\)' "$@" | sed -E 's/env\((.*)\)/\1/' | sort -u | paste -sd'|')
make --no-print-directory -s -f flow/env.mk LEVEL="$level" RTL_DIR="$rtl_dir" |
    grep -E "^(${names}|[A-Z]+_LIB_FILES|NUM_CORES)="
