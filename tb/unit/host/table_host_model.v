// Host port of the address table as the register block sees it
`timescale 1ns / 1ps
module table_host_model (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [1:0]  op,
    input  wire [11:0] index,
    input  wire [47:0] mac,
    input  wire [2:0]  port,
    input  wire        static_entry,
    input  wire        valid,
    input  wire [2:0]  flush_port,
    input  wire        flush_one_port,
    input  wire        flush_static,
    output reg         done = 1'b0,
    output reg         error = 1'b0,
    output reg  [47:0] read_mac = 48'd0,
    output reg  [2:0]  read_port = 3'd0,
    output reg         read_static = 1'b0,
    output reg         read_valid = 1'b0,
    output reg  [1:0]  read_age = 2'd0,

    input  wire        age_tick
);

    // entries by index; the age field is made up from the index
    reg [47:0] entry_mac    [0:4095];
    reg [2:0]  entry_port   [0:4095];
    reg        entry_static [0:4095];
    reg        entry_valid  [0:4095];

    integer slot;
    initial
        for (slot = 0; slot < 4096; slot = slot + 1) begin
            entry_mac[slot]    = 48'd0;
            entry_port[slot]   = 3'd0;
            entry_static[slot] = 1'b0;
            entry_valid[slot]  = 1'b0;
        end

    // the delay of the next command, set by the testbench
    integer delay = 30;

    // what the last command looked like at the port
    integer starts = 0;
    integer errors = 0;
    reg [1:0]  last_op;
    reg [11:0] last_index;
    reg [47:0] last_mac;
    reg [2:0]  last_port;
    reg        last_static, last_valid;
    reg [2:0]  last_flush_port;
    reg        last_flush_one_port, last_flush_static;

    integer remaining = -1;

    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            remaining = -1;
            error <= 1'b0;
        end else begin
            if (start) begin
                if (remaining >= 0) begin
                    errors = errors + 1;
                    $display("FAIL table: %0t command started while the last one runs", $time);
                end
                starts = starts + 1;
                last_op = op;
                last_index = index;
                last_mac = mac;
                last_port = port;
                last_static = static_entry;
                last_valid = valid;
                last_flush_port = flush_port;
                last_flush_one_port = flush_one_port;
                last_flush_static = flush_static;
                remaining = delay;
            end else if (remaining > 0) begin
                remaining = remaining - 1;
            end else if (remaining == 0) begin
                remaining = -1;
                done  <= 1'b1;
                error <= 1'b0;
                case (last_op)
                    2'd0: begin
                        read_mac    <= entry_mac[last_index];
                        read_port   <= entry_port[last_index];
                        read_static <= entry_static[last_index];
                        read_valid  <= entry_valid[last_index];
                        read_age    <= last_index[5:4];
                    end
                    // a multicast address is refused, as the table does
                    2'd1: if (last_valid && last_mac[0]) begin
                        error <= 1'b1;
                    end else begin
                        entry_mac[last_index]    = last_mac;
                        entry_port[last_index]   = last_port;
                        entry_static[last_index] = last_static;
                        entry_valid[last_index]  = last_valid;
                    end
                    2'd2: entry_valid[last_index] = 1'b0;
                    default:
                        for (slot = 0; slot < 4096; slot = slot + 1)
                            if (entry_valid[slot] && (last_flush_static || !entry_static[slot]) &&
                                (!last_flush_one_port || entry_port[slot] == last_flush_port))
                                entry_valid[slot] = 1'b0;
                endcase
            end
        end
    end

    // aging ticks and the spacing between them, in clock cycles
    integer ticks = 0;
    integer cycle = 0;
    integer last_tick_cycle = -1;
    integer min_spacing = 1 << 30, max_spacing = 0;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (age_tick === 1'b1) begin
            if (last_tick_cycle >= 0) begin
                if (cycle - last_tick_cycle < min_spacing) min_spacing = cycle - last_tick_cycle;
                if (cycle - last_tick_cycle > max_spacing) max_spacing = cycle - last_tick_cycle;
            end
            last_tick_cycle = cycle;
            ticks = ticks + 1;
        end
    end

    task clear_spacing;
        begin
            ticks = 0;
            last_tick_cycle = -1;
            min_spacing = 1 << 30;
            max_spacing = 0;
        end
    endtask

endmodule
