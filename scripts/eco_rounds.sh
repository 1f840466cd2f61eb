#!/usr/bin/env bash
# ============================================================================
# eco_rounds.sh: patch plan, spare wiring and routing, in rounds
# ============================================================================
# A round routes the changed nets with every other wire held. Where a
# violation stays at held wiring, its net is released for the next round,
# which the router may move. Clock nets are never released: a violation
# against one at a used spare leaves that spare out, and the plan is made
# again. The rounds repeat exactly, so a rebuild makes the same choices.
set -u
: "${ECO_DIR:?}" "${BASE_ODB:?}" "${BASE_SYNTH:?}" "${BASE_NETLIST:?}" "${SYNTH_V:?}" "${ECO_LIBERTY:?}" "${ECO_LEFS:?}"
openroad_command=(${OPENROAD:-openroad} -no_init -no_splash -threads 8 -exit)
rounds=${ECO_ROUNDS:-5}
avoided=$ECO_DIR/avoid_rounds.txt
released=$ECO_DIR/released_rounds.txt
mkdir -p "$ECO_DIR/logs"
echo "# Spares left out after a routing violation at them, written by scripts/eco_rounds.sh" > "$avoided"
echo "# Held nets released after a routing violation at them, written by scripts/eco_rounds.sh" > "$released"

run() {
  local name=$1
  shift
  if ! "$@" > "$ECO_DIR/logs/$name.log" 2>&1; then
    tail -n 20 "$ECO_DIR/logs/$name.log"
    echo "FAIL  eco_rounds: $name failed, see $ECO_DIR/logs/$name.log"
    exit 1
  fi
}

plan=1
for round in $(seq 1 "$rounds"); do
  echo "eco_rounds: round $round"
  if [ $plan -eq 1 ]; then
    run eco_derive python3 scripts/eco_derive.py --base-synth "$BASE_SYNTH" --new-synth "$SYNTH_V" \
      --base-netlist "$BASE_NETLIST" --spare-dump "$ECO_DIR/base_spares.dump" --liberty "$ECO_LIBERTY" \
      --avoid flow/eco_avoid.txt --avoid "$avoided" --plan "$ECO_DIR/plan.txt"
    grep "^PASS\|^Plan" "$ECO_DIR/logs/eco_derive.log"
    run 6_0_patch env ECO_BASE="$BASE_ODB" ECO_PLAN="$ECO_DIR/plan.txt" ECO_OUTPUT="$ECO_DIR/6_0_patch" \
      "${openroad_command[@]}" flow/eco_patch.tcl
    grep "^Patch:" "$ECO_DIR/logs/6_0_patch.log"
    plan=0
  fi
  rm -f "$ECO_DIR/6_1_route.drc.rpt"
  run 6_1_route env ECO_LEFS="$ECO_LEFS" ECO_INPUT="$ECO_DIR/6_0_patch.def" \
    ECO_CHANGED="$ECO_DIR/6_0_patch.changed_nets" ECO_RELEASED="$released" ECO_OUTPUT="$ECO_DIR/6_1_route" \
    "${openroad_command[@]}" flow/eco_route.tcl
  grep "^Held:\|^Changed:\|^Routing:" "$ECO_DIR/logs/6_1_route.log"
  cp "$ECO_DIR/logs/6_1_route.log" "$ECO_DIR/logs/6_1_route_round$round.log"
  if ! grep -q "violation type" "$ECO_DIR/6_1_route.drc.rpt" 2>/dev/null; then
    { cat "$ECO_DIR/6_0_patch.changed_nets"; sed -e 's/#.*//' -e '/^ *$/d' -e 's/ *$//' "$released"; } \
      > "$ECO_DIR/6_1_route.nets"
    echo "eco_rounds: round $round routed every changed net with no violation," \
         "$(grep -vc '^#' "$released") held nets released"
    exit 0
  fi
  cp "$ECO_DIR/6_1_route.drc.rpt" "$ECO_DIR/6_1_route_round$round.drc.rpt"
  python3 scripts/eco_avoid.py "$ECO_DIR/6_1_route.drc.rpt" "$ECO_DIR/plan.txt" "$ECO_DIR/base_spares.dump" \
    "$ECO_DIR/6_0_patch.changed_nets" > "$ECO_DIR/remedies_round$round.txt" 2> "$ECO_DIR/logs/eco_avoid_round$round.log"
  if [ $? -ne 0 ]; then
    cat "$ECO_DIR/logs/eco_avoid_round$round.log"
    echo "FAIL  eco_rounds: no remedy for the violations of round $round"
    exit 1
  fi
  sed -n 's/^release //p' "$ECO_DIR/remedies_round$round.txt" >> "$released"
  if grep -q "^avoid " "$ECO_DIR/remedies_round$round.txt"; then
    sed -n 's/^avoid //p' "$ECO_DIR/remedies_round$round.txt" >> "$avoided"
    plan=1
  fi
  echo "eco_rounds: round $round left violations: $(grep -c . "$ECO_DIR/remedies_round$round.txt") remedies"
  cat "$ECO_DIR/remedies_round$round.txt"
done
echo "FAIL  eco_rounds: violations remain after $rounds rounds, see $ECO_DIR/6_1_route.drc.rpt"
exit 1
