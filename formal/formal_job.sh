#!/bin/sh
# Staging write port property job

# Usage: formal_job.sh NAME EDIT TASK EXPECT, run from the repository's top folder
# EDIT names the copy of the write port (original, mutant95, mutant105, or one of the bad ports
# unbounded, three_tags and stuck_count). TASK is prove, prove_exact or contract of
# write_port_check.sby, or ready, which compares the edited copy with the port in
# write_port_ready.sby. EXPECT is the status that passes the job.
set -u
name=$1
edit=$2
task=$3
expect=$4
dir=${FORMAL_DIR:-build/formal}/$name
limit=${FORMAL_TIMEOUT:-600}

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "formal: $name FAIL, $tool not found"
    exit 1
  fi
done

# Copy the sources
rm -rf "$dir"
mkdir -p "$dir/src"
if ! cp formal/formal_clock.v formal/clock_gate_cell.sv formal/write_port_check.sv formal/write_port_check.sby \
  formal/write_port_ready.sv formal/write_port_ready.sby rtl/lib/clock_gate.sv "$dir/src/"; then
  echo "formal: $name FAIL, sources missing"
  exit 1
fi

# Apply the edit to a copy of the write port
# Mutant 95 inverts bit 1 of the chunk count's next value, whose only reader is the count register.
# Mutant 105 ties the decrement's '!up' term to 1, the same as clearing up whenever down is set.
# The bad ports drop the odd half's beat limit and the chunk limit from the ready, wrap both tag
# pointers after three entries, so that four chunks in flight overwrite a tag, or never count a
# chunk down, so that the ready stays low once four chunks were taken.
port=rtl/slice/stage_write_port.sv
case $edit in
  original)
    cp $port "$dir/src/stage_write_port.sv"
    edits=0 ;;
  mutant95)
    sed -e "s/step4(tag_level, accept && in_last, done_fire)/& ^ 4'b0010/" $port > "$dir/src/stage_write_port.sv"
    edits=1 ;;
  mutant105)
    sed -e 's/step4(tag_level, accept && in_last, done_fire)/step4(tag_level, accept \&\& in_last \&\& !done_fire, done_fire)/' \
      $port > "$dir/src/stage_write_port.sv"
    edits=1 ;;
  unbounded)
    sed -e 's/in_ready <= !queue_full_next\[0\] && !queue_full_next\[1\] && !tag_level_next\[3\];/in_ready <= !queue_full_next[0];/' \
      $port > "$dir/src/stage_write_port.sv"
    edits=1 ;;
  three_tags)
    sed -e "s/tag_wr <= tag_wr + {1'b0, accept && in_last};/tag_wr <= (accept \&\& in_last) ? (tag_wr == 2'd2 ? 2'd0 : tag_wr + 2'd1) : tag_wr;/" \
      -e "s/tag_rd <= tag_rd + {1'b0, done_fire};/tag_rd <= done_fire ? (tag_rd == 2'd2 ? 2'd0 : tag_rd + 2'd1) : tag_rd;/" \
      $port > "$dir/src/stage_write_port.sv"
    edits=2 ;;
  stuck_count)
    sed -e "s/step4(tag_level, accept && in_last, done_fire)/step4(tag_level, accept \&\& in_last, 1'b0)/" \
      $port > "$dir/src/stage_write_port.sv"
    edits=1 ;;
  *)
    echo "formal: $name FAIL, unknown edit $edit"
    exit 1 ;;
esac
changed=$(diff $port "$dir/src/stage_write_port.sv" | grep -c '^>')
if [ "$changed" -ne "$edits" ]; then
  echo "formal: $name FAIL, edit $edit changed $changed lines of $port instead of $edits"
  exit 1
fi
diff $port "$dir/src/stage_write_port.sv" > "$dir/edit.diff"

# Keep the port beside the edited copy for the ready comparison
if [ "$task" = ready ]; then
  sed -e 's/^module stage_write_port (/module stage_write_port_mutant (/' "$dir/src/stage_write_port.sv" \
    > "$dir/src/stage_write_port_mutant.sv"
  if ! grep -q '^module stage_write_port_mutant (' "$dir/src/stage_write_port_mutant.sv"; then
    echo "formal: $name FAIL, the copy's module was not renamed"
    exit 1
  fi
  cp $port "$dir/src/stage_write_port.sv"
  job="write_port_ready.sby"
else
  job="write_port_check.sby $task"
fi

# Run the job with a time limit
# sby starts in the copy, because it reads the listed files relative to its own folder.
echo "formal: $name started ($edit, $task, limit $limit s)"
start=$(date +%s)
( cd "$dir/src" && timeout -k 10 "$limit" sby -f $job -d ../run ) > "$dir/sby.log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))

# Read the status
if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
  echo "formal: $name FAIL, time-out after $limit s, log in $dir/sby.log"
  exit 1
fi
done_line=$(grep -E 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)' "$dir/sby.log" | tail -n 1)
status=$(echo "$done_line" | sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p')
if [ -z "$status" ]; then
  echo "formal: $name FAIL, no status in $dir/sby.log (sby exit $rc)"
  exit 1
fi
case $status in
  PASS) method=$(grep -o 'successful proof by k-induction' "$dir/sby.log" | head -n 1) ;;
  FAIL) method=$(grep -o 'failed assertion .*' "$dir/sby.log" | head -n 1 | sed 's/^failed assertion [^ ]* at //') ;;
  *) method="" ;;
esac
if [ "$status" != "$expect" ]; then
  echo "formal: $name FAIL, status $status where $expect was expected, log in $dir/sby.log"
  exit 1
fi
if [ "$status" = PASS ] && { [ $rc -ne 0 ] || [ -z "$method" ]; }; then
  echo "formal: $name FAIL, PASS without a k-induction proof (sby exit $rc)"
  exit 1
fi
if [ "$status" = FAIL ] && { [ $rc -ne 2 ] || [ -z "$method" ]; }; then
  echo "formal: $name FAIL, FAIL without a counterexample (sby exit $rc)"
  exit 1
fi
echo "formal: $name $status as expected in $seconds s (${method})"
