#!/bin/bash
# Testbench builds and runs on a source tree, with Verilator as the sign-off command uses it,
# or in the four-state simulator
set -u -o pipefail

jobs=${BENCH_JOBS:-4}
run_seconds=${BENCH_RUN_SECONDS:-600}
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_

# build SRC OBJ TOP [FILE...]
build() {
  local src=$1 obj=$2 top=$3
  shift 3
  local files timescale
  files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' \
    "$src/designs/d2d_rx.json") || return 1
  timescale=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"].get("timescale") or "1ns/1ps")' \
    "$src/designs/d2d_rx.json") || return 1
  rm -rf "$obj"
  mkdir -p "$obj"
  echo "build $top in $obj"
  (cd "$src" && verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj" --cc --main --exe --prefix Vbench \
    --top-module "$top" -o bench --x-initial unique --x-assign unique -Itb -Irtl/common -Irtl/stripe -Irtl/top \
    "${srams}256x32_c2_bm_bist.v" "${srams}256x48_c2_bm_bist.v" "${srams}core_behavioral_bm_bist.v" \
    $files tb/cells/*.sv "$@") > "$obj/build.log" 2>&1 || { grep -m 5 '%Error' "$obj/build.log"; return 1; }
  make -s -C "$obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$obj/build.log" 2>&1 \
    || { tail -n 20 "$obj/build.log"; return 1; }
}

trim() {
  sed 's/^[[:space:]]*//; s/[[:space:]]*$//' <<< "$1"
}

# The bench's own verdict: the last line before the simulator's report, whose lines begin with "- "
verdict() {
  grep -v '^- ' "$1" | tail -n 1
}

# runs SRC OBJS LOGS EXPECT LIST [COMMAND]
# Each line of LIST holds a bench top, its plusargs and a failure text, split by "|". With EXPECT
# pass every run must end with BENCH PASS. With EXPECT fail a run with a failure text must fail
# and show that text, and a run without one must pass. A nonzero exit status is a failure too,
# which covers a crash, a failed assertion and the time limit of BENCH_RUN_SECONDS.
# Without COMMAND each top runs as the Verilator program OBJS/TOP/bench. COMMAND is the four-state
# simulator's command line, in which {files}, {top}, {seed} and {args} stand for the file list
# OBJS/TOP.f, the top, the seed and the run's plusargs.
runs() {
  local src=$1 objs=$2 logs=$3 expect=$4 list=$5 command=${6:-}
  local top args text name log seed run
  local -a names=() texts=()
  mkdir -p "$logs"
  while IFS='|' read -r top args text; do
    top=$(trim "$top")
    [ -z "$top" ] || [ "${top:0:1}" = "#" ] && continue
    args=$(trim "$args")
    text=$(trim "$text")
    name=$(echo "$top $args" | sed 's/+test=//g; s/+verilator+//g; s/[^A-Za-z0-9_,+.=-]\+/_/g; s/_$//')
    log=$logs/$name.log
    names+=("$name")
    texts+=("$text")
    rm -f "$log" "$log.err" "$log.status"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    # Word splitting of args is wanted: a run's plusargs are separate arguments
    if [ -z "$command" ]; then
      (cd "$src" && timeout "$run_seconds" "$objs/$top/bench" +verilator+seed+1 $args +period_ns=6.666 > "$log" 2>&1
       echo $? > "$log.status") &
    else
      # A run's Verilator seed, which draws its start state, seeds the four-state run as well
      seed=$(grep -o '+verilator+seed+[0-9]*' <<< "$args" | tail -n 1 | sed 's/.*+//')
      run=${command//\{files\}/$objs/$top.f}
      run=${run//\{top\}/$top}
      run=${run//\{seed\}/${seed:-1}}
      run=${run//\{args\}/$args +period_ns=6.666}
      echo "$run" > "$log.cmd"
      # The simulator's warnings go to their own file, so that the bench's verdict stays last
      (cd "$src" && timeout "$run_seconds" bash -c "$run" > "$log" 2> "$log.err"
       echo $? > "$log.status") &
    fi
  done < "$list"
  wait

  local bad=0 k cycles result
  for k in "${!names[@]}"; do
    log=$logs/${names[$k]}.log
    result=$(verdict "$log")
    [ "$(cat "$log.status" 2>/dev/null)" = 0 ] || result="exit status $(cat "$log.status" 2>/dev/null)"
    cycles=$(grep -m 1 '^run ' "$log" | sed 's/^run [^:]*: //; s/ core cycles.*//')
    if [ "$expect" = pass ] || [ -z "${texts[$k]}" ]; then
      if [ "$result" = "BENCH PASS" ]; then
        printf '%-46s passes, %s core cycles\n' "${names[$k]}" "$cycles"
      else
        printf '%-46s FAILS: %s\n' "${names[$k]}" "$(reason "$log")"
        bad=$((bad + 1))
      fi
    elif [ "$result" != "BENCH PASS" ] && grep -q -F -- "${texts[$k]}" $(outputs "$log"); then
      printf '%-46s fails as expected: %s\n' "${names[$k]}" "$(grep -h -m 1 -F -- "${texts[$k]}" $(outputs "$log") | head -n 1)"
    else
      printf '%-46s does not fail with "%s" (%s)\n' "${names[$k]}" "${texts[$k]}" "$result"
      bad=$((bad + 1))
    fi
  done
  echo "${#names[@]} runs, $bad not as expected"
  [ "${#names[@]}" -gt 0 ] && [ "$bad" -eq 0 ]
}

# A run's output files: its log, and the simulator's messages where they have a file of their own
outputs() {
  echo "$1"
  [ ! -e "$1.err" ] || echo "$1.err"
}

# The first failure that a run's output shows, else its exit status and last line
reason() {
  local log=$1
  { grep -h -m 1 -E '^FAIL|%Error|[Ee]rror[: ]' $(outputs "$log")
    echo "exit status $(cat "$log.status" 2>/dev/null), last line: $(verdict "$log")"; } | head -n 1
}

# filelist SRC [FILE...]: the same files, one a line, for the four-state simulator
filelist() {
  local src=$1
  shift
  printf '%s\n' "${srams}256x32_c2_bm_bist.v" "${srams}256x48_c2_bm_bist.v" "${srams}core_behavioral_bm_bist.v"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1] + "/designs/d2d_rx.json")); [print(sys.argv[1] + "/" + f) for f in d["files"] + d["bench"]["files"]]' "$src"
  printf '%s\n' "$src"/tb/cells/*.sv "$@"
}

# regular SRC: the regular runs of both levels' design files, each once, in the form of a run list
regular() {
  python3 -c 'import json, sys; [print("d2d_tb |", args, "|") for path in sys.argv[1:] for args in json.load(open(path))["bench"]["plusargs"]]' \
    "$1/designs/d2d_rx.json" "$1/designs/d2d_stripe.json" | awk '!seen[$0]++'
}

"$@"
