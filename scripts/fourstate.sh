#!/usr/bin/env bash
# ============================================================================
# fourstate.sh  Four-state simulation of kannur_csb under Icarus
# ============================================================================
#
# Usage: scripts/fourstate.sh [--no-core-reset]
# Exits 0 only when the run prints FOURSTATE PASS. --no-core-reset builds the
# negative case, which leaves rst_core_n high and must fail.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/fourstate
defines=()

case "${1:-}" in
  "")
    ;;
  --no-core-reset)
    defines+=(-DFOURSTATE_NO_CORE_RESET)
    work=$root/build/fourstate-no-core-reset
    ;;
  *)
    echo "usage: $0 [--no-core-reset]" >&2
    exit 2
    ;;
esac

# The ICG cells behind csb_clock_gate take their model from the installed kit.
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_model" ]; then
  echo "fourstate: missing cell model $cell_model" >&2
  exit 1
fi

mapfile -t rtl < <(cd "$root" && python3 -c \
  'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "fourstate: no RTL files in design.json" >&2
  exit 1
fi

mkdir -p "$work"
cd "$root" || exit 1

# Yosys reads the RTL as synthesis does and writes it out as plain Verilog,
# which Icarus simulates with four states. Icarus itself does not take every
# SystemVerilog construct of the RTL.
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
{
  echo "read_liberty -lib $cell_lib"
  echo "read_verilog -lib sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v"
  echo "read_slang --keep-hierarchy --compat=vcs --ignore-assertions --top kannur_csb ${rtl[*]}"
  echo "hierarchy -top kannur_csb"
  echo "proc"
  echo "bwmuxmap"
  echo "bmuxmap"
  echo "demuxmap"
  echo "opt_clean"
  echo "write_verilog -noattr $work/kannur_csb_rtl.v"
} > "$work/read_rtl.ys"
if ! TMPDIR=/tmp yosys -q -s "$work/read_rtl.ys" > "$work/yosys.log" 2>&1; then
  cat "$work/yosys.log" >&2
  echo "fourstate: yosys could not read the RTL" >&2
  exit 1
fi

# Build
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s kannur_csb_fourstate_tb "${defines[@]}" \
       "$cell_model" sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v "$work/kannur_csb_rtl.v" \
       tests/fourstate/kannur_csb_fourstate_tb.sv > "$work/build.log" 2>&1; then
  cat "$work/build.log" >&2
  echo "fourstate: build failed" >&2
  exit 1
fi

# Run
timeout 900 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
tail -n 20 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "fourstate: simulation ended with status $status" >&2
  exit 1
fi
if ! grep -q "^FOURSTATE PASS" "$work/run.log"; then
  echo "fourstate: unknown control outputs after reset, see $work/run.log" >&2
  exit 1
fi
exit 0
