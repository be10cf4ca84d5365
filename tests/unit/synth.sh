#!/usr/bin/env bash
# Quick cell counts of the link and periphery units

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_SYNTH_DIR:-$root/build/periphery/synth}
nldm=/opt/orfs/flow/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# unpack the RVT slow-corner libraries once
sequential=$nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
libraries="-liberty $sequential"
for name in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  [ -f "$out/lib/$name.lib" ] || zcat "$nldm/asap7sc7p5t_$name.lib.gz" > "$out/lib/$name.lib"
  libraries="$libraries -liberty $out/lib/$name.lib"
done

sources="rtl/atomic_engine_pkg.sv rtl/clock_gate.sv rtl/bit_synchronizer.sv rtl/flit_fifo.sv rtl/chi_receive_channel.sv rtl/chi_receiver.sv rtl/chi_transmit_channel.sv rtl/chi_transmitter.sv rtl/apb_registers.sv rtl/memory_bist.sv"
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

cd "$root"
for top in ${*:-chi_receiver chi_transmitter apb_registers memory_bist}; do
  echo "== $top: synthesis"
  # The clock gate cell comes from Liberty as a black box; assertions are dropped.
  yosys -q -l "$out/$top.log" -p "
    read_liberty -lib $sequential
    read_slang --top $top $sources
    hierarchy -check -top $top
    synth -top $top -flatten
    delete t:\$check
    opt_clean -purge
    dfflibmap -liberty $sequential $dont_use
    abc $libraries -D 1111 $dont_use
    opt_clean -purge
    write_verilog -noattr $out/$top.v
    tee -q -o $out/$top.stat stat $libraries
  " > /dev/null
  grep -E "cells$|DFF|ICG|Chip area" "$out/$top.stat"
done
