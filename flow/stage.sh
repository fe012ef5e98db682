#!/usr/bin/env bash
# ============================================================================
# stage.sh              Runs one flow stage when its inputs change
# ============================================================================

set -euo pipefail

name=$1
shift
inputs=""
variables=""
outputs=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --in)   inputs=$2; shift 2 ;;
    --vars) variables=$2; shift 2 ;;
    --out)  outputs=$2; shift 2 ;;
    --)     shift; break ;;
    *)      echo "stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ $# -eq 0 || -z $outputs ]]; then
  echo "usage: flow/stage.sh NAME --in FILES --vars NAMES --out FILES -- COMMAND" >&2
  exit 2
fi

: "${LOG_DIR:?}" "${REPORT_DIR:?}" "${STAMP_DIR:?}"
mkdir -p "$LOG_DIR" "$REPORT_DIR" "$STAMP_DIR"
export STAGE_NAME=$name
log=$LOG_DIR/$name.log
stamp=$STAMP_DIR/$name.sha256

# ----------------------------------------------------------------------------
# Content hash of inputs, settings and command
# ----------------------------------------------------------------------------

digest() {
  local file
  for file in $inputs; do
    if [[ ! -f $file ]]; then
      echo "stage.sh: $name: input $file is missing" >&2
      return 1
    fi
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  local variable
  for variable in $variables; do
    if [[ -z ${!variable+set} ]]; then
      echo "stage.sh: $name: setting $variable is not exported" >&2
      return 1
    fi
    printf '%s=%s\n' "$variable" "${!variable}"
  done
  printf 'command %s\n' "$*"
}

hash=$(digest "$@" | sha256sum | cut -d' ' -f1)

current=1
for file in $outputs; do
  [[ -f $file ]] || current=0
done
if [[ $current -eq 1 && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "$name: up to date"
  exit 0
fi
rm -f "$stamp"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

echo "$name: running, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 < /dev/null || status=$?
elapsed=$(( $(date +%s) - start ))
echo "stage $name: exit $status after $elapsed s" >> "$log"
printf '%s\n' "$elapsed" > "$REPORT_DIR/$name.seconds"

if [[ $status -ne 0 ]]; then
  tail -n 30 "$log" >&2
  echo "$name: failed with exit $status" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Log checks
# ----------------------------------------------------------------------------

# A constraint that matches nothing is only a warning in OpenSTA, and a
# stage that reports an error may still exit 0.
if grep -E '^\[ERROR|\[WARNING STA-[0-9]+\].* not found|^Error:' "$log" > "$LOG_DIR/$name.errors"; then
  cat "$LOG_DIR/$name.errors" >&2
  echo "$name: failed, the log holds the errors above" >&2
  exit 1
fi
rm -f "$LOG_DIR/$name.errors"

for file in $outputs; do
  if [[ ! -s $file ]]; then
    echo "$name: failed, $file was not written" >&2
    exit 1
  fi
done

printf '%s\n' "$hash" > "$stamp"
echo "$name: done in $elapsed s"
