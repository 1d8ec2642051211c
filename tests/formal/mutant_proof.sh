#!/bin/sh
# Buddy allocator mutant proof
set -e
line=$1
old=$2
new=$3
out=build/formal

# Make the mutant
tests/formal/make_mutant.sh rtl/buddy_allocator.sv $out/buddy_allocator_mutant.sv "$line" "$old" "$new"

# Build the flattened miter, without and with the lemmas
for variant in plain lemmas; do
  defines=""
  suffix=""
  if [ $variant = lemmas ]; then
    defines="-D LEMMAS"
    suffix="_lemmas"
  fi
  echo "mutant_proof: building the miter ($variant)"
  yosys -q -l $out/miter$suffix.log -p "
    read_slang $defines -I tests/formal rtl/rebuild_pkg.sv rtl/clock_gate.sv tests/formal/cell_models.sv rtl/link_ram.sv rtl/buddy_allocator.sv $out/buddy_allocator_mutant.sv tests/formal/mutant_miter.sv --top mutant_miter
    hierarchy -top mutant_miter
    proc
    flatten
    dffunmap
    opt_clean
    write_rtlil $out/mutant_miter${suffix}_gated.il"
  python3 tests/formal/gate_to_enable.py $out/mutant_miter${suffix}_gated.il $out/mutant_miter$suffix.il
done

# Check from reset
echo "mutant_proof: bounded check from reset"
if ! sby -f -d $out/proof_bmc tests/formal/mutant_proof.sby bmc > $out/proof_bmc.log 2>&1; then
  grep -E "summary|DONE" $out/proof_bmc.log | sed 's/^/mutant_proof: /'
  if grep -q "DONE (FAIL" $out/proof_bmc.log; then
    echo "mutant_proof: FAIL the outputs differ, trace in $out/proof_bmc/engine_0/trace.vcd"
  else
    echo "mutant_proof: FAIL the bounded check did not finish"
  fi
  exit 1
fi
grep -E "DONE" $out/proof_bmc.log | sed 's/^/mutant_proof: /'

# Prove by induction
echo "mutant_proof: induction"
if sby -f -d $out/proof_induction tests/formal/mutant_proof.sby prove > $out/proof_induction.log 2>&1; then
  echo "mutant_proof: PASS the outputs are proven equal"
  exit 0
fi
grep -E "failed assertion|DONE" $out/proof_induction.log | sed 's/^/mutant_proof: /'
echo "mutant_proof: FAIL undecided, the induction does not close"
exit 1
