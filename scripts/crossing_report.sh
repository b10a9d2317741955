#!/usr/bin/env bash
# Crossing report of every level

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/crossings
levels="sqm_corr sqm_top flat"
corners="slow fast"
skew_limit=0.6
while [ $# -gt 0 ]; do
  case "$1" in
    --partition-run) export PARTITION_RUN=$2; shift 2 ;;
    --top-run) export TOP_RUN=$2; shift 2 ;;
    --abstract) export PARTITION_ABSTRACT_DIR=$2; shift 2 ;;
    --levels) levels=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --skew-limit) skew_limit=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *)
      echo "usage: $0 [--partition-run DIR] [--top-run DIR] [--abstract DIR] [--levels LIST] [--corners LIST] [--skew-limit NS] [--out DIR]"
      echo "The runs are sign-off output folders; the abstract folder holds the partition's Liberty views."
      echo "CROSSINGS FAIL"
      exit 1
      ;;
  esac
done
rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# Run one sta session for a level and corner, keeping its exit status
run_session() {
  local level=$1 corner=$2
  CROSSING_LEVEL=$level CROSSING_CORNER=$corner CROSSING_OUT=$out CROSSING_SKEW_LIMIT=$skew_limit \
    sta -no_init -exit scripts/crossing_report.tcl > "$out/$level.$corner.log" 2>&1
  echo $? > "$out/$level.$corner.status"
  echo "crossings: $level $corner: done in $(( $(date +%s) - start )) s"
}

# Run the sessions side by side, as many as the threads allow
threads=${THREADS:-4}
for level in $levels; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    echo "crossings: $level $corner: running"
    run_session "$level" "$corner" &
  done
done
wait

# Gather the rows and summaries, and count the sessions that failed
sessions=0
failed=0
for level in $levels; do
  for corner in $corners; do
    session=$out/$level.$corner
    sessions=$((sessions + 1))
    grep -E "^(missing input|FAIL|pass|Error)" "$session.log"
    if [ -f "$session.txt" ]; then
      cat "$session.txt" >> "$out/crossings.txt"
    fi
    if [ -f "$session.tsv" ] && [ -s "$out/crossings.tsv" ]; then
      tail -n +2 "$session.tsv" >> "$out/crossings.tsv"
    elif [ -f "$session.tsv" ]; then
      cat "$session.tsv" > "$out/crossings.tsv"
    fi
    if [ "$(cat "$session.status")" != 0 ]; then
      failed=$((failed + 1))
    fi
  done
done
touch "$out/crossings.txt" "$out/crossings.tsv"
cat "$out/crossings.txt"

# Close with the verdict
endpoints=$(grep -vc "^level" "$out/crossings.tsv")
missed=$(awk -F'\t' 'NR > 1 && $9 != "met"' "$out/crossings.tsv" | wc -l)
if [ "$failed" -eq 0 ]; then
  verdict="CROSSINGS PASS: $endpoints endpoint rows met, skew limit $skew_limit ns, sessions: $sessions"
else
  verdict="CROSSINGS FAIL: $failed of $sessions sessions failed, $missed of $endpoints endpoint rows missed, skew limit $skew_limit ns"
fi
echo "$verdict" | tee -a "$out/crossings.txt"
test "$failed" -eq 0
