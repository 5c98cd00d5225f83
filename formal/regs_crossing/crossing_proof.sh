#!/bin/bash
# Held twiddle word, RTL against the mutant copy: exit 0 proved, 1 a counterexample, 2 no verdict
set -uo pipefail

task=$1
folder=$2
limit=$3

here=$(cd "$(dirname "$0")" && pwd)
name=regs-crossing-proof
case $task in
  specified) clock="clk 6 ticks (0.9375 ns)" ;;
  slow) clock="clk 32 ticks (5 ns)" ;;
  *) echo "$name: unknown task $task"; exit 2 ;;
esac

for tool in sby yosys yosys-abc; do
  if ! command -v $tool > /dev/null; then
    echo "$name: $tool not found"
    exit 2
  fi
done

# sources
rm -rf "$folder"
mkdir -p "$folder"
for file in rtl/ntt_pkg.sv rtl/ntt_rst.sv rtl/ntt_sync.sv rtl/ntt_regs_core.sv rtl/ntt_regs_port.sv \
    "$here/bypass_cell.sv" "$here/crossing_halves.sv" "$here/crossing_clocks.sv" "$here/crossing.sby"; do
  if [ ! -f "$file" ]; then
    echo "$name: $file missing"
    exit 2
  fi
  cp "$file" "$folder/"
done

# The mutant is the copy of regs-crossing-bad, renamed so that both copies
# can sit in one design.
sed -e 's/^      hold_tw_data_q <= {data_q\[3\], data_q\[2\], data_q\[1\], data_q\[0\]};$//' \
  -e 's/^endmodule$/  always_ff @(posedge clk) hold_tw_data_q <= {data_q[3], data_q[2], data_q[1], data_q[0]};\nendmodule/' \
  -e 's/^module ntt_regs_port$/module ntt_regs_port_mutant/' \
  rtl/ntt_regs_port.sv > "$folder/ntt_regs_port_mutant.sv"
if [ "$(diff rtl/ntt_regs_port.sv "$folder/ntt_regs_port_mutant.sv" | grep -c '^[<>] .*hold_tw_data_q')" != 2 ] \
    || ! grep -q '^module ntt_regs_port_mutant$' "$folder/ntt_regs_port_mutant.sv"; then
  echo "$name: the mutant edit did not apply to rtl/ntt_regs_port.sv"
  exit 2
fi
sed -e 's/^module crossing_halves$/module crossing_halves_mutant/' \
  -e 's/^  ntt_regs_port u_regs_port ($/  ntt_regs_port_mutant u_regs_port (/' \
  "$here/crossing_halves.sv" > "$folder/crossing_halves_mutant.sv"
if [ "$(diff "$here/crossing_halves.sv" "$folder/crossing_halves_mutant.sv" | grep -c '^>')" != 2 ]; then
  echo "$name: the mutant wrapper was not made"
  exit 2
fi

# proof
start=$(date +%s)
(cd "$folder" && timeout "$limit" sby -f crossing.sby "$task" > sby.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
work=$folder/crossing_$task
verdict=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
if [ $status -eq 124 ]; then
  echo "$name: no verdict at $clock, timed out after $seconds s; see $folder/sby.log"
  exit 2
fi

# Every assertion must reach the solver, or a proof of nothing would pass.
for property in same_rp_ack same_rp_err same_rp_rdata same_ack same_response same_ctrl_enable same_tw_valid \
    same_tw_commit same_twiddle_index same_twiddle_word same_state data_after_launch mutant_after_launch \
    commit_window; do
  if ! grep -qF "\\\\$property\"" "$work/model/design_aiger.ywa" 2>/dev/null; then
    echo "$name: $property is not in the model; see $folder/sby.log"
    exit 2
  fi
done

grep -E 'summary: (engine|successful|  failed)' "$folder/sby.log" | sed 's/^SBY [0-9:]* \[crossing_[a-z]*\] summary: //'
if [ $status -eq 0 ] && [ "$verdict" = PASS ]; then
  if grep -q 'summary: successful proof by k-induction' "$folder/sby.log"; then
    method="k-induction (smtbmc yices, depth 30 ticks)"
  else
    method="abc pdr"
  fi
  echo "$name: PASS, unbounded proof by $method of 14 assertions at $clock and rp_clk phases of 16 ticks or more, after $seconds s"
  exit 0
fi
failed=$(sed -n 's/.*summary:   failed assertion crossing_clocks\.\([a-z_]*\) .* step \([0-9]*\)$/\1 \2/p' \
  "$folder/sby.log" | sort -k1,1 -k2,2n | awk '$1 != last { printf "%s%s at tick %s", sep, $1, $2; sep = ", "; last = $1 }')
if [ "$verdict" = FAIL ] && [ -n "$failed" ]; then
  echo "$name: FAIL, counterexample on $failed at $clock, after $seconds s; traces in $work/engine_1"
  exit 1
fi
echo "$name: no verdict at $clock (exit $status, ${verdict:-no status}) after $seconds s; see $folder/sby.log"
exit 2
