// SKP add and drop control

module skp_control #(
    parameter ELASTIC_DEPTH = 12
) (
    input  wire       clock,
    input  wire       reset,

    // both lanes' elastic buffers
    input  wire [4:0] lane0_fill,
    input  wire [4:0] lane1_fill,
    input  wire       ordered_set_end,
    output wire       read_enable,
    output reg        skp_add,
    output reg        skp_drop
);

    // The read side sees the write pointer about two words late, so the
    // fill it reads midway between underflow and overrun is DEPTH/2 - 1.
    // The sum of both fills is averaged over 32 cycles and held within
    // one word of twice that.
    localparam integer TARGET_SUM = ELASTIC_DEPTH - 2;
    localparam integer HIGH_LIMIT = (TARGET_SUM + 1) * 32;
    localparam integer LOW_LIMIT  = (TARGET_SUM - 1) * 32;
    localparam [10:0]  HIGH_TOTAL = HIGH_LIMIT[10:0];
    localparam [10:0]  LOW_TOTAL  = LOW_LIMIT[10:0];

    // Read 32 of every 33 cycles, as the lanes deliver
    reg [5:0] slot_count;

    always @(posedge clock) begin
        if (reset) begin
            slot_count <= 6'd0;
        end else if (slot_count == 6'd32) begin
            slot_count <= 6'd0;
        end else begin
            slot_count <= slot_count + 6'd1;
        end
    end

    assign read_enable = (slot_count != 6'd32);

    // Sum both fills over the 32 cycles after each ordered set
    reg  [10:0] fill_total;
    reg  [4:0]  window_count;
    reg         window_open;
    reg         window_ready;
    reg         cooling;
    wire [5:0]  fill_sum = {1'b0, lane0_fill} + {1'b0, lane1_fill};

    always @(posedge clock) begin
        if (reset) begin
            fill_total <= 11'd0;
            window_count <= 5'd0;
            window_open <= 1'b0;
            window_ready <= 1'b0;
        end else if (ordered_set_end) begin
            fill_total <= 11'd0;
            window_count <= 5'd0;
            window_open <= 1'b1;
            window_ready <= 1'b0;
        end else if (window_open) begin
            fill_total <= fill_total + {5'd0, fill_sum};
            window_count <= window_count + 5'd1;
            if (window_count == 5'd31) begin
                window_open <= 1'b0;
                window_ready <= 1'b1;
            end
        end
    end

    // Decide at the next ordered set. A command is carried out in the SKP
    // words just ahead of that set's end, after its window was taken, so
    // the decision that follows a command is skipped.
    wire decide = ordered_set_end & window_ready & ~cooling;
    wire too_full  = (fill_total > HIGH_TOTAL);
    wire too_empty = (fill_total < LOW_TOTAL);

    always @(posedge clock) begin
        if (reset) begin
            skp_add <= 1'b0;
            skp_drop <= 1'b0;
            cooling <= 1'b0;
        end else begin
            skp_add <= decide & too_empty;
            skp_drop <= decide & too_full;
            if (ordered_set_end) begin
                cooling <= decide & (too_empty | too_full);
            end
        end
    end

endmodule
