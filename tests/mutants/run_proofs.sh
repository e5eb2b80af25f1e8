#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mutants}
here=$root/tests/mutants
proof_case=${MUTANT_PROOF_CASE:-mutant}
cd "$root"

case $proof_case in
  mutant|bad) ;;
  *) echo "MUTANT_PROOF_CASE must be mutant or bad, not $proof_case"; exit 2 ;;
esac

for tool in python3 yosys sby yosys-smtbmc yices-smt2; do
  if ! command -v $tool > /dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done

failed=0

# prove NAME LABEL [TASK]
prove() {
  cp "$here/$1.sby" "$here/$1_miter.sv" "$build/$1/"
  rm -rf "$build/$1/run"
  status=0
  (cd "$build/$1" && sby -f -d run $1.sby $3) > "$build/$1/sby.log" 2>&1 || status=$?
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$build/$1/sby.log")

  if [ "$proof_case" = mutant ]; then
    if [ $status -eq 0 ] && [ "$result" = PASS ]; then
      echo "$2: proved equivalent"
    else
      echo "$2: NOT PROVED (${result:-no result}, see $build/$1/sby.log)"
      failed=1
    fi
  elif [ $status -eq 2 ] && [ "$result" = FAIL ] && [ -f "$build/$1/run/engine_0/trace.vcd" ]; then
    failure=$(sed -n '/failed assertion/{p;q;}' "$build/$1/sby.log")
    check=$(echo "$failure" | sed 's/.* at \([^:]*:[0-9]*\).*/\1/')
    step=$(echo "$failure" | sed -n 's/.* step \([0-9]*\)$/\1/p')
    echo "$2, bad case: fails with a counterexample, $check at step ${step:-0}"
  else
    echo "$2, bad case: NO COUNTEREXAMPLE (${result:-no result}, see $build/$1/sby.log)"
    failed=1
  fi
}

derive() {
  python3 tests/mutants/derive.py "$@"
}

if [ "$proof_case" = bad ]; then
  entry_pointer="(i == 14) ? 13 : i"
  product_bit=15
  saturation_mask="~20'sd32768"
  task=bad
  window_select=boundary_low
  count_bit=0
  pair_mask="2'b11"
else
  entry_pointer=i
  product_bit=7
  saturation_mask="~20'sd8"
  task=proof
  window_select=crossed_twice
  count_bit=4
  pair_mask="2'b10"
fi

# REPORT FIFO, ENTRY 14 GATE ENABLE
# Default draw mutant 6. The clock gates are modelled as enables of the flops behind them.
label="report entry 14 gate enable"
mkdir -p "$build/report"
line="      .enable     (write_buffer & (write_pointer == 4'(i))),"
mutant="      .enable     (((i == 14) ? 1'b1 : write_buffer) & (write_pointer == 4'($entry_pointer))),"
if derive rtl/prach_report.sv "$build/report/report_ref.sv" --module report_ref --enables \
     --line "$line" &&
   derive rtl/prach_report.sv "$build/report/report_mut.sv" --module report_mut --enables \
     --line "$line" --replace "$mutant"; then
  prove report "$label" $task
else
  echo "$label: RTL line not found exactly once"
  failed=1
fi

# TWIDDLE MULTIPLIER OF IFFT STAGE 2, BIT 7 OF THE IMAGINARY SUM
# Default draw mutant 11. Every stage takes the same multiplier widths, which the miter copies.
label="stage 2 twiddle sum bit 7"
mkdir -p "$build/cmul"
widths=$(sed -n '/prach_cmul #(/,/) u_multiply/p' rtl/prach_ifft_stage.sv | tr -d ' \n')
line="  assign total_im = (TOTAL_WIDTH'(high_im) <<< 8) + TOTAL_WIDTH'(low_im) + TOTAL_WIDTH'(2 ** 14);"
mutant="  assign total_im = (((TOTAL_WIDTH'(high_im) <<< 8) + TOTAL_WIDTH'(low_im)) ^ TOTAL_WIDTH'(2 ** $product_bit)) + TOTAL_WIDTH'(2 ** 14);"
if [ "$widths" != "prach_cmul#(.DATA_WIDTH(17),.COEFFICIENT_WIDTH(17),.PRODUCT_WIDTH(17))u_multiply(" ]; then
  echo "$label: the stage's multiplier widths differ from the miter's"
  failed=1
elif derive rtl/prach_cmul.sv "$build/cmul/cmul_ref.sv" --module cmul_ref --line "$line" &&
     derive rtl/prach_cmul.sv "$build/cmul/cmul_mut.sv" --module cmul_mut --line "$line" \
       --replace "$mutant"; then
  prove cmul "$label"
else
  echo "$label: RTL line not found exactly once"
  failed=1
fi

