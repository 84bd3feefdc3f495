#!/usr/bin/env bash
set -euo pipefail

name=$1
log=$2
read -r -a outputs <<< "$3"
read -r -a inputs <<< "$4"
read -r -a variables <<< "$5"
shift 5

digest_file="$(dirname "${outputs[0]}")/$name.sha256"

# DIGEST
# A stage runs again only when the digest of its input files, the settings
# that it reads and its command differs from the one kept after its last
# good run. File dates play no part.
digest=$(
  {
    printf '%s\n' "$*"
    for variable in "${variables[@]}"; do
      printf '%s=%s\n' "$variable" "${!variable-}"
    done
    for input in "${inputs[@]}"; do
      printf '%s ' "$input"
      sha256sum < "$input"
    done
  } | sha256sum | cut -d' ' -f1
)

# UP TO DATE
fresh=1
for output in "${outputs[@]}"; do
  [[ -e $output ]] || fresh=0
done
if [[ $fresh == 1 && -f $digest_file && $(cat "$digest_file") == "$digest" ]]; then
  echo "$name: up to date"
  exit 0
fi

# RUN
mkdir -p "$(dirname "$log")"
rm -f "$digest_file"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
for output in "${outputs[@]}"; do
  if [[ ! -e $output ]]; then
    echo "$name: FAILED, $output was not written" >&2
    exit 1
  fi
done
echo "$digest" > "$digest_file"
echo "$name: done in $(( $(date +%s) - start )) s"
