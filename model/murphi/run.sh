#!/bin/bash
# Link protocol model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model/murphi}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (apt package rumur, gcc, coreutils)"
    exit 1
  fi
done

# name | model | expected outcome | constant overrides
# An outcome of "pass" needs "No error found"; any other outcome is the assertion text
# that the variant must hit, which keeps each counterexample of the written protocol alive.
checks=$(cat <<'EOF'
link_loss|link|pass|FAULT_LIMIT=1 RESET_LIMIT=0 CORRUPTION_FAULTS=false SIGNAL_FAULTS_X=false SIGNAL_FAULTS_Y=false
link_corruption|link|pass|FAULT_LIMIT=1 RESET_LIMIT=0 LOSS_FAULTS=false SIGNAL_FAULTS_X=false SIGNAL_FAULTS_Y=false
link_signal|link|pass|FAULT_LIMIT=1 RESET_LIMIT=0 LOSS_FAULTS=false CORRUPTION_FAULTS=false CHANNEL_WORDS=2 FRAME_LIMIT=5
link_reset_x|link|pass|FAULT_LIMIT=0 RESET_LIMIT=1 RESET_Y=false CHANNEL_WORDS=2
link_reset_y|link|pass|FAULT_LIMIT=0 RESET_LIMIT=1 RESET_X=false CHANNEL_WORDS=2 CHECK_PROGRESS=false
link_discard|link|pass|FAULT_LIMIT=2 DISCARD_ON_LOSS=true RESET_LIMIT=0 LOSS_FAULTS=false CORRUPTION_FAULTS=false SIGNAL_FAULTS_Y=false CHANNEL_WORDS=2 LANE_FRAMES=1 FRAME_LIMIT=4
link_far_reset|link|pass|FAULT_LIMIT=0 RESET_LIMIT=2 RESET_X=false SEQ_COUNT=8 CHANNEL_WORDS=1 LANE_FRAMES=1 REPLAY_FRAMES=1
link_written_link_reset|link|frame from another link start released|FAULT_LIMIT=0 RESET_LIMIT=1 CHANNEL_WORDS=2 RESET_MEMORY_LATEST=false RESET_FORCES_OTHER=false FLAG_HELD_UNTIL_FAR_RUN=false NO_FRAMES_WHILE_FLAG=false RESET_ONCE_PER_REQUEST=false
link_written_abandon|link|abandoned words released as a frame|FAULT_LIMIT=1 RESET_LIMIT=0 LOSS_FAULTS=false CORRUPTION_FAULTS=false CHANNEL_WORDS=2 FRAME_LIMIT=5 ROLLBACK_ON_LEAVE=false
link_written_slot_mark|link|accepted frame skipped|FAULT_LIMIT=1 RESET_LIMIT=0 LOSS_FAULTS=false SIGNAL_FAULTS_X=false SIGNAL_FAULTS_Y=false OPEN_PER_LANE=false
link_no_age_guard|link|frame released out of link order|FAULT_LIMIT=1 RESET_LIMIT=0 LOSS_FAULTS=false CORRUPTION_FAULTS=false CHANNEL_WORDS=2 FRAME_LIMIT=5 AGE_GUARD=false
link_no_rewind|link|every frame released, skipped or discarded" violated|FAULT_LIMIT=2 DISCARD_ON_LOSS=true RESET_LIMIT=0 LOSS_FAULTS=false CORRUPTION_FAULTS=false SIGNAL_FAULTS_Y=false CHANNEL_WORDS=2 LANE_FRAMES=1 FRAME_LIMIT=4 REWIND=false
link_stale_fct|link|frame from another link start released|FAULT_LIMIT=2 DISCARD_ON_LOSS=true RESET_LIMIT=0 LOSS_FAULTS=false CORRUPTION_FAULTS=false SIGNAL_FAULTS_Y=false CHANNEL_WORDS=2 LANE_FRAMES=1 FRAME_LIMIT=4 FRESH_FCT=false
reseq_base|reseq|pass|FAULT_LIMIT=0 RESET_LIMIT=0 MAX_LENGTH=2
reseq_corruption|reseq|pass|RESET_LIMIT=0 RESTART_FAULTS=false DISCARD_FAULTS=false
reseq_restart|reseq|pass|RESET_LIMIT=0 CORRUPTION_FAULTS=false DISCARD_FAULTS=false
reseq_discard|reseq|pass|RESET_LIMIT=0 CORRUPTION_FAULTS=false RESTART_FAULTS=false FAULTS_UNLIMITED=true
reseq_link_reset|reseq|pass|FAULT_LIMIT=0
reseq_written_abandon|reseq|accepted frame skipped|RESET_LIMIT=0 CORRUPTION_FAULTS=false DISCARD_FAULTS=false ROLLBACK_ON_LEAVE=false HEADER_CLOSES_OPEN=false OPEN_PER_LANE=false
reseq_leave_overtakes_words|reseq|violated|RESET_LIMIT=0 CORRUPTION_FAULTS=false RESTART_FAULTS=false LEAVE_IN_ORDER=false
reseq_no_rewind|reseq|violated|RESET_LIMIT=0 CORRUPTION_FAULTS=false RESTART_FAULTS=false REWIND=false
reseq_written_reset_deferral|reseq|payload without header at reseq|FAULT_LIMIT=0 RESET_HOLDS_LANES=false
EOF
)

failures=0
count=0
while IFS='|' read -r name model expect overrides; do
  [ -z "$name" ] && continue
  count=$((count + 1))
  echo "[$count] $name: $model.m $overrides"

  # Apply the overrides to a copy of the model
  variant=$build/$name.m
  cp "$here/$model.m" "$variant"
  for pair in $overrides; do
    key=${pair%%=*}
    value=${pair#*=}
    if ! grep -q "^  $key : " "$variant"; then
      echo "FAIL: $name: constant $key not found in $model.m"
      failures=$((failures + 1))
      continue 2
    fi
    sed -i "s/^  $key : .*;/  $key : $value;/" "$variant"
  done

  # Generate and compile the verifier
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
       --set-capacity 2000000000 --output "$build/$name.c" "$variant"; then
    echo "FAIL: $name: rumur rejected the model"
    failures=$((failures + 1))
    continue
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL: $name: verifier does not compile"
    failures=$((failures + 1))
    continue
  fi

  # Run it under the time limit
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states,' "$build/$name.log" | tail -1 | tr -dc '0-9')
  if [ $status -eq 124 ]; then
    echo "FAIL: $name: time-out after $limit s"
    failures=$((failures + 1))
    continue
  fi

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      echo "  pass: ${states:-?} states in $seconds s"
    else
      message=$(grep -E "Assertion failed|Invariant|violated|deadlock" "$build/$name.log" | head -1)
      echo "FAIL: $name: ${message:-exit status $status} (trace in $build/$name.log)"
      failures=$((failures + 1))
    fi
  else
    if grep -qF "$expect" "$build/$name.log"; then
      echo "  counterexample found as expected: $expect ($seconds s)"
    else
      echo "FAIL: $name: expected counterexample \"$expect\" not found (exit status $status)"
      failures=$((failures + 1))
    fi
  fi
done <<< "$checks"

echo "$count checks, $failures failed"
[ $failures -eq 0 ]
