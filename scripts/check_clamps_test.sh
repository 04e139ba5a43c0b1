#!/usr/bin/env bash
# Clamp check on a netlist with one clamp removed
set -euo pipefail
netlist=${1:-build/kuching_dre/1_synth.v}
view=${2:-build/kuching_dre/dre_tile_stub.v}
scratch=build/check_clamps_test
mkdir -p "$scratch"

# Replace the first map_vector clamp of tile 0 by a buffer
echo "check_clamps_test: planting an unclamped tile output"
python3 - "$netlist" "$scratch/bad.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = r"AND2x2_ASAP7_75t_R (\\u_spine_h\.gen_tile\[0\]\.u_clamp\.gen_bit\[0\]\.u_and)\s+\(\s*\.A\(([^)]*)\),\s*\.B\(([^)]*)\),"
bad, count = re.subn(pattern, r"BUFx2_ASAP7_75t_R \1 (\n    .A(\2),", text, count=1)
if count != 1:
    sys.exit("check_clamps_test: clamp instance not found, cannot plant the fault")
open(sys.argv[2], "w").write(bad)
PY

if python3 scripts/check_clamps.py "$scratch/bad.v" "$view" >"$scratch/bad.log" 2>&1; then
  echo "check_clamps_test: FAIL the check passed a netlist with a missing clamp"
  exit 1
fi
grep -m1 "without a clamp" "$scratch/bad.log"
echo "check_clamps_test: PASS the missing clamp was found"
