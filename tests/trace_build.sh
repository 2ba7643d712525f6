#!/bin/bash
# Builds the trace harness from the current RTL and the testbench of the reference commit.
set -euo pipefail
out=$1
reference=$(sed -n 's/^commit //p' tests/cases/traces/REFERENCE 2>/dev/null || true)
rm -rf "$out" && mkdir -p "$out/tb"

# TESTBENCH FILES
tb_files=()
while read -r file; do
    [ -n "$file" ] || continue
    if [ -n "$reference" ]; then
        git show "$reference:$file" > "$out/tb/$(basename "$file")"
    else
        cp "$file" "$out/tb/$(basename "$file")"
    fi
    tb_files+=("$out/tb/$(basename "$file")")
done < <(if [ -n "$reference" ]; then git show "$reference:tb/files.f"; else cat tb/files.f; fi)

# BUILD
verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial 0 --x-assign 0 -j 8 --Mdir "$out/obj" --top-module trace_top -o sim \
    tests/icg_model.sv tests/tie_model.sv $(cat rtl/files.f) macros/fakeregfile_128x64.v macros/fakeram_256x64.v \
    "${tb_files[@]}" tests/trace_top.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
cp "$out/obj/sim" "$out/sim"
