#!/bin/bash
# Scan shift simulation of the layout's netlist, every chain at its reported length
set -u

def_file=${DEF_FILE:-build/flow/results/ihp-sg13g2/yasp_chip/base/6_final.def}
chain_report=${CHAIN_REPORT:-build/flow/reports/ihp-sg13g2/yasp_chip/base/scan_chains.rpt}
work=${WORK_DIR:-build/checks/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
here=$(dirname "$0")

fail() {
  echo "FAIL: scan shift: $*"
  exit 1
}

for file in "$def_file" "$chain_report"; do
  [ -r "$file" ] || fail "cannot read $file"
done
rm -rf "$work"
mkdir -p "$work"

# Shift lengths from the report. A chain takes one cycle per flop, and one
# more for each run of falling-edge flops inside it. Such a run takes the
# bit half a cycle early, but the lockup latches on either side of it each
# hold it for one more cycle. A run right behind scan_in adds nothing.
lengths=$(awk '
  NR == 1 && $0 != "chain flops lockups trees" { exit 1 }
  NR > 1 && !listing && NF == 0 { listing = 1; next }
  NR > 1 && !listing { if ($1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/) exit 1; flops[$1] = $2; chains++ }
  listing && $0 == "chain flop tree edge" { next }
  listing && NF == 4 {
    count[$1]++
    if ($3 " " $4 != run[$1]) {
      if ($4 == "fall" && run[$1] != "") extra[$1]++
      run[$1] = $3 " " $4
    }
  }
  END {
    for (chain = 0; chain < chains; chain++) {
      if (count[chain] != flops[chain]) exit 1
      printf "+length%d=%d ", chain, flops[chain] + extra[chain]
      printf "chain %d: %d flops, %d falling-edge runs inside\n", chain, flops[chain], extra[chain] > "/dev/stderr"
    }
  }' "$chain_report" 2> "$work/chains.txt") || fail "unreadable chain report $chain_report"
[ "$(wc -w <<< "$lengths")" -eq 4 ] || fail "$chain_report lists $(wc -w <<< "$lengths") chains, not 4"
cat "$work/chains.txt"

# netlist of the layout
cat > "$work/netlist.tcl" <<TCL
foreach lef {$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef
             $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
             $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef} {
  read_lef \$lef
}
read_def $def_file

# A net named like an instance is refused by the simulator, so it gets a suffix.
set block [ord::get_db_block]
foreach net [\$block getNets] {
  if {[\$block findInst [\$net getName]] ne "NULL"} {
    \$net rename "[\$net getName]_net"
  }
}
write_verilog $work/netlist.v
TCL
timeout 600 openroad -no_init -exit "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || fail "no netlist from $def_file, see $work/netlist.log"

# Cell models come from the Liberty functions. The clock gate has none and
# the lockup latch needs a delay, so both come from our own file, and the
# SRAMs are empty boxes, which shifting never reads.
timeout 300 yosys -q -l "$work/cells.log" -p "
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  delete sg13g2_dllrq_1
  write_verilog -noattr $work/cells.v" > /dev/null 2>&1 || fail "no cell models, see $work/cells.log"
timeout 300 yosys -q -p "
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $work/macros.v" > "$work/macros.log" 2>&1 || fail "no SRAM boxes"

# Pad ring filler and corner cells have no pins and no logic.
grep -oE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' "$work/netlist.v" | awk '{ print $1 }' | sort -u > "$work/empty_cells.txt"
while read -r cell; do
  grep -q "^module $cell(" "$work/cells.v" || echo "module $cell; endmodule"
done < "$work/empty_cells.txt" > "$work/empty_cells.v"

timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_shift_tb -Mdir "$work/obj" -CFLAGS -O1 \
  "$here/scan_shift_sim_tb.sv" "$here/scan_shift_sim_cells.v" "$work/cells.v" "$work/macros.v" \
  "$work/empty_cells.v" "$work/netlist.v" > "$work/build.log" 2>&1 \
  || fail "the netlist does not build, see $work/build.log"

timeout 900 "$work/obj/Vscan_shift_tb" $lengths > "$work/run.log" 2>&1
status=$?
grep -E '^(chain|PASS|FAIL)' "$work/run.log"
if [ $status -ne 0 ] || ! grep -q '^PASS: scan shift' "$work/run.log"; then
  grep -q '^FAIL' "$work/run.log" || fail "the simulation ended with exit $status, see $work/run.log"
  exit 1
fi
