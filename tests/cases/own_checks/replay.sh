#!/bin/sh
# prints a written check log and exits with the given status, in place of running a check
# usage: replay.sh LOG STATUS CHECK
cat "$1" || exit 3
exit "$2"
