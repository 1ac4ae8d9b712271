#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

TESTS="enable_0_1 enable_2_3"
status=0

build() {
  verilator --binary --timing -Wno-fatal -j 4 -f "$1" tests/bench/dcb_column_tb.sv \
    --top-module dcb_column_tb -Mdir "$2" > "$2/build.log" 2>&1
}

# Runs every test of one build and lists the passing ones in its passed file.
run_all() {
  for test in $TESTS; do
    start=$(date +%s.%N)
    "$1/Vdcb_column_tb" +test="$test" +period_ns=7.272 > "$1/$test.log" 2>&1
    end=$(date +%s.%N)
    last=$(grep -E '^(BENCH|events )' "$1/$test.log" | tail -n 1)
    echo "$1 $test: $last ($(echo "$end - $start" | bc) s)"
    [ "$last" = "BENCH PASS" ] && echo "$test" >> "$1/passed"
  done
}

# UNCHANGED RTL
dir=build/column
mkdir -p $dir && rm -f $dir/passed
build tb/files.f $dir || { echo "build failed: $dir/build.log"; exit 1; }
run_all $dir
[ "$(cat $dir/passed 2>/dev/null | wc -l)" -eq 2 ] || status=1

# ENABLE COPY STUCK AT 1
# Scratch copies of dcol_group, dcol and dcb; only the named group of the
# named double column gets the stuck copy.
for case in "2 4" "0 0" "3 7"; do
  set -- $case
  dir=build/column_stuck_d$1_g$2
  mkdir -p $dir && rm -f $dir/passed
  sed -e "s/^  parameter int HIT_SLOTS = 2\$/  parameter bit STUCK_ENABLE = 1'b0,\n&/" \
      -e "s/enable_copy  <= 1'b0;/enable_copy  <= STUCK_ENABLE;/" \
      -e "s/enable_copy  <= enable;/enable_copy  <= enable | STUCK_ENABLE;/" \
      rtl/dcol_group.sv > $dir/dcol_group.sv
  sed -e "s/^  parameter int HIT_SLOTS = 2 /  parameter int STUCK_GROUP = -1,\n&/" \
      -e "s/\.HIT_SLOTS (HIT_SLOTS)/.STUCK_ENABLE (group == STUCK_GROUP),\n      &/" \
      rtl/dcol.sv > $dir/dcol.sv
  sed -e "s/^  dcol u_dcol$1 (/  dcol #(.STUCK_GROUP ($2)) u_dcol$1 (/" rtl/dcb.sv > $dir/dcb.sv
  sed -e "s#^rtl/\(dcb\|dcol\|dcol_group\)\.sv\$#$dir/\1.sv#" tb/files.f > $dir/files.f
  if [ "$(grep -c STUCK_ENABLE $dir/dcol_group.sv)" -ne 3 ] || [ "$(grep -c STUCK_GROUP $dir/dcol.sv)" -ne 2 ] \
     || [ "$(grep -c STUCK_GROUP $dir/dcb.sv)" -ne 1 ] || [ "$(grep -c "^$dir/" $dir/files.f)" -ne 3 ]; then
    echo "$dir: the stuck enable was not applied"
    status=1
    continue
  fi
  build $dir/files.f $dir || { echo "build failed: $dir/build.log"; status=1; continue; }
  run_all $dir
  [ "$(cat $dir/passed 2>/dev/null | wc -l)" -lt 2 ] || { echo "$dir: not caught"; status=1; }
done

exit $status
