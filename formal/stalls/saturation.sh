#!/bin/bash
# STALLS count and saturation on a copy of ntt_regs_core: exit 0 proved, 1 a property fails, 2 no verdict
set -uo pipefail

rtl=$1
core=$2
folder=$3
limit=$4

here=$(cd "$(dirname "$0")" && pwd)

# properties go inside the module, where they see its registers
rm -rf "$folder"
mkdir -p "$folder"
for file in "$rtl/ntt_pkg.sv" "$rtl/ntt_sync.sv" "$core"; do
  if [ ! -f "$file" ]; then
    echo "stall-saturation: $file missing"
    exit 2
  fi
done
for name in stalls_q stalls_low_full_q stalls_high_full_q write_stalls stall; do
  if ! grep -qw "$name" "$core"; then
    echo "stall-saturation: $core has no $name"
    exit 2
  fi
done
cp "$rtl/ntt_pkg.sv" "$rtl/ntt_sync.sv" "$here/stalls.sby" "$folder/"
awk -v properties="$here/stalls_properties.sv" \
  '/^endmodule/ { while ((getline line < properties) > 0) print line } { print }' \
  "$core" > "$folder/ntt_regs_core.sv"

start=$(date +%s)
(cd "$folder" && timeout "$limit" sby -f stalls.sby > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(cat "$folder/stalls/status" 2>/dev/null | cut -d' ' -f1)
if [ $status -eq 124 ]; then
  echo "stall-saturation: no verdict, timed out after $seconds s"
  exit 2
fi

# Every property must reach the solver, or a proof of nothing would pass.
for property in held_at_top no_wrap counts_one holds clears low_flag high_flag; do
  if ! grep -q "yosys-smt2-assert [0-9]* $property\$" "$folder/stalls/model/design_smt2.smt2" 2>/dev/null; then
    echo "stall-saturation: $property is not in the model; see $folder/sby.log"
    exit 2
  fi
done

grep -E 'Assert failed|successful proof|DONE' "$folder/sby.log" | sed 's/^SBY [0-9:]* \[stalls\] //'
if [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
  echo "stall-saturation: proved after $seconds s"
  exit 0
fi
if [ "$verdict" = FAIL ]; then
  echo "stall-saturation: a property fails, after $seconds s"
  exit 1
fi
echo "stall-saturation: no verdict (exit $status, ${verdict:-no status}) after $seconds s; see $folder/sby.log"
exit 2