# CANCELLER SATURATION, BIT 3 OF THE SECOND ANTENNA'S REAL DIFFERENCE
# Seed-1 draw mutant 28. The whole canceller is too slow for the solver, so the proof takes
# the always_comb block that holds the line, copied from the RTL into a module of its own.
# The block's results feed only the write data register, so equal results for every input
# leave the canceller unchanged.
label="canceller saturation bit 3"
mkdir -p "$build/saturation"
line="      end else if (difference_re[a] < -20'sd32768) begin"
mutant="      end else if (((a == 1) ? (difference_re[a] & $saturation_mask) : difference_re[a]) < -20'sd32768) begin"
block="--block-inputs difference_re,difference_im --block-outputs result_re,result_im"
if derive rtl/prach_canceller.sv "$build/saturation/saturation_ref.sv" \
     --module saturation_ref --line "$line" $block &&
   derive rtl/prach_canceller.sv "$build/saturation/saturation_mut.sv" \
     --module saturation_mut --line "$line" --replace "$mutant" $block; then
  prove saturation "$label"
else
  echo "$label: RTL line not found exactly once"
  failed=1
fi

# WINDOW MAP, BIT 2 OF THE BOUND AFTER TWO CROSSINGS
# Seed-5 draw mutant 12. The miter takes the legal Ncs values of the configuration, which the
# ingest's check must accept and no other.
label="window map bound bit 2"
mkdir -p "$build/window"
accepted=$(grep "ncs_legal = 1'b1" rtl/prach_ingest.sv | grep -o "7'd[0-9]*" | tr '\n' ' ')
assumed=$(sed -n '/function automatic logic legal/,/endfunction/p' "$here/window_miter.sv" |
  grep -o "7'd[0-9]*" | tr '\n' ' ')
line="  assign bound_next = crossed_twice ? bound_after + {2'b0, span}"
mutant="  assign bound_next = $window_select ? {bound_after[8:3], 1'b0, bound_after[1:0]} + {2'b0, span}"
if [ -z "$accepted" ] || [ "$accepted" != "$assumed" ]; then
  echo "$label: the ingest accepts other Ncs values than the miter's"
  failed=1
elif derive rtl/prach_window_map.sv "$build/window/window_ref.sv" --module window_ref \
       --line "$line" &&
     derive rtl/prach_window_map.sv "$build/window/window_mut.sv" --module window_mut \
       --line "$line" --replace "$mutant"; then
  prove window "$label" $task
else
  echo "$label: RTL line not found exactly once"
  failed=1
fi

# THRESHOLD MULTIPLY COUNTER, BIT 4 OF THE DECREMENT
# Seed-2 draw mutant 110. The proof takes the counter's block and the product block that reads
# it, copied from the RTL, rather than the whole peak picker, whose start depends on state
# that both copies would need to hold equal. Any other line of the picker may read the count
# only as a compare with zero.
label="multiply count bit 4"
mkdir -p "$build/multiply"
line="      multiply_count <= multiply_count - 5'd1;"
mutant="      multiply_count <= (multiply_count - 5'd1) ^ 5'd$((1 << count_bit));"
block="--block-inputs gated_clk,rst,start,scale,mean
  --block-outputs multiply_count,product_high,product_low --block-locals partial"
product="      product_high <= partial[24:1];"
partial="  assign partial = {1'b0, product_high} + (product_low[0] ? {1'b0, mean} : 25'd0);"
if derive rtl/prach_peak.sv "$build/multiply/multiply_ref.sv" --module multiply_ref \
     --line "$line" --also "$product" --also "$partial" $block \
     --confined multiply_count --allow "multiply_count == 5'd0" --allow "multiply_count != 5'd0" &&
   derive rtl/prach_peak.sv "$build/multiply/multiply_mut.sv" --module multiply_mut \
     --line "$line" --replace "$mutant" --also "$product" --also "$partial" $block; then
  prove multiply "$label"
else
  echo "$label: RTL lines not found exactly once, or the count read elsewhere"
  failed=1
fi

# CANCELLER ISSUE PAIR, BIT 1 OUT OF THE RESET BRANCH
# Seed-2 draw mutant 23. The mutant inverts bit 1 of the value that the block's if (rst) gives
# the pair when rst is low, so the copy is made from the whole block, which holds every
# reader of the pair.
label="canceller issue pair bit 1"
mkdir -p "$build/pair"
cp rtl/prach_pkg.sv "$build/pair/"
anchor="        issue_pair <= issue_pair + 2'd1;"
line="    if (rst) begin"
block="--localparams --block-inputs unit_clk,rst,start --block-outputs issuing,step,issue_pair"
if derive rtl/prach_canceller.sv "$build/pair/pair_ref.sv" --module pair_ref \
     --within "$anchor" --line "$line" $block --confined issue_pair &&
   derive rtl/prach_canceller.sv "$build/pair/pair_mut.sv" --module pair_mut \
     --within "$anchor" --line "$line" $block --invert-else "issue_pair:$pair_mask"; then
  prove pair "$label" $task
else
  echo "$label: RTL line not found exactly once in its block, or the pair read elsewhere"
  failed=1
fi

exit $failed
