#!/bin/bash
# Runs every testbench run of design.json with a VCD and records or compares its port trace.
set -euo pipefail
action=$1
out=$2
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
failed=0
while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    vcd="$out/$name.vcd"
    # shellcheck disable=SC2086
    "$out/sim" $plusargs +period_ns=$period +vcd=$vcd > "$out/$name.log" 2>&1 || true
    grep -v '^- ' "$out/$name.log" | tail -1 | grep -q "^BENCH PASS" || { echo "$name: the run did not pass"; failed=1; continue; }
    if [ "$action" = record ]; then
        python3 tests/port_trace.py record --vcd "$vcd" --trace "tests/cases/traces/$name.trace.gz" \
            --note "run $plusargs on commit $(git rev-parse --short HEAD)"
    else
        echo -n "$name: "
        python3 tests/port_trace.py compare --vcd "$vcd" --trace "tests/cases/traces/$name.trace.gz" || failed=1
    fi
    rm -f "$vcd"
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "$action" = record ] && [ $failed = 0 ]; then
    printf 'commit %s\n' "$(git rev-parse HEAD)" > tests/cases/traces/REFERENCE
fi
exit $failed
