// Receive deskew and bonding

module rx_deskew_bond #(
    parameter ELASTIC_DEPTH = 12
) (
    input  wire        clock,
    input  wire        reset,

    // lane 0 elastic buffer
    input  wire        lane0_valid,
    input  wire [31:0] lane0_data,
    input  wire [1:0]  lane0_kind,
    output wire        lane0_hold,

    // lane 1 elastic buffer
    input  wire        lane1_valid,
    input  wire [31:0] lane1_data,
    input  wire [1:0]  lane1_kind,
    output wire        lane1_hold,

    // aligned SKPEND on both lanes
    output wire        ordered_set_end,

    // bonded pairs, lane 0 in bits 31:0
    output reg         bonded,
    output wire        bond_valid,
    output wire [63:0] bond_data
);

    localparam [1:0] KIND_DATA    = 2'd0;
    localparam [1:0] KIND_CONTROL = 2'd1;
    localparam [1:0] KIND_SKP_END = 2'd3;

    // Hold a lane for up to the depth less the words in flight and one
    // more, so that the skew of a run inside the receive tolerance is
    // taken up again after a restart
    localparam [3:0] WAIT_LIMIT   = ELASTIC_DEPTH - 4;

    reg       lane0_waiting;
    reg       lane1_waiting;
    reg [3:0] wait_count;

    // Find the SKPEND word on each lane
    wire lane0_end  = lane0_valid & (lane0_kind == KIND_SKP_END);
    wire lane1_end  = lane1_valid & (lane1_kind == KIND_SKP_END);
    wire lane0_at   = lane0_end | lane0_waiting;
    wire lane1_at   = lane1_end | lane1_waiting;
    wire both_at    = lane0_at & lane1_at;
    wire wait_over  = (wait_count == WAIT_LIMIT);

    // Bonded lanes read each slot together, so a control word beside a
    // SKPEND is the other lane's ordered set closed without its SKPEND. The
    // set ends there on both lanes and the alignment is kept.
    wire lane0_closed = lane0_valid & (lane0_kind == KIND_CONTROL);
    wire lane1_closed = lane1_valid & (lane1_kind == KIND_CONTROL);
    wire end_lost     = bonded & ((lane0_end & lane1_closed) | (lane1_end & lane0_closed));
    wire set_end      = both_at | end_lost;

    // Hold the earlier lane until the other reaches its SKPEND
    assign lane0_hold = lane0_at & ~set_end & ~wait_over;
    assign lane1_hold = lane1_at & ~set_end & ~wait_over;
    assign ordered_set_end = set_end;

    // Pair words only while both lanes carry the same kind
    wire lane0_word = lane0_valid & (lane0_kind == KIND_DATA);
    wire lane1_word = lane1_valid & (lane1_kind == KIND_DATA);
    wire mismatch   = (lane0_valid != lane1_valid) | (lane0_word != lane1_word);

    assign bond_valid = bonded & lane0_word & lane1_word;
    assign bond_data = {lane1_data, lane0_data};

    always @(posedge clock) begin
        if (reset) begin
            lane0_waiting <= 1'b0;
            lane1_waiting <= 1'b0;
            wait_count <= 4'd0;
            bonded <= 1'b0;
        end else if (set_end) begin
            lane0_waiting <= 1'b0;
            lane1_waiting <= 1'b0;
            wait_count <= 4'd0;
            bonded <= 1'b1;
        end else if (lane0_at || lane1_at) begin
            // Give up on skew beyond the limit and try the next set
            if (wait_over) begin
                lane0_waiting <= 1'b0;
                lane1_waiting <= 1'b0;
                wait_count <= 4'd0;
            end else begin
                lane0_waiting <= lane0_at;
                lane1_waiting <= lane1_at;
                wait_count <= wait_count + 4'd1;
            end
            bonded <= 1'b0;
        end else if (mismatch) begin
            bonded <= 1'b0;
        end
    end

endmodule
