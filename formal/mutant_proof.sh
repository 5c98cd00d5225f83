#!/bin/bash
# Mutant against original in one miter: exit 0 equivalent, 1 not, 2 no verdict
set -uo pipefail

name=$1
patch=$2
top=$3
defines=$4
folder=$5
limit=$6

root=$PWD
formal=$root/formal

# mutant copy of the one RTL file that the patch names
rm -rf "$folder"
mkdir -p "$folder/rtl"
file=$(sed -n 's|^+++ b/\(rtl/[a-z_0-9]*\.sv\)$|\1|p' "$patch")
if [ -z "$file" ] || [ ! -f "$file" ]; then
  echo "$name: the patch names no RTL file"
  exit 2
fi
cp "$file" "$folder/$file"
if ! patch -s -p1 -F0 -d "$folder" < "$patch"; then
  echo "$name: the patch does not apply to $file"
  exit 2
fi
module=$(basename "$file" .sv)
sed "s/^module $module\b/module ${module}_mutant/" "$folder/$file" > "$folder/mutant_rtl.sv"

# gold and mutant tops, either the module itself or a wrapper that drives it legally
if [ "$top" = "$module" ]; then
  sed "s/^module $module\b/module gold/" "$file" > "$folder/gold.sv"
  sed "s/^module ${module}_mutant\b/module mutant/" "$folder/mutant_rtl.sv" > "$folder/mutant.sv"
else
  sed "s/^module $top\b/module gold/" "$formal/$top.sv" > "$folder/gold.sv"
  sed -e "s/^module $top\b/module mutant/" -e "s/^\(\s*\)$module u_/\1${module}_mutant u_/" \
    "$formal/$top.sv" > "$folder/mutant.sv"
fi
if cmp -s "$folder/gold.sv" "$folder/mutant.sv"; then
  echo "$name: gold and mutant tops are the same"
  exit 2
fi

# The multiplier, the macros and the clock gates are boxes, so that only
# their pins are compared.
{
  echo --top gold --top mutant --ignore-assertions --ignore-timing -I"$root/rtl"
  for define in $defines; do
    echo "-D$define"
  done
  for source in ntt_pkg ntt_tower_mul_pkg ntt_sync ntt_clock_gate ntt_sram ntt_lane ntt_mbist; do
    echo "$root/rtl/$source.sv"
  done
  echo mutant_rtl.sv gold.sv mutant.sv
} > "$folder/sources.f"
cp "$formal/cells.sv" "$formal/miter.ys" "$folder/"

start=$(date +%s)
if ! (cd "$folder" && yosys -q -l miter.log -s miter.ys > /dev/null 2>&1); then
  echo "$name: the miter was not built; see $folder/miter.log"
  exit 2
fi
(cd "$folder" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; dprove" > dprove.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'i/o =|asserted in frame' "$folder/dprove.log" | sed 's/\x1b\[[0-9;]*m//g'

if [ $status -eq 0 ] && grep -q '^Networks are equivalent' "$folder/dprove.log"; then
  echo "$name: equivalent after $seconds s"
  exit 0
fi
if [ $status -eq 0 ] && grep -q '^Networks are not equivalent' "$folder/dprove.log"; then
  echo "$name: not equivalent, after $seconds s"
  exit 1
fi
echo "$name: no verdict (exit $status) after $seconds s; see $folder/dprove.log"
exit 2
