#!/bin/bash
# ==============================================================================
# run_terms.sh : builds and runs the combiner at three to five terms
# ==============================================================================

set -u
cd "$(dirname "$0")/.."

KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
        $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
failed=0

for terms in 3 4 5; do
  work=build/tb/terms$terms
  log=$work/run.log
  mkdir -p $work

  # build
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
         --top-module combiner_terms_tb -GTERMS=$terms -Itb $MODELS rtl/*.sv tb/combiner_terms_tb.sv \
         --Mdir $work -o sim > $work/build.log 2>&1; then
    echo "terms $terms: build failed, see $work/build.log"
    failed=1
    continue
  fi

  # run
  $work/sim +test=terms$terms +period_ns=7.52 > $log 2>&1
  if [ "$(grep -v '^- ' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $log; then
    echo "terms $terms: pass"
  else
    echo "terms $terms: FAIL, see $log"
    grep "BENCH FAIL" $log | head -n 5
    failed=1
  fi
done

exit $failed
