#!/usr/bin/env bash
# ============================================================================
# run_proof.sh : frame count proof tasks on one RTL folder
# ============================================================================
set -u

# Exit 0 when every task passes, 1 when one fails or its induction fails
# with a named assertion, 2 when a task cannot be judged
rtl=$1
work=$2
shift 2
here=$(dirname "$0")

for tool in sby yosys z3; do
    command -v $tool > /dev/null || { echo "frame count proof: $tool not found"; exit 2; }
done
rm -rf "$work" && mkdir -p "$work"
cp "$here/frame_count.sby" "$here/caf_frame_count_fv.sv" "$work/" || exit 2
for file in caf_ingress.sv caf_pfb.sv caf_fft8.sv; do
    cp "$rtl/$file" "$work/" || exit 2
done

# Tasks one after another, since they share the folder's status file
worst=0
for task in "$@"; do
    log=$work/$task.log
    start=$(date +%s)
    (cd "$work" && timeout 120 sby -f frame_count.sby "$task") > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    result=$(grep -oE '\] DONE \([A-Z]+, rc=[0-9]+\)' "$log" | tail -n 1 | sed 's/^\] //')
    findings=$(grep -E 'summary: +(failed assertion|reached cover|unreached cover|caf_frame_count_fv\.)' "$log" \
               | sed -E 's/^.*summary: +//; s/ at [^ ]+\.sv:[0-9.-]+//')

    if [ $status -eq 0 ] && [ "$result" = "DONE (PASS, rc=0)" ]; then
        echo "frame count proof $task: PASS in $seconds s"
    elif { [ $status -eq 2 ] || [ $status -eq 4 ]; } && [ -n "$findings" ]; then
        echo "frame count proof $task: ${result:-no result} in $seconds s"
        [ $worst -lt 1 ] && worst=1
    else
        echo "frame count proof $task: cannot be judged (exit $status, ${result:-no result}), see $log"
        worst=2
    fi
    if [ -n "$findings" ]; then
        echo "$findings" | sed "s/^/frame count proof $task:   /"
    fi
done
exit $worst
