#!/usr/bin/env bash
# Rebuild a copy of a sign-off coverage build with the probe bound in, and run test=reset_core
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 LINE0_FOLDER PERIOD_NS WORK_FOLDER [CYCLE [SPAN]]" >&2
  exit 2
fi
line0=$(realpath -m "$1")
period=$2
work=$(realpath -m "$3")
cycle=${4:-1548}
span=${5:-4}
jobs=${JOBS:-4}
probe=$(realpath "$(dirname "$0")")/tnr_coverage_probe.sv

fail() {
  echo "coverage probe: $*" >&2
  exit 1
}

for file in build.log.cmd compile.log.cmd test=reset_core.log.cmd models.sv; do
  test -f "$line0/$file" || fail "$line0 has no $file"
done
case "$work/" in
  "$line0"/*) fail "work folder $work lies inside $line0" ;;
esac
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "period $period is not a number of ns"

# Copy of the build
mkdir -p "$work" || fail "cannot make $work"
cp "$line0/models.sv" "$work/models.sv"
pattern=$(sed 's/[.[\*^$#]/\\&/g' <<< "$line0")
build_cmd="$(sed "s#$pattern#$work#g" "$line0/build.log.cmd") $probe"
compile_cmd=$(sed -E "s#$pattern#$work#g; s/-j [0-9]+/-j $jobs/" "$line0/compile.log.cmd")
for cmd in "$build_cmd" "$compile_cmd"; do
  case "$cmd" in
    *"$line0"*) fail "a command still names $line0" ;;
  esac
done
grep -q -- "--Mdir $work/obj " <<< "$build_cmd" || fail "the build command has no --Mdir in $work"

# Rebuilt when the command or the probe changed
start=$SECONDS
if [ -x "$work/obj/bench" ] && [ "$(cat "$work/build.cmd" 2>/dev/null)" = "$build_cmd" ] &&
   [ "$work/obj/bench" -nt "$probe" ]; then
  echo "build: reusing $work/obj/bench"
else
  rm -f "$work/obj/bench"
  echo "$build_cmd" > "$work/build.cmd"
  echo "$compile_cmd" > "$work/compile.cmd"
  bash -c "$build_cmd" > "$work/build.log" 2>&1 || fail "verilator fails, see $work/build.log"
  bash -c "$compile_cmd" > "$work/compile.log" 2>&1 || fail "C++ build fails, see $work/compile.log"
  test -x "$work/obj/bench" || fail "no $work/obj/bench after the build"
  echo "build: $((SECONDS - start)) s"
fi

# Run at the period, with the sign-off run's own options
run="$work/run_$period"
mkdir -p "$run"
run_cmd=$(sed "s#$pattern/obj/#$work/obj/#g; s#$pattern/#$run/#g" "$line0/test=reset_core.log.cmd")
case "$run_cmd" in
  *"$line0"*) fail "the run command still names $line0" ;;
esac
test "$(grep -o -- '+period_ns=[0-9.]*' <<< "$run_cmd" | wc -l)" -eq 1 || fail "the run command has no single +period_ns"
run_cmd="$(sed -E "s/\+period_ns=[0-9.]+/+period_ns=$period/" <<< "$run_cmd") +probe_first=$((cycle - span)) \
+probe_last=$((cycle + span)) +probe_trace=$run/outputs.trace"
echo "$run_cmd" > "$run/run.cmd"
start=$SECONDS
bash -c "$run_cmd" > "$run/run.log" 2>&1
status=$?
echo "run: $((SECONDS - start)) s, exit status $status"

# Probe lines and the bench result
grep '^PROBE' "$run/run.log"
grep -E '^(core_clk period|run |core reset|ERROR|[0-9]+ blocks checked|[0-9]+ errors?$|BENCH)' "$run/run.log"
grep -q -E '^BENCH (PASS|FAIL)$' "$run/run.log" || fail "the run gave no bench result, see $run/run.log"
grep -q -E '^PROBE [PNR] ' "$run/run.log" || fail "the probe printed nothing in core cycles $((cycle - span)) to $((cycle + span))"
echo "falling edges missed in the window: $(grep -c '^PROBE M ' "$run/run.log")"
echo "outputs at every rising edge: $run/outputs.trace"
