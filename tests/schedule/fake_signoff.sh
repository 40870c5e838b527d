#!/usr/bin/env bash
# Stand-in for the sign-off command in the schedule's own test. The
# configuration's file name says how the run ends.
#   fake_signoff.sh run CONFIG -j JOBS [ARGS]
config=$2
sleep 1
case "$(basename "$config")" in
  pass*) echo "SIGNOFF PASS $(basename "$config"): 1 passed" ;;
  release*) [ "${5:-}" = --release ] || { echo "no --release in: $*"; exit 4; }
    echo "SIGNOFF PASS $(basename "$config"): 1 passed" ;;
  fail*) echo "SIGNOFF FAIL $(basename "$config")"; exit 1 ;;
  killed*) kill -9 $$ ;;
  silent*) exit 0 ;;
  *) echo "unknown case $config" >&2; exit 3 ;;
esac
