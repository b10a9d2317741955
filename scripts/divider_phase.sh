#!/usr/bin/env bash
# Divider phase simulation

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/divider_phase
source=.
list=""
netlist=""
odb=""
partition=""
simulator=icarus
while [ $# -gt 0 ]; do
  case "$1" in
    --source) source=$2; shift 2 ;;
    --files) list=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --odb) odb=$2; shift 2 ;;
    --partition) partition=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --verilator) simulator=verilator; shift ;;
    *)
      echo "usage: $0 [--source DIR] [--files LIST | --netlist TOP.v | --odb TOP.odb] [--partition CORR.v] [--verilator] [--out DIR]"
      echo "The RTL is simulated unless a file list (one path a line) or a netlist is given."
      echo "The RTL and the bench are read from the source folder, the checkout by default."
      echo "A top netlist takes the partition's RTL unless --partition gives the partition's netlist."
      echo "--verilator simulates with cell models from the Liberty file, for a netlist with a clock tree."
      echo "DIVIDER PHASE FAIL"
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
  echo "divider_phase: no rtl and tb folders in $source"
  echo "DIVIDER PHASE FAIL"
  exit 1
fi
bench=${prefix}tb/divider_phase_tb.sv
echo "divider_phase: bench $bench"

# Stop with a FAIL line on any error
trap 'echo "DIVIDER PHASE FAIL"' ERR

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

# Write the placed netlist from the database
if [ -n "$odb" ]; then
  echo "divider_phase: writing the netlist of $odb"
  netlist=$out/sqm_top_netlist.v
  printf 'read_db %s\nwrite_verilog %s\n' "$odb" "$netlist" > "$out/write_netlist.tcl"
  openroad -no_init -no_splash -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
fi

# Collect the design's files
partition_rtl=(${prefix}rtl/common/sqm_pkg.sv $(ls ${prefix}rtl/common/*.sv | grep -v sqm_pkg.sv) ${prefix}rtl/corr/*.sv)
defines=()
if [ -n "$netlist" ]; then
  echo "divider_phase: netlist $netlist"
  defines=(-DNETLIST)
  if [ -n "$partition" ]; then
    echo "divider_phase: partition netlist $partition"
    design=("$netlist" "$partition")
  else
    echo "divider_phase: partition RTL"
    design=("$netlist" "${partition_rtl[@]}")
  fi
elif [ -n "$list" ]; then
  echo "divider_phase: files of $list"
  mapfile -t design < <(grep -v '^[[:space:]]*$' "$list")
else
  echo "divider_phase: RTL of $source"
  design=("${partition_rtl[@]}" ${prefix}rtl/engine/*.sv ${prefix}rtl/top/*.sv)
fi
printf '%s\n' "${design[@]}" > "$out/files.f"

# Compile and run in Icarus with the kit's models
echo "divider_phase: compiling ${#design[@]} files in $simulator"
if [ "$simulator" = icarus ]; then
  iverilog -g2012 "${defines[@]}" -s divider_phase_tb -o "$out/divider_phase.vvp" \
    "$bench" "${design[@]}" "${models[@]}" > "$out/compile.log" 2>&1 || {
    grep -v -e "sorry: constant selects" -e "sorry: ifnone" "$out/compile.log" | tail -20
    false
  }
  echo "divider_phase: simulating, log in $out/simulation.log"
  trap - ERR
  vvp -n "$out/divider_phase.vvp" > "$out/simulation.log" 2>&1 || true

# Or in Verilator with cell models from the Liberty file, since Icarus with the
# kit's zero-delay models can take data through two flops behind a clock tree
else
  liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
  verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY -Wno-UNOPTFLAT -CFLAGS -O1 --top-module divider_phase_tb \
    -Mdir "$out/obj" "${defines[@]}" "$bench" "${prefix}tb/cells/sg13g2_slgcp_1.sv" "$out/cells.v" "${models[@]:2}" \
    "${design[@]}" > "$out/compile.log" 2>&1 || {
    grep -E "%Error" "$out/compile.log" | head -20
    false
  }
  echo "divider_phase: simulating, log in $out/simulation.log"
  trap - ERR
  "$out/obj/Vdivider_phase_tb" > "$out/simulation.log" 2>&1 || true
fi
grep -E "^(divider_phase|FAIL)|restart at E0|ignored" "$out/simulation.log" || true
echo "divider_phase: $(( $(date +%s) - start )) s"

# Count the design's own assertion errors
assertion_errors=$(grep -c "^ERROR:" "$out/simulation.log" || true)
echo "divider_phase: $assertion_errors assertion errors in the design"

# Pass only on the bench's own PASS line
if grep -q "^DIVIDER PHASE PASS$" "$out/simulation.log" && ! grep -q "FAIL" "$out/simulation.log" && [ "$assertion_errors" = 0 ]; then
  echo "DIVIDER PHASE PASS"
  exit 0
fi
echo "DIVIDER PHASE FAIL"
exit 1
