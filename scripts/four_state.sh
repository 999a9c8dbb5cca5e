#!/bin/bash
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "four_state: $*"
    echo "FOUR-STATE FAIL"
    exit 1
}

# INPUTS
FILE_LIST=${FOUR_STATE_FILES:-rtl/files.f}
BENCH=${FOUR_STATE_BENCH:-tb/four_state_tb.v}
OUT=${FOUR_STATE_OUT:-build/four_state}
TIME_LIMIT=${FOUR_STATE_TIME_LIMIT:-120}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"

CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

test -f "$FILE_LIST" || fail "no file list $FILE_LIST"
mapfile -t RTL < <(grep -v '^[[:space:]]*$' "$FILE_LIST")
for file in "$BENCH" "${RTL[@]}" "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$SRAM"; do
    test -f "$file" || fail "missing $file"
done

mkdir -p "$OUT" || fail "cannot make $OUT"
rm -f "$OUT/four_state.vvp" "$OUT/compile.log" "$OUT/sim.log"

# SRAM MODEL
# The kit's model uses its memory array before declaring it, which Icarus rejects. The declaration is moved up
# in a stream read from the kit, and the move must be the only difference.
sram_model() {
    sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];$/d' \
        -e '/^ *output \[DATA_WIDTH-1:0\] dout1;$/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$SRAM"
}
changed=$(sram_model | diff "$SRAM" - | grep -c '^[<>]')
test "$changed" -eq 2 || fail "the SRAM model edit changed $changed lines instead of 2"

# BUILD
# The testbench goes first, so its timescale also covers the RTL and the SRAM model, which have none.
# UNIT_DELAY is used only by flop cells, which the design does not instantiate, and is defined to keep the
# library from warning about it.
iverilog -V 2>&1 | head -n 1
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$OUT/four_state.vvp" \
    "$BENCH" "${RTL[@]}" <(sram_model) "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
    > "$OUT/compile.log" 2>&1
status=$?
cat "$OUT/compile.log"
test $status -eq 0 || fail "iverilog stopped with status $status"

# RUN
timeout "$TIME_LIMIT" vvp -n "$OUT/four_state.vvp" > "$OUT/sim.log" 2>&1
status=$?
grep -v '\$finish called' "$OUT/sim.log"
test $status -ne 124 || fail "the simulation did not end within $TIME_LIMIT s"
test $status -eq 0 || fail "vvp stopped with status $status"

# The RTL carries immediate assertions, which Icarus reports as ERROR lines and then runs on.
errors=$(grep -c '^ERROR:' "$OUT/sim.log")
test "$errors" -eq 0 || fail "$errors assertion errors in the simulation"

verdict=$(grep '^FOUR-STATE ' "$OUT/sim.log" | tail -n 1)
case "$verdict" in
    "FOUR-STATE PASS") exit 0 ;;
    "FOUR-STATE FAIL") exit 1 ;;
    *) fail "the simulation stopped before its end" ;;
esac
