#!/usr/bin/env bash
# ==============================================================================
# decap_capacitance.sh: VDD to VSS capacitance of the kit's decap cells
# ==============================================================================
# Usage: decap_capacitance.sh [WORK_DIR]

set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:-build/decap}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
models=$kit/libs.tech/ngspice/models/cornerMOSlv.lib
cells=$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
osdi=$kit/libs.tech/ngspice/osdi
frequency=133meg
mkdir -p "$work"

for file in "$models" "$cells" "$osdi/psp103.osdi" "$osdi/psp103_nqs.osdi" ; do
  test -f "$file" || { echo "FAIL: $file is missing" ; exit 1 ; }
done

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# name, model section, supply (V), temperature (C)
corners="typ_1p20V_25C mos_tt 1.20 25
fast_1p32V_m40C mos_ff 1.32 -40
slow_1p08V_125C mos_ss 1.08 125"

# ------------------------------------------------------------------------------
# One AC deck per cell and corner
# ------------------------------------------------------------------------------
# The cell is biased at the corner's supply and driven by 1 V of AC on VDD, so
# the capacitance is the imaginary part of the supply current over 2 pi f.
printf "%-16s %-16s %6s %16s\n" cell corner volts capacitance_fF
while read -r corner section volts temperature ; do
  for cell in sg13g2_decap_4 sg13g2_decap_8 ; do
    deck=$work/${cell}_${corner}.cir
    log=$work/${cell}_${corner}.log
    cat > "$deck" <<EOF
$cell between VDD and VSS at $corner, AC at $frequency
.lib $models $section
.include $cells
.temp $temperature
Vsupply vdd 0 dc $volts ac 1
Xdecap vdd 0 $cell
.control
pre_osdi $osdi/psp103.osdi
pre_osdi $osdi/psp103_nqs.osdi
ac lin 1 $frequency $frequency
let capacitance = -imag(i(vsupply)) / (2 * pi * frequency)
echo "CAPACITANCE $&capacitance"
.endc
.end
EOF
    ngspice -b "$deck" > "$log" 2>&1 || { echo "FAIL: ngspice stopped on $deck, see $log" ; exit 1 ; }
    farads=$(sed -n 's/^CAPACITANCE \([-+0-9.eE]*\)$/\1/p' "$log")
    test -n "$farads" || { echo "FAIL: no capacitance in $log" ; exit 1 ; }
    printf "%-16s %-16s %6s %16.2f\n" "$cell" "$corner" "$volts" "$(awk -v farads="$farads" 'BEGIN { print farads * 1e15 }')"
  done
done <<< "$corners"
