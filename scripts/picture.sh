#!/usr/bin/env bash
# picture.sh unit|clock <design.odb> <picture.png> [title]
set -euo pipefail
kind=${1:?unit or clock}
database=${2:?database}
picture=${3:?png}
title=${4:-}
here=$(dirname "$0")
case $kind in
  unit|clock) ;;
  *) echo "picture.sh: unknown picture $kind" >&2; exit 1 ;;
esac
work=${PICTURE_WORK:-build/picture}
mkdir -p "$work"
rm -f "$work/$kind.txt"

if ! PICTURE_ARGS="$database $work/$kind.txt" \
    openroad -no_init -no_splash -threads 2 -exit "$here/${kind}_picture.tcl" > "$work/$kind.log" 2>&1; then
  tail -n 5 "$work/$kind.log" >&2
  exit 1
fi

"${PYTHON_EXE:-python3}" -B "$here/${kind}_picture.py" "$work/$kind.txt" "$picture" ${title:+"$title"}
test -s "$picture"
