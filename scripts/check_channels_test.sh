#!/usr/bin/env bash
# Channel check on a top with one tile moved away
set -euo pipefail
odb=${1:?top database}
scratch=build/check_channels_test
mkdir -p "$scratch"

# move the last tile 5 um up, widening its branch channel past the limit
echo "check_channels_test: moving u_tile_7 up by 5 um"
cat > "$scratch/move.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
set inst [\$block findInst u_tile_7]
if {\$inst eq "NULL"} { error "no u_tile_7 in $odb" }
\$inst setPlacementStatus PLACED
lassign [\$inst getLocation] x y
\$inst setLocation \$x [expr {\$y + 5 * [\$block getDbUnitsPerMicron]}]
write_db $scratch/moved.odb
TCL
openroad -no_init -exit "$scratch/move.tcl" > "$scratch/move.log" 2>&1

# expect the check to refuse it
if CHECK_ODB=$scratch/moved.odb openroad -no_init -exit scripts/check_channels.tcl > "$scratch/bad.log" 2>&1; then
  cat "$scratch/bad.log"
  echo "check_channels_test: FAIL the check passed a channel wider than the limit"
  exit 1
fi
grep "^FAIL" "$scratch/bad.log"
echo "check_channels_test: PASS the wide channel was found"
