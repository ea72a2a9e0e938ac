#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a kannur_csb layout
# ============================================================================

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell
database=$root/build/flow/results/asap7/kannur_csb/full/6_final.odb
cut_chain=""
reset_cycles=""
state=""
started=$SECONDS

usage() {
  echo "usage: $0 [--cut-link CHAIN] [--reset-cycles N] [--shift-state FILE] [DATABASE]" >&2
  exit 2
}

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --cut-link)
      [ $# -ge 2 ] && [[ "$2" =~ ^([0-9]|1[0-5])$ ]] || usage
      cut_chain=$2
      shift 2
      ;;
    --reset-cycles)
      [ $# -ge 2 ] && [[ "$2" =~ ^[0-9]+$ ]] || usage
      reset_cycles=$2
      shift 2
      ;;
    --shift-state)
      [ $# -ge 2 ] || usage
      state=$(cd "$(dirname "$2")" 2> /dev/null && pwd)/$(basename "$2")
      [ -f "$state" ] || fail "missing shift state $2"
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      database=$1
      shift
      ;;
  esac
done

# ============================================================================
# Inputs and tools
# ============================================================================

for tool in make openroad verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -f "$flow_home/Makefile" ] || fail "missing OpenROAD-flow-scripts at $flow_home"
[ -d "$models" ] || fail "missing cell models in $models"
[ -f "$database" ] || fail "missing database $database"
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")

mapfile -t rtl < <(cd "$root" && python3 -c \
  'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"

work=$root/build/scan-$(basename "$database" .odb)${cut_chain:+-cut$cut_chain}
work=$work${reset_cycles:+-reset$reset_cycles}${state:+-$(basename "$state" .state)}
rm -rf "$work"
mkdir -p "$work"
cd "$root" || exit 1
echo "scan_shift: $database, work in $work"

# ============================================================================
# Netlist
# ============================================================================

# The layout is copied first, because a flow run may rewrite it meanwhile.
cp "$database" "$work/layout.odb" || fail "cannot copy $database"

# The flow's configuration requires the RTL list even for a plain 'run'. The
# outer make's flags are dropped, so that its command-line settings never
# reach the flow.
netlist=$work/netlist.v
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL timeout 900 \
  make --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work/orfs" FLOW_VARIANT=scan NUM_CORES=4 \
    VERILOG_FILES="${rtl[*]/#/$root/}" \
    run RUN_SCRIPT="$root/tests/scan/write_netlist.tcl" RUN_LOG_NAME_STEM=write_netlist \
    SCAN_DB="$work/layout.odb" SCAN_NETLIST="$netlist" > "$work/netlist.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -s "$netlist" ]; then
  tail -n 20 "$work/netlist.log" >&2
  fail "netlist not written (status $status), see $work/netlist.log"
fi

# ============================================================================
# Chains
# ============================================================================

if ! timeout 300 python3 tests/scan/scan_chains.py trace "$netlist" --out "$work/chains.json" \
       --plusargs "$work/plusargs"; then
  fail "chains of the layout cannot be traced"
fi

simulated=$netlist
broken=0
if [ -n "$cut_chain" ]; then
  simulated=$work/netlist_cut.v
  timeout 300 python3 tests/scan/scan_chains.py cut "$netlist" --chain "$cut_chain" --out "$simulated" \
    || fail "link of chain $cut_chain not cut"

  # The copy is traced as well, and every chain must match the layout's.
  echo "scan_shift: chains of the simulated netlist"
  timeout 300 python3 tests/scan/scan_chains.py trace "$simulated" --out "$work/chains_simulated.json"
  if ! cmp -s "$work/chains.json" "$work/chains_simulated.json"; then
    echo "scan_shift: the simulated netlist has other chains than the layout"
    broken=1
  fi
fi

mapfile -t plusargs < "$work/plusargs"
[ "${#plusargs[@]}" -eq 16 ] || fail "chain lengths not read from $work/plusargs"

# Run options
[ -z "$reset_cycles" ] || plusargs+=("+reset_cycles=$reset_cycles")
if [ -n "$state" ]; then
  timeout 300 python3 tests/scan/scan_chains.py state "$simulated" --state "$state" --out "$work/shift_state" \
    || fail "shift state $state not placed in the chains"
  plusargs+=("+shift_state=$work/shift_state")
fi

# ============================================================================
# Build
# ============================================================================

timeout 300 python3 tests/scan/scan_chains.py cells "$simulated" --models "$models" --out "$work/cells.v" \
  || fail "cell models not written"

timeout 1800 verilator --binary --timing -j "${SCAN_JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module kannur_csb_scan_tb --Mdir "$work/obj" -o scan_sim \
  tests/scan/asap7_udp.v "$work/cells.v" sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v \
  "$simulated" tests/scan/kannur_csb_scan_tb.sv > "$work/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || [ ! -x "$work/obj/scan_sim" ]; then
  grep -E '^%Error' "$work/build.log" | head -n 20 >&2
  fail "Verilator build failed (status $status), see $work/build.log"
fi

# ============================================================================
# Shift
# ============================================================================

timeout 600 "$work/obj/scan_sim" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
grep -E '^(chain|shift state|after shift|SCAN)' "$work/run.log"
echo "scan_shift: $((SECONDS - started)) s"
if [ "$status" -ne 0 ]; then
  tail -n 20 "$work/run.log" >&2
  fail "simulation ended with status $status, see $work/run.log"
fi
grep -q '^SCAN PASS$' "$work/run.log" || exit 1
if [ "$broken" -ne 0 ]; then
  echo "SCAN FAIL  the simulated netlist has other chains than the layout"
  exit 1
fi
exit 0
