#!/bin/sh
# Planted faults of the replay engine's unit testbench: each line edits one
# RTL line, and the testbench must fail with the message given.
# Usage: plant_bugs.sh BUILD_DIR
set -u
out=$1/bug
tb=tb/unit/replay/tb_replay_engine.v
missed=0
count=0

plant() {
    name=$1 file=$2 edit=$3 message=$4
    count=$((count + 1))
    rm -rf "$out/$name" && mkdir -p "$out/$name"
    cp rtl/replay/*.v "$out/$name/"
    sed -i "$edit" "$out/$name/$file"
    if cmp -s "rtl/replay/$file" "$out/$name/$file"; then
        echo "FAIL $name: the edit matched no line of $file"
        missed=$((missed + 1))
        return
    fi
    if ! iverilog -g2005 -o "$out/$name/tb.vvp" -s tb_replay_engine $tb "$out/$name"/*.v > "$out/$name/build.log" 2>&1; then
        echo "FAIL $name: does not build"
        missed=$((missed + 1))
        return
    fi
    vvp -n "$out/$name/tb.vvp" > "$out/$name/tb.log" 2>&1
    if grep -q '^tb_replay_engine: PASS' "$out/$name/tb.log"; then
        echo "FAIL $name: the testbench passed"
        missed=$((missed + 1))
    elif ! grep -q "FAIL.*$message" "$out/$name/tb.log"; then
        echo "FAIL $name: no '$message' line"
        missed=$((missed + 1))
    else
        echo "CAUGHT $name: $(grep -m1 "FAIL.*$message" "$out/$name/tb.log")"
    fi
}

# releases during a replay
plant release_hold replay_class.v \
    's/wire release_want  = !rewind_pending \&\& !replaying \&\& /wire release_want  = !rewind_pending \&\& /' \
    'replay reads a released ring word'

# an 8-word buffer, as before the block RAM
plant short_buffer replay_class.v \
    "/wire buffer_space/s/11'd518/11'd7/" \
    'frame not taken whole'

# a buffer filled to 520 words, so the block RAM is written where it reads
plant buffer_top replay_class.v \
    "/wire buffer_space/s/11'd518/11'd519/" \
    'output buffer assertions'

# the block RAM path for every word
plant no_bypass replay_buffer.v \
    's/wire push_front   = push \&\& !spilled \&\& /wire push_front   = 1'"'"'b0 \&\& /' \
    'new frame not passed on in one cycle'

# first bit not rebuilt behind the block RAM
plant first_lost replay_buffer.v \
    's/head_first <= front_head\[32\];/head_first <= 1'"'"'b0;/' \
    'outside a frame'

# a third frame admitted into the buffer
plant frames_unbounded replay_class.v \
    "/wire buffer_open/s/at_most({1'b0, fill}, 11'd136) \&\& !frames_held\[1\]/1'b1/" \
    'second frame taken while the first fills the buffer'

# room flag that ignores the buffer
plant room_always replay_class.v \
    's/ \&\& buffer_early;/;/' \
    'room flag raised'

# timer that runs while the class still holds a frame
plant timer_in_buffer replay_class.v \
    's/wire       timer_clear  = ack_moves || !timer_on || sending || line_busy;/wire       timer_clear  = ack_moves || !timer_on || line_busy;/' \
    'replay timer ran out for a frame still in the buffer'

# bulk timer that ignores express frames on the line
plant timer_behind_express replay_class.v \
    's/wire       timer_clear  = ack_moves || !timer_on || sending || line_busy;/wire       timer_clear  = ack_moves || !timer_on || sending;/' \
    'bulk replay timer ran out while express'

# R0 that does not wait for a tag in C3
plant r0_beside_c3 replay_class.v \
    's/ \&\& !write_held \&\& !c3_valid$/ \&\& !write_held/' \
    'transmit header'

# timer that ends one cycle early
plant timer_early replay_timer.v \
    's/state_after(PERIOD - 1)/state_after(PERIOD - 2)/' \
    'timer does not end at its count'

# both classes granted a ring read in the same cycle
plant no_read_priority replay_engine.v \
    's/wire bulk_read_slot    = !read_taken \&\& !(express_read_want \&\& !express_read_last);/wire bulk_read_slot    = !read_taken;/' \
    'shared decoder given words in adjacent cycles'

# express first at the decoder, so bulk waits while express reads a frame at a word a cycle
plant express_first replay_engine.v \
    's/wire express_read_slot = !read_taken \&\& !(bulk_read_want \&\& express_read_last);/wire express_read_slot = !read_taken;/;s/wire bulk_read_slot    = !read_taken \&\& !(express_read_want \&\& !express_read_last);/wire bulk_read_slot    = !read_taken \&\& !express_read_want;/' \
    'bulk ring read wanted for four cycles without a grant'

# bulk first at the decoder
plant bulk_first replay_engine.v \
    's/wire express_read_slot = !read_taken \&\& !(bulk_read_want \&\& express_read_last);/wire express_read_slot = !read_taken \&\& !bulk_read_want;/;s/wire bulk_read_slot    = !read_taken \&\& !(express_read_want \&\& !express_read_last);/wire bulk_read_slot    = !read_taken;/' \
    'express ring read wanted for four cycles without a grant'

# decoder input switched back to bulk while it corrects an express half
plant decode_select replay_engine.v \
    's/wire express_code_select = express_decode_valid || (decoded_valid \&\& decoding_express);/wire express_code_select = express_decode_valid;/' \
    'data word differs from the frame written under its number'

# stall stomp with no frame waiting for the output
plant stall_alone replay_class.v \
    's/wire stall_stomp   = REQUEUE \&\& stall_last \&\& frame_waiting \&\& /wire stall_stomp   = REQUEUE \&\& stall_last \&\& /' \
    'stall stomp without a long stall and a waiting frame'

# stall-stomped frame with no good copy behind it
plant requeue_none replay_class.v \
    's/requeue_entry <= stalled \&\& !fab_bad;/requeue_entry <= 1'"'"'b0;/' \
    'number of transmit headers'

# good copy written but given no number of its own
plant requeue_no_number replay_class.v \
    's/if (header_take || requeue_taken)/if (header_take)/' \
    'number of transmit headers'

# no grant window: a header granted just before a rewind waits for the replay
plant no_grant_window replay_class.v \
    "s/GRANT_WINDOW = OUTPUT_BLOCK_RAM ? 3'd7 : 3'd0;/GRANT_WINDOW = 3'd0;/" \
    'header granted before a rewind waits for the replay'

# a held frame pushed into the buffer, ahead of its replay
plant held_pushed replay_class.v \
    "s/wire header_push   = (header_take \&\& !rewind_pending) || replay_header;/wire header_push   = header_take || replay_header;/;s/held_back   <= rewind_pending;/held_back   <= 1'b0;/" \
    'held frame sent ahead of its replay'

# an ack still drops the timeout rewind that a held frame waits for
plant held_timeout_dropped replay_class.v \
    "/if (rewind_pending)$/{n;s/rewind_timeout <= 1'b0;/rewind_timeout <= rewind_timeout;/}" \
    'late frame never sent'

# held headers counted at the gate as if they were in the buffer
plant held_counted replay_engine.v \
    's/ \& ~header_held) | class_replayed;/) | class_replayed;/' \
    'gate counts a header that is not in the buffer'

# a reset of the link state that ends a replay in its header push cycle
plant reset_at_push replay_class.v \
    's/(mode == RHDR \&\& !replay_header)/mode == RHDR/' \
    'first new frame after a reset in a replay is not bulk 0'

echo "test-replay-unit-bug: $((count - missed)) of $count planted faults caught"
test $missed -eq 0
