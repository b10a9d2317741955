#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/reset_x
source=.
list=""
netlist=0
top=build/sqm_top/1_synth.v
partition=build/sqm_corr/1_synth.v
while [ $# -gt 0 ]; do
  case "$1" in
    --source) source=$2; shift 2 ;;
    --netlist) netlist=1; shift ;;
    --top) top=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --files) list=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *)
      echo "usage: $0 [--source DIR] [--netlist [--top TOP.v] [--partition CORR.v] | --files LIST] [--out DIR]"
      echo "The RTL is simulated unless --netlist (the synthesized top and partition) or a file list is given."
      echo "The RTL and the bench are read from the source folder, the checkout by default."
      echo "RESET X FAIL"
      exit 1
      ;;
  esac
done
mkdir -p "$out"
start=$(date +%s)

# Take the RTL and the bench from the source folder, by paths as the checkout names them
prefix=""
if [ "$source" != . ]; then
  prefix=${source%/}/
fi
if [ ! -d "${prefix}rtl" ] || [ ! -d "${prefix}tb" ]; then
  echo "reset_x: no rtl and tb folders in $source"
  echo "RESET X FAIL"
  exit 1
fi
bench=${prefix}tb/reset_x_tb.sv
echo "reset_x: bench $bench"

# Stop with a FAIL line on any error
trap 'echo "RESET X FAIL"' ERR

# Kit models of the cells and SRAMs
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# Collect the design's files
if [ "$netlist" = 1 ]; then
  echo "reset_x: netlists $top and $partition"
  design=("$top" "$partition")
elif [ -n "$list" ]; then
  echo "reset_x: files of $list"
  mapfile -t design < <(grep -v '^[[:space:]]*$' "$list")
else
  echo "reset_x: RTL of $source"
  design=(${prefix}rtl/common/sqm_pkg.sv $(ls ${prefix}rtl/common/*.sv | grep -v sqm_pkg.sv) ${prefix}rtl/corr/*.sv \
    ${prefix}rtl/engine/*.sv ${prefix}rtl/top/*.sv)
fi
printf '%s\n' "${design[@]}" > "$out/files.f"

# Compile in Icarus; its notes on always_* sensitivity are kept in the log
echo "reset_x: compiling ${#design[@]} files"
iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" \
  "$bench" "${design[@]}" "${models[@]}" > "$out/compile.log" 2>&1 || {
  grep -v -e "sorry: constant selects" -e "sorry: ifnone" "$out/compile.log" | tail -20
  false
}
echo "reset_x: $(grep -c "sorry: constant selects" "$out/compile.log" || true) notes on always_* sensitivity in $out/compile.log"

# Simulate from an uninitialised state
echo "reset_x: simulating, log in $out/simulation.log"
trap - ERR
vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1 || true
grep -E "^(reset_x|FAIL)|resets released|div_sync pulsed|checking" "$out/simulation.log" || true
echo "reset_x: $(( $(date +%s) - start )) s"

# Count the design's assertion errors once the reset has acted; before it the state is unknown
late_errors=$(awk '/checking [0-9]+ control outputs/ {on = 1} on && /^ERROR:/' "$out/simulation.log" | wc -l)
echo "reset_x: $late_errors assertion errors after the reset acted"

# Pass only on the bench's own PASS line
if grep -q "^RESET X PASS$" "$out/simulation.log" && ! grep -q "FAIL" "$out/simulation.log" && [ "$late_errors" = 0 ]; then
  echo "RESET X PASS"
  exit 0
fi
echo "RESET X FAIL"
exit 1
