#!/usr/bin/env bash
# The schedule passes only when every run passes. A run that fails, is
# killed or prints no verdict fails it, and a plan over the budget is refused.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/test_schedule}
rm -rf "$work"
mkdir -p "$work"
for name in pass_a pass_b fail killed silent release; do
  echo "# $name" > "$work/$name.toml"
done

failures=0
expect() {
  local want=$1 label=$2
  shift 2
  python3 scripts/signoff_schedule.py --command tests/schedule/fake_signoff.sh --budget-mb 1000 --interval 0.2 \
    --log-dir "$work/logs_$label" --memory-csv "$work/$label.csv" "$@" > "$work/$label.log" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "ok   $label (exit $got)"
  else
    echo "FAIL $label: wanted $want, exit $got"
    sed 's/^/     /' "$work/$label.log"
    failures=$((failures + 1))
  fi
}

expect pass two_pass a="$work/pass_a.toml:1:600" b="$work/pass_b.toml:1:600"
expect pass side_by_side a="$work/pass_a.toml:1:400" b="$work/pass_b.toml:1:400"
# The arguments reach every run, as make signoff passes them
expect pass release_args --args=--release a="$work/release.toml:1:400"
expect fail release_args_lost a="$work/release.toml:1:400"
expect fail one_fails a="$work/pass_a.toml:1:400" b="$work/fail.toml:1:400"
expect fail one_killed a="$work/pass_a.toml:1:400" b="$work/killed.toml:1:400"
expect fail no_verdict a="$work/silent.toml:1:400"
expect fail over_budget a="$work/pass_a.toml:1:1200"
expect fail bad_spec a="$work/pass_a.toml:x:400"

# Runs whose peaks pass the budget together run one after the other, and
# runs that fit together overlap
python3 - "$work/two_pass.log" "$work/side_by_side.log" <<'PY' || failures=$((failures + 1))
import re, sys
def times(path):
    log = open(path).read()
    starts = {m.group(2): float(m.group(1)) for m in re.finditer(r"schedule:\s+(\d+) s start (\w+)", log)}
    ends = {m.group(2): float(m.group(1)) for m in re.finditer(r"schedule:\s+(\d+) s end (\w+)", log)}
    if set(starts) != {"a", "b"} or set(ends) != {"a", "b"}:
        print(f"FAIL {path}: start or end lines missing")
        sys.exit(1)
    return starts, ends
starts, ends = times(sys.argv[1])
if starts["b"] < ends["a"]:
    print(f"FAIL sequence: b started at {starts['b']} s before a ended at {ends['a']} s, over the budget")
    sys.exit(1)
starts, ends = times(sys.argv[2])
if starts["b"] >= ends["a"]:
    print(f"FAIL overlap: b waited for a although both fit in the budget")
    sys.exit(1)
print("ok   order (over the budget one after the other, within it side by side)")
PY

[ $failures -eq 0 ] && echo "schedule test: passed" || { echo "schedule test: $failures failed"; exit 1; }
