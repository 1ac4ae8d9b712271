#!/bin/sh
set -u
cd "$(dirname "$0")/../.."

OUT=${1:-build/bench_faults}
RUNS="workload latency overflow backpressure masks wrap ready reset_core reset_bx reset_ring reset_min reset_xfer"
status=0

build() {
  verilator --binary --timing -Wno-fatal -j 4 -f "$1/files.f" --top-module dcb_tb -Mdir "$1/obj" \
    > "$1/build.log" 2>&1
}

# Prints the last BENCH line of one run.
run() {
  "$1/obj/Vdcb_tb" +test="$2" +period_ns=7.272 > "$1/$2.log" 2>&1
  grep -E '^BENCH (PASS|FAIL)' "$1/$2.log" | tail -n 1
}

# UNCHANGED RTL
dir=$OUT/rtl
mkdir -p "$dir"
cp tb/files.f "$dir/files.f"
if build "$dir"; then
  for test in $RUNS; do
    last=$(run "$dir" "$test")
    echo "rtl $test: ${last:-no BENCH line}"
    [ "$last" = "BENCH PASS" ] || status=1
  done
else
  echo "rtl: build failed, $dir/build.log"
  status=1
fi

# FAULTY COPIES
# Scratch copies of dcol_group, dcol_end, dcol and dcb take parameters that
# reach one group or the column end, and dcb sets them on one double column.
# Each sed is counted, so that a change in the RTL that it no longer matches
# fails here instead of building an unchanged copy.
copy() {
  sed -e "s/^  parameter int HIT_SLOTS = 2\$/  parameter bit STUCK_ENABLE = 1'b0,\n  parameter logic [15:0] IGNORED_MASK = '0,\n&/" \
      -e "s/enable_copy  <= 1'b0;/enable_copy  <= STUCK_ENABLE;/" \
      -e "s/enable_copy  <= enable;/enable_copy  <= enable | STUCK_ENABLE;/" \
      -e "s/(mask\[2\*row +: 2\])/(mask[2*row +: 2] \& ~IGNORED_MASK[2*row +: 2])/" \
      rtl/dcol_group.sv > "$1/dcol_group.sv"
  sed -e "s/^module dcol_end (/module dcol_end #(\n  parameter bit READY_STUCK = 1'b0\n) (/" \
      -e "s/^        trig_ready <= 1'b0;/        trig_ready <= READY_STUCK;/" \
      rtl/dcol_end.sv > "$1/dcol_end.sv"
  sed -e "s/^  parameter int HIT_SLOTS = 2 /  parameter int FAULT_GROUP = -1,\n  parameter bit STUCK_ENABLE = 1'b0,\n  parameter logic [15:0] IGNORED_MASK = '0,\n  parameter bit READY_STUCK = 1'b0,\n&/" \
      -e "s/\.HIT_SLOTS (HIT_SLOTS)/.STUCK_ENABLE (STUCK_ENABLE \&\& group == FAULT_GROUP),\n      .IGNORED_MASK (group == FAULT_GROUP ? IGNORED_MASK : 16'd0),\n      &/" \
      -e "s/^  dcol_end u_end (/  dcol_end #(.READY_STUCK (READY_STUCK)) u_end (/" \
      rtl/dcol.sv > "$1/dcol.sv"
  sed -e "s/^  dcol u_dcol$2 (/  dcol #($3) u_dcol$2 (/" rtl/dcb.sv > "$1/dcb.sv"
  sed -e "s#^rtl/\(dcb\|dcol\|dcol_end\|dcol_group\)\.sv\$#$1/\1.sv#" tb/files.f > "$1/files.f"

  [ "$(grep -c STUCK_ENABLE "$1/dcol_group.sv")" -eq 3 ] \
    && [ "$(grep -c IGNORED_MASK "$1/dcol_group.sv")" -eq 2 ] \
    && [ "$(grep -c READY_STUCK "$1/dcol_end.sv")" -eq 2 ] \
    && [ "$(grep -c FAULT_GROUP "$1/dcol.sv")" -eq 3 ] \
    && [ "$(grep -c READY_STUCK "$1/dcol.sv")" -eq 2 ] \
    && [ "$(grep -c "dcol #($3) u_dcol$2 (" "$1/dcb.sv")" -eq 1 ] \
    && [ "$(grep -c "^$1/" "$1/files.f")" -eq 4 ]
}

# $1 name, $2 double column, $3 its parameters, $4 the run that must fail
fault() {
  dir=$OUT/$1
  mkdir -p "$dir"
  rm -f "$dir"/*.log
  if ! copy "$dir" "$2" "$3"; then
    echo "$1: the fault was not applied"
    status=1
    return
  fi
  if ! build "$dir"; then
    echo "$1: build failed, $dir/build.log"
    status=1
    return
  fi
  last=$(run "$dir" "$4")
  first=$(grep -m 1 '^BENCH FAIL' "$dir/$4.log")
  if [ "$last" = "BENCH PASS" ] || [ -z "$first" ]; then
    echo "$1: $4 not failed (${last:-no BENCH line})"
    status=1
  else
    echo "$1 $4: $first"
  fi
}

# ENABLE COPY STUCK AT 1
# one group of each number, two in each double column
for group in 0 1 2 3 4 5 6 7; do
  column=$(( (group + 2) % 4 ))
  fault enable_d${column}_g$group $column ".FAULT_GROUP ($group), .STUCK_ENABLE (1'b1)" masks
done

# MASK IGNORED
# Two of the pixels that the masks run masks: column 1 row 24 side 0, the
# first of group 3, and column 3 row 54 side 1, the seventh of group 6.
fault mask_d1_g3_side0 1 ".FAULT_GROUP (3), .IGNORED_MASK (16'h0001)" masks
fault mask_d3_g6_side1 3 ".FAULT_GROUP (6), .IGNORED_MASK (16'h2000)" masks

# READY KEPT HIGH AT THE EDGE THAT TAKES A TRIGGER
for column in 0 1 2 3; do
  fault ready_d$column $column ".READY_STUCK (1'b1)" latency
done

exit $status
