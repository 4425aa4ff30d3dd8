#!/bin/sh
# Probe p16: the ECO's buffer-series guard (new_buffer_series in
# flow/scripts/eco_round.tcl) run on a routed ECO round against the cell
# names of the database that round started from.
#   series.sh SOURCE_ODB ROUND_ODB WORK_DIR
# Prints "SERIES <longest series> <its last buffer> <cells added>".
# Run from the repository's root; the kit is read as the flow reads it.
set -eu
source_db=$1
round_db=$2
work=$3
mkdir -p "$work"
cat > "$work/names.tcl" <<TCL
read_db $source_db
set f [open $work/source_names.txt w]
foreach inst [[ord::get_db_block] getInsts] { puts \$f [\$inst getName] }
close \$f
TCL
openroad -no_init -exit "$work/names.tcl" > "$work/names.log" 2>&1
ln -sfn "$(readlink -f "$round_db")" "$work/round.odb"
{
  echo 'source $::env(FLOW_SCRIPTS)/util.tcl'
  echo 'source $::env(FLOW_SCRIPTS)/corners.tcl'
  echo 'read_kit_corners {slow}'
  echo 'read_db $out/round.odb'
  echo 'set block [ord::get_db_block]'
  echo 'set cells_before_setup [dict create]'
  echo "set f [open $work/source_names.txt]"
  echo 'foreach n [split [string trim [read $f]] \n] { dict set cells_before_setup $n 1 }'
  echo 'close $f'
  sed -n '/^proc new_buffer_series/,/^}/p' flow/scripts/eco_round.tcl
  echo 'puts "SERIES [new_buffer_series]"'
} > "$work/series.tcl"
env FLOW_SETTINGS=flow/settings FLOW_SCRIPTS=flow/scripts THREADS=1 LEVEL=qru_part \
  LEVEL_BUILD="$work" PART_BUILD="$work" openroad -no_init -exit "$work/series.tcl" > "$work/series.log" 2>&1
grep '^SERIES ' "$work/series.log" || { echo "series: no result (see $work/series.log)"; exit 1; }
