#!/usr/bin/env bash
# usage: unit_sim.sh mf|ring WORK SOURCE...
set -euo pipefail
unit=$1
work=$2
shift 2
test $# -gt 0 || { echo "unit_sim: no RTL sources given"; exit 1; }
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || { echo "unit_sim: $tool not found"; exit 1; }
done
test -n "${PDK_ROOT:-}" || { echo "unit_sim: PDK_ROOT is not set"; exit 1; }
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(cd "$(dirname "$0")" && pwd)
export TMPDIR=/tmp
mkdir -p "$work"
rm -f "$work"/*.v "$work"/*.svh "$work"/*.vvp "$work"/*.log "$work"/*.ys "$work"/ring_unit.sv

case $unit in
  mf)
    top=eq_mf
    bench=$here/../tb/mf/eq_mf_tb.sv
    bench_top=eq_mf_tb
    sources="$*"
    ;;
  ring)
    top=ring_unit
    bench=$here/../tb/ring/eq_ring_tb.sv
    bench_top=eq_ring_tb
    python3 "$here/ring_unit.py" wrapper --out "$work/ring_unit.sv" "$@" || { echo "unit_sim: no ring unit"; exit 1; }
    sources="$work/ring_unit.sv $*"
    ;;
  *)
    echo "unit_sim: unknown unit $unit"
    exit 1
    ;;
esac

# plain verilog of the rtl, flattened, as for the reset simulation
{
  printf 'read_liberty -lib %s\n' "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  printf 'read_liberty -lib %s\n' "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
  printf 'read_slang --top %s %s\n' "$top" "$sources"
  printf 'hierarchy -check -top %s\n' "$top"
  printf 'proc\n'
  printf 'bwmuxmap\n'
  printf 'write_verilog -noattr %s\n' "$work/${top}_rtl.v"
} > "$work/rtl.ys"
yosys -q -l "$work/rtl.log" -s "$work/rtl.ys" > /dev/null 2>&1 || { tail -20 "$work/rtl.log"; echo "unit_sim: yosys failed"; exit 1; }

# the ring bench forces registers by their names in that netlist
if [ "$unit" = ring ]; then
  python3 "$here/ring_unit.py" registers --out "$work/ring_registers.svh" "$work/${top}_rtl.v" || { echo "unit_sim: no register list"; exit 1; }
fi

sram=$kit/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -I "$work" -s "$bench_top" -o "$work/sim.vvp" \
  "$bench" "$work/${top}_rtl.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  > "$work/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$work/compile.log" | tail -20; echo "unit_sim: compile failed"; exit 1; }

status=0
timeout 300 vvp -n "$work/sim.vvp" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || grep -q FAIL "$work/run.log" || ! grep -q "^UNIT SIM PASS" "$work/run.log"; then
  echo "unit_sim: $unit failed (exit $status)"
  exit 1
fi
