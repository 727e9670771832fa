#!/bin/sh
# CTRL command decode job

# Usage: ctrl_decode.sh NAME EXPECT, run from the repository's top folder
# NAME is the edit of the CTRL conflict term in a copy of the register block: no_start_bist drops
# the START and BIST_START pair, and swap_bist_and joins its last two pairs with a logical and.
# EXPECT is equal or differ. The copy is compared with the register block, registers matched by
# name and the conflict wire itself left out, so that equal means equal at every output and register.
set -u
name=$1
expect=$2
dir=${FORMAL_DIR:-build/formal}/ctrl_$name
term='(cmd_start \&\& cmd_swap) || (cmd_start \&\& cmd_bist) || (cmd_swap \&\& cmd_bist)'

# Check the tools
for tool in yosys timeout; do
  if ! command -v $tool > /dev/null 2>&1; then
    echo "formal-ctrl: $name FAIL, $tool not found"
    exit 1
  fi
done

# Make the edited copy
case $name in
  no_start_bist) edit='(cmd_start \&\& cmd_swap) || (cmd_swap \&\& cmd_bist)' ;;
  swap_bist_and) edit='(cmd_start \&\& cmd_swap) || (cmd_start \&\& cmd_bist) \&\& (cmd_swap \&\& cmd_bist)' ;;
  *) echo "formal-ctrl: $name FAIL, no such edit"; exit 1 ;;
esac
rm -rf "$dir"
mkdir -p "$dir"
sed "s/$term/$edit/" rtl/spine/csr.sv > "$dir/csr_edit.sv"
if [ "$(diff rtl/spine/csr.sv "$dir/csr_edit.sv" | grep -c '^>')" != 1 ]; then
  echo "formal-ctrl: $name FAIL, the conflict term was not found once in rtl/spine/csr.sv"
  exit 1
fi
echo cmd_conflict > "$dir/unmatched.txt"

# Compare the copy with the register block
cat > "$dir/compare.ys" <<SCRIPT
read_slang rtl/a2a_pkg.sv rtl/spine/csr.sv --top csr
proc
opt_clean
rename csr gold
design -stash gold
read_slang rtl/a2a_pkg.sv $dir/csr_edit.sv --top csr
proc
opt_clean
rename csr gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $dir/unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
SCRIPT
timeout 300 yosys -q -l "$dir/compare.log" "$dir/compare.ys" > /dev/null 2>&1
status=$?

# Judge the result
if [ $status -eq 0 ] && grep -q 'Equivalence successfully proven' "$dir/compare.log"; then
  result=equal
elif [ $status -eq 1 ] && grep -q 'Unproven .equiv' "$dir/compare.log"; then
  result=differ
  grep 'Unproven .equiv' "$dir/compare.log" | sed 's/.*: /formal-ctrl: differs at /'
else
  echo "formal-ctrl: $name FAIL, no result (exit $status, $dir/compare.log)"
  exit 1
fi
if [ "$result" = "$expect" ]; then
  echo "formal-ctrl: $name PASS, $result as expected"
else
  echo "formal-ctrl: $name FAIL, $result, expected $expect"
  exit 1
fi
