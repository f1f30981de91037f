#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
threads=4
limit=300
work=${MODEL_DIR:-$(mktemp -d)}
mkdir -p "$work"

# RUNS
# name | model | switches (NAME=VALUE,...) | expected: pass, or the message of the counterexample
runs="
fill_link|fill_link|-|pass
fill_link_reset_credit|fill_link|FAULT_RESET_CREDIT=true|invariant \"credit conservation\" failed
fill_link_short_reset|fill_link|FAULT_SHORT_RESET=true|invariant \"credit conservation\" failed
miss_pipeline|miss_pipeline|-|pass
miss_pipeline_drain|miss_pipeline|LOOKUPS=3,DRAIN_CHECK=true|pass
miss_pipeline_shared_launch|miss_pipeline|FAULT_SHARED_LAUNCH=true|deadlock
miss_pipeline_stale_compare|miss_pipeline|FAULT_STALE_COMPARE=true|line resident in two ways
miss_pipeline_free_tag_cycle|miss_pipeline|FAULT_FREE_TAG_CYCLE=true|tag port used by a read and an install
"

show=""
case "${1:-}" in
  --show)
    show=${2:?--show needs a run name}
    ;;
  --list)
    echo "$runs" | sed -n 's/^\([^|]*\)|.*/\1/p'
    exit 0
    ;;
  "")
    ;;
  *)
    echo "usage: $0 [--show RUN] [--list]" >&2
    exit 2
    ;;
esac

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "error: $tool not found" >&2
    exit 1
  fi
done

# Switches are constants of the model, rewritten in a copy. A switch that
# matches no constant line is an error, so a renamed constant cannot pass silently.
make_variant() {
  local model=$1 switches=$2 out=$3
  cp "$here/$model.m" "$out"
  [ "$switches" = "-" ] && return 0
  local pair name value
  for pair in ${switches//,/ }; do
    name=${pair%%=*}
    value=${pair#*=}
    if [ "$(grep -c "^  $name: " "$out")" != 1 ]; then
      echo "error: no constant $name in $model.m" >&2
      return 1
    fi
    sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$out"
  done
}

failed=0
found=0
printf '%-30s %-16s %12s %14s %8s  %s\n' run result states rules seconds detail

while IFS='|' read -r name model switches expect; do
  [ -z "$name" ] && continue
  [ -n "$show" ] && [ "$name" != "$show" ] && continue
  found=1

  src="$work/$name.m"
  bin="$work/$name"
  log="$work/$name.log"
  if ! make_variant "$model" "$switches" "$src"; then
    printf '%-30s %-16s\n' "$name" "ERROR"
    failed=1
    continue
  fi
  if ! rumur --threads "$threads" --output "$bin.c" "$src" >"$log.gen" 2>&1; then
    printf '%-30s %-16s %s\n' "$name" "ERROR" "rumur failed, see $log.gen"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$bin" "$bin.c" -lpthread >"$log.cc" 2>&1; then
    printf '%-30s %-16s %s\n' "$name" "ERROR" "compile failed, see $log.cc"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$bin" >"$log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))

  counts=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 \2/p' "$log" | tail -n 1)
  states=${counts% *}
  rules=${counts#* }
  message=$(sed -n '/error trace for the error/{n;n;p;}' "$log" | head -n 1 \
            | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: /assertion: /')

  if [ "$rc" = 124 ]; then
    result="TIMEOUT"
  elif [ -z "$counts" ]; then
    result="ERROR"
  elif [ "$expect" = pass ]; then
    if [ "$rc" = 0 ] && grep -q 'No error found' "$log"; then
      result="pass"
    else
      result="FAIL"
    fi
  else
    if [ "$rc" = 1 ] && printf '%s\n' "$message" | grep -qF "$expect"; then
      result="counterexample"
    elif [ "$rc" = 0 ]; then
      result="FAIL (no cex)"
    else
      result="FAIL"
    fi
  fi
  case "$result" in
    pass|counterexample) ;;
    *) failed=1 ;;
  esac

  if [ "$result" = pass ]; then
    detail=""
  elif [ -n "$message" ]; then
    detail=$message
  else
    detail="see $log"
  fi
  printf '%-30s %-16s %12s %14s %8s  %s\n' "$name" "$result" "${states:--}" "${rules:--}" "$seconds" "$detail"

  if [ -n "$show" ]; then
    sed -n '/error trace for the error/,/End of the error trace/p' "$log"
  fi
done <<EOF
$runs
EOF

if [ "$found" = 0 ]; then
  echo "error: no run named $show" >&2
  exit 2
fi
echo "logs in $work"
exit "$failed"
