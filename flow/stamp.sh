#!/usr/bin/env bash
# Rewrites a stage's stamp only when the content of its inputs changes, so that make follows
# content rather than file dates (a fresh checkout gives every source a new date).
set -euo pipefail
stamp=$1
shift
for file in "$@"; do
  [[ -f $file ]] || { echo "stamp.sh: $file is missing" >&2; exit 1; }
done
digest=$(
  {
    printf '%s\n' "${STAMP_SETTINGS:-}"
    # Tools, kit, thread count and math library paths change results as inputs do.
    printf '%s\n' "$(openroad -version 2>&1)" "$(yosys -V 2>&1)" "${FLOW_HOME:-}" "${THREADS:-}" "${GLIBC_TUNABLES:-}"
    for file in "$@"; do
      printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)
if [[ ! -f $stamp || $(< "$stamp") != "$digest" ]]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$digest" > "$stamp"
fi
