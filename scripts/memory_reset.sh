#!/usr/bin/env bash
# Reset of the registers in front of the SRAMs, on the RTL or on a netlist
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL memory reset: $*"
  exit 1
}

source=${1:-}
top=${MEMORY_RESET_TOP:-dds_line}
macros=${MEMORY_RESET_MACROS:-4}
enable_register=${MEMORY_RESET_ENABLE:-u_reset_sync\.memory_run}
out=${TARGETS_DIR:-build/targets}/memory_reset
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2}
[ -n "$source" ] || fail "give rtl, a SystemVerilog file or a netlist"
command -v yosys > /dev/null || fail "yosys is not on PATH"
rm -rf "$out"
mkdir -p "$out"

# Kit cells and SRAMs as black boxes
script=$out/read.ys
: > "$script"
for lib in "$platform"/lib/sg13g2_stdcell_typ_1p20V_25C.lib "$platform"/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib; do
  [ -r "$lib" ] || fail "cannot read $lib"
  echo "read_liberty -lib $lib" >> "$script"
done

if [ "$source" = rtl ]; then
  files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") ||
    fail "cannot read design.json"
  echo "read_slang -D SYNTHESIS --ignore-assertions --top $top -I rtl $files" >> "$script"
  echo "hierarchy -check -top $top" >> "$script"
  echo "proc" >> "$script"
elif [[ $source == *.sv && -r $source ]]; then
  echo "read_slang -D SYNTHESIS --ignore-assertions --top $top $source" >> "$script"
  echo "hierarchy -check -top $top" >> "$script"
  echo "proc" >> "$script"
elif [[ $source == *.odb && -r $source ]]; then
  command -v openroad > /dev/null || fail "openroad is not on PATH"
  echo "read_db $source; write_verilog $out/netlist.v" > "$out/write_netlist.tcl"
  openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "cannot write a netlist from $source, see $out/write_netlist.log"
  echo "read_verilog $out/netlist.v" >> "$script"
  echo "hierarchy -check -top $top" >> "$script"
elif [ -r "$source" ]; then
  echo "read_verilog $source" >> "$script"
  echo "hierarchy -check -top $top" >> "$script"
else
  fail "cannot read $source"
fi
echo "flatten" >> "$script"
echo "opt_clean" >> "$script"
echo "write_json $out/netlist.json" >> "$script"

echo "source: $source"
yosys -q -l "$out/yosys.log" -s "$script" > /dev/null 2>&1 || fail "yosys stopped, see $out/yosys.log"
python3 scripts/memory_reset.py "$out/netlist.json" --top "$top" --expect-macros "$macros" \
  --enable-register "$enable_register" ${MEMORY_RESET_VERBOSE:+--verbose}
