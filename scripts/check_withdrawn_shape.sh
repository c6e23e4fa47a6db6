#!/bin/bash
# usage: scripts/check_withdrawn_shape.sh [-l LIST_FILE] FILE...

set -uo pipefail

withdrawn=fakeram_256x64

files=()
while [ $# -gt 0 ]; do
  case "$1" in
    -l)
      if [ $# -lt 2 ] || [ ! -r "$2" ]; then
        echo "FAIL list file ${2:-(none)} not readable"
        echo "withdrawn-shape check: FAIL"
        exit 1
      fi
      while IFS= read -r line || [ -n "$line" ]; do
        [ -n "$line" ] && files+=("$line")
      done < "$2"
      shift 2
      ;;
    *)
      files+=("$1")
      shift
      ;;
  esac
done

if [ ${#files[@]} -eq 0 ]; then
  echo "FAIL no file to check"
  echo "withdrawn-shape check: FAIL"
  exit 1
fi

failed=0
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $file: missing or not a regular file"
    failed=$((failed + 1))
    continue
  fi

  # gzip-compressed netlists and DEFs are read through zcat
  case "$file" in
    *.gz) reader=(zcat -- "$file") ;;
    *) reader=(cat -- "$file") ;;
  esac
  if ! bytes=$("${reader[@]}" | wc -c) || [ "$bytes" -eq 0 ]; then
    echo "FAIL $file: empty or unreadable"
    failed=$((failed + 1))
    continue
  fi

  hits=$("${reader[@]}" | grep -a -n -F "$withdrawn")
  if [ -n "$hits" ]; then
    count=$(printf '%s\n' "$hits" | wc -l)
    first=$(printf '%s\n' "$hits" | head -1 | cut -d: -f1)
    echo "FAIL $file: names $withdrawn on $count lines, first line $first"
    failed=$((failed + 1))
  else
    echo "ok   $file: $bytes bytes, no $withdrawn"
  fi
done

if [ $failed -gt 0 ]; then
  echo "withdrawn-shape check: FAIL ($failed of ${#files[@]} checked)"
  exit 1
fi
echo "withdrawn-shape check: PASS (${#files[@]} checked)"
