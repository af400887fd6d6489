// Output buffer of one replay class: 8 words of LUT RAM in front of 512 x 36 of block RAM.
//
// A word goes straight into the front FIFO while the front has room and the
// block RAM part is empty, so an idle output sees it on the next cycle as
// before. Once the front has filled, later words go to the block RAM and come
// back into the front in order as it drains, one a cycle. Neither memory
// keeps the first bit: the head is a header exactly when the word popped
// before it was a last word.
module replay_buffer #(
    parameter BLOCK_RAM = 1'b1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        push,
    input  wire [36:0] push_word,

    output wire        valid,
    input  wire        pop,
    output wire [36:0] head,

    output wire [9:0]  fill
);

    localparam [3:0] FRONT_WORDS = 4'd8;

    // front FIFO, {bad, bytes, last, data}
    reg [35:0] front_mem [0:7];
    reg [2:0]  front_read;
    reg [2:0]  front_write;
    reg [3:0]  front_count;
    reg        head_first;
    wire [35:0] front_head = front_mem[front_read];

    // Block RAM part, {bad, bytes, last, data}. The class keeps the buffer
    // to 519 words, so a push never writes the word being read, and no bypass
    // is built for that. The pointers carry one bit more than the address,
    // because the block RAM can hold all 512 words while nothing is pushed.
    (* no_rw_check *) reg [35:0] back_mem [0:511];
    reg [9:0]  back_read;
    reg [9:0]  back_write;
    reg        refill;
    reg [35:0] refill_word;
    reg [9:0]  held;

    // Without the block RAM every word sits in the front, so the front's own
    // count is the fill, which keeps the wide counter off the pop path.
    assign fill = BLOCK_RAM ? held : {6'd0, front_count};

    // three-bit increment in LUTs, cheaper than a short carry chain
    function [2:0] next_pointer;
        input [2:0] pointer;
        begin
            next_pointer = {pointer[2] ^ (pointer[1] & pointer[0]), pointer[1] ^ pointer[0], !pointer[0]};
        end
    endfunction

    // A word in flight from the block RAM counts as spilled, so a push in that
    // cycle queues behind it instead of overtaking it.
    // Without the block RAM the class keeps the buffer to the front's eight
    // words, and a push that would spill is an error.
    wire back_empty   = !BLOCK_RAM || back_read == back_write;
    wire spilled      = !back_empty || refill;
    wire push_front   = push && !spilled && front_count != FRONT_WORDS;
    wire push_back    = BLOCK_RAM && push && !push_front;
    wire refill_issue = !back_empty && !front_count[3] && !(front_count == 4'd7 && refill);

    wire        front_write_enable = push_front || refill;
    wire [35:0] front_word = refill ? refill_word : {push_word[36:33], push_word[31:0]};

    assign valid = front_count != 4'd0;
    assign head  = {front_head[35:32], head_first, front_head[31:0]};

    // front
    always @(posedge clk) begin
        if (front_write_enable)
            front_mem[front_write] <= front_word;
        if (rst) begin
            front_read  <= 3'd0;
            front_write <= 3'd0;
            front_count <= 4'd0;
            head_first  <= 1'b1;
        end else begin
            if (front_write_enable)
                front_write <= next_pointer(front_write);
            if (pop) begin
                front_read <= next_pointer(front_read);
                head_first <= front_head[32];
            end
            front_count <= front_count + {3'd0, front_write_enable} - {3'd0, pop};
        end
    end

    // block RAM
    always @(posedge clk) begin
        if (push_back)
            back_mem[back_write[8:0]] <= {push_word[36:33], push_word[31:0]};
        if (refill_issue)
            refill_word <= back_mem[back_read[8:0]];
    end

    always @(posedge clk) begin
        if (rst) begin
            back_read  <= 10'd0;
            back_write <= 10'd0;
            refill     <= 1'b0;
            held       <= 10'd0;
        end else begin
            if (push_back)
                back_write <= back_write + 10'd1;
            if (refill_issue)
                back_read <= back_read + 10'd1;
            refill     <= refill_issue;
            held       <= held + {9'd0, push} - {9'd0, pop};
        end
    end

`ifndef SYNTHESIS
    // The first bit is rebuilt from the frame structure, so every word pushed
    // must follow it: a header after a last word and nowhere else.
    integer   buffer_errors;
    reg [9:0] back_peak;
    reg       push_last_seen;
    wire [9:0] back_words = back_write - back_read;
    initial buffer_errors = 0;
    initial back_peak = 10'd0;

    always @(posedge clk)
        if (!rst && back_words > back_peak)
            back_peak <= back_words;

    always @(posedge clk) begin
        if (rst)
            push_last_seen <= 1'b1;
        else if (push)
            push_last_seen <= push_word[33];
        if (!rst && push && push_word[32] != push_last_seen) begin
            buffer_errors <= buffer_errors + 1;
            $display("%t replay_buffer assertion: %m pushed first=%b after last=%b",
                     $time, push_word[32], push_last_seen);
        end
        if (!rst && push_back && back_write == {!back_read[9], back_read[8:0]}) begin
            buffer_errors <= buffer_errors + 1;
            $display("%t replay_buffer assertion: %m wrote the block RAM word that it holds or reads", $time);
        end
        if (!rst && !BLOCK_RAM && push && !push_front) begin
            buffer_errors <= buffer_errors + 1;
            $display("%t replay_buffer assertion: %m pushed into a full front with no block RAM", $time);
        end
        if (!rst && held != (back_write - back_read) + {6'd0, front_count} + {9'd0, refill}) begin
            buffer_errors <= buffer_errors + 1;
            $display("%t replay_buffer assertion: %m holds %0d words by its count, %0d in its memories",
                     $time, held, (back_write - back_read) + {6'd0, front_count} + {9'd0, refill});
        end
        if (!rst && pop && !valid) begin
            buffer_errors <= buffer_errors + 1;
            $display("%t replay_buffer assertion: %m popped while empty", $time);
        end
    end
`endif

endmodule
