#!/bin/sh
set -u
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"

# CELL MODEL OF THE CLOCK GATE
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FAIL four_state: $cells missing"
  exit 1
fi

# SOURCES
# The sensor stub is replaced by its behavioural model. Icarus skips
# concurrent assertions, which the Verilator runs check.
sources="tests/four_state_tb.sv $(ls rtl/*_pkg.sv)"
for file in rtl/*.sv; do
  case "$file" in
    rtl/*_pkg.sv | rtl/thermal_voltage_sensor.sv) ;;
    *) sources="$sources $file" ;;
  esac
done
sources="$sources models/fakeram7_256x256.sv models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv"
sources="$sources models/thermal_voltage_sensor_model.sv $cells"

# BUILD
if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$out/four_state.vvp" $sources > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "FAIL four_state: build"
  exit 1
fi

# RUN
timeout 300 vvp -n "$out/four_state.vvp" "$@" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^PASS four_state_tb" "$out/run.log"; then
  echo "FAIL four_state: exit status $status"
  exit 1
fi
