#!/usr/bin/env bash
# usage: signoff/checks/launch.sh TOOL SECONDS SCRIPT [OPTIONS...]
# Runs a Tcl check in sta or openroad with its options in CHECK_ARGS, and gives
# a verdict line for a Tcl error, a crash or a time-out.
tool=$1
seconds=$2
script=$3
shift 3
name=$(basename "$script" .tcl)
export CHECK_ARGS="$*"

boot="if {[catch {source $script} message]} { puts \"$name: \$message\"; puts \"$name FAIL\"; exit 1 }"
timeout "$seconds" "$tool" -no_splash -no_init -threads "${CHECK_THREADS:-4}" -exit <(printf '%s\n' "$boot")
status=$?

case $status in
  0|1) ;;
  124) echo "$name: timed out after $seconds s"; echo "$name FAIL" ;;
  *) echo "$name: $tool ended with status $status"; echo "$name FAIL" ;;
esac
exit $status
