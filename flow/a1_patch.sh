#!/usr/bin/env bash
# Takes spares for A1's patch and routes its nets. A spare whose pins the held wires leave no
# way to reach is passed over, and the patch is taken again, a few times at most.
set -uo pipefail
: "${A1_DB:?}" "${A1_PATCH:?}" "${A1_DIR:?}" "${A1_RESULT:?}" "${A1_LAYER:?}" "${A1_ROUTE_MAKE:?}"
attempts=${A1_ATTEMPTS:-10}
banned=$A1_DIR/banned.txt
if [ -n "${A1_BANNED_START:-}" ]; then cp "$A1_BANNED_START" "$banned"; else : > "$banned"; fi

for attempt in $(seq 1 "$attempts"); do
  echo "attempt $attempt"
  A1_BANNED=$banned A1_RESULT=$A1_DIR/patched.odb A1_NETS=$A1_DIR/nets.txt A1_REPORT=$A1_DIR/spares.txt \
    A1_ASSIGNED=$A1_DIR/assigned.txt A1_PINS=$A1_DIR/pins.txt A1_TIES=$A1_DIR/ties.txt \
    openroad -no_init -no_splash -threads "${A1_THREADS:-4}" -exit flow/a1_apply.tcl > "$A1_DIR/apply_$attempt.log" 2>&1 \
    || { tail -n 20 "$A1_DIR/apply_$attempt.log"; echo "a1: the patch could not take its spares"; exit 1; }
  grep 'FLW-0962' "$A1_DIR/apply_$attempt.log"

  report=$A1_DIR/route_drc_$attempt.rpt
  rm -f "$A1_DIR/routed.odb"
  ECO_ROUTE_DB=$A1_DIR/patched.odb ECO_ROUTE_NETS=$A1_DIR/nets.txt ECO_ROUTE_RESULT=$A1_DIR/routed.odb \
    ECO_ROUTE_LAYER=$A1_LAYER ECO_ROUTE_DRC=$report $A1_ROUTE_MAKE > "$A1_DIR/route_$attempt.log" 2>&1
  if [ -f "$A1_DIR/routed.odb" ]; then
    grep 'FLW-087[06]' "$A1_DIR/route_$attempt.log"
    cp "$A1_DIR/routed.odb" "$A1_RESULT"
    echo "a1: patch routed at attempt $attempt"
    exit 0
  fi
  if grep 'FLW-0877' "$A1_DIR/route_$attempt.log"; then
    python3 scripts/a1_banned.py "$report" "$A1_DIR/assigned.txt" "$banned" "$A1_DIR/pins.txt" \
      "$A1_DIR/ties.txt" "$A1_PATCH" || exit 1
  elif grep 'FLW-0878' "$A1_DIR/route_$attempt.log"; then
    # a long new wire on a spare's input breaks the antenna rule: that spare is passed over
    antennas=$(grep -o 'see [^ ]*antennas.log' "$A1_DIR/route_$attempt.log" | cut -d' ' -f2)
    python3 scripts/a1_banned.py --antennas "$antennas" "$A1_DIR/assigned.txt" "$banned" "$A1_DIR/pins.txt" || exit 1
  else
    tail -n 20 "$A1_DIR/route_$attempt.log"; echo "a1: patch routing stopped"; exit 1
  fi
done
echo "a1: the patch did not route in $attempts attempts"
exit 1
