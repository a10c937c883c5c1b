#!/usr/bin/env bash
# ==============================================================================
# gate_sim.sh: gate-level scan shift or four-state run in Icarus
# ==============================================================================
# Usage: gate_sim.sh scan_shift NETLIST WORK_DIR CHAIN_FILE [LENGTH_OFFSET]
#        gate_sim.sh four_state NETLIST WORK_DIR [PLUSARG]

set -euo pipefail
cd "$(dirname "$0")/.."

mode=$1
netlist=$2
work=$3
chains=${4:-}
offset=${5:-0}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Kit models
# The kit's flop models switch in zero time, so a register on a deeper clock
# branch would sample its neighbour's new value. A 100 ps output delay on
# every flop and latch restores the order of a real clock edge.
sed -E 's/^(\s*)buf \(Q, int_fwire_IQ\);/\1buf #0.1 (Q, int_fwire_IQ);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"
models="$work/sg13g2_stdcell_delayed.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Chain lengths
args=""
if [ "$mode" = four_state ]; then
  args=${4:-}
fi
if [ "$mode" = scan_shift ]; then
  [ -f "$chains" ] || { echo "SCAN SHIFT FAIL: no chain file $chains"; exit 1; }
  while read -r word index clock length rest; do
    [ "$word" = chain ] || continue
    [ "$index" = 0 ] && length=$((length + offset))
    args="$args +length$index=$length"
  done < "$chains"
fi

# Build and run
iverilog -g2012 -o "$work/sim" -I scripts -s "${mode}_tb" "scripts/${mode}_tb.v" "$netlist" $models \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; exit 1; }
vvp -n "$work/sim" $args > "$work/run.log" 2>&1 || true
grep -v "^VCD" "$work/run.log" | tail -n 12

word=$(echo "$mode" | tr a-z_ 'A-Z ')
grep -q "^$word PASS$" "$work/run.log" && ! grep -q "$word FAIL" "$work/run.log"
