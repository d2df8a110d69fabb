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

    // The fill that matters is its peak: an empty buffer only skips a read
    // slot on both lanes, but a full one loses words. The lane may bunch its
    // valid-low cycles, so the fill rises and falls by up to that many words
    // between ordered sets, on each lane at its own phase. The peak of both
    // fills between two ordered sets is held between the two limits: a drop
    // when it is over HIGH_PEAK, an add when it is under LOW_PEAK. The read
    // side sees the write pointer about two words late, and the peak leaves
    // three more entries for the words that arrive while a drop is pending.
    localparam integer HIGH_LIMIT = ELASTIC_DEPTH - 5;
    localparam integer LOW_LIMIT  = ELASTIC_DEPTH / 2 - 1;
    localparam [4:0]   HIGH_PEAK  = HIGH_LIMIT[4:0];
    localparam [4:0]   LOW_PEAK   = LOW_LIMIT[4:0];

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

    // Peak of both fills since the last ordered set
    reg        [4:0] peak;
    reg              window_ready;
    reg              cooling;
    wire       [4:0] lane_peak = (lane0_fill > lane1_fill) ? lane0_fill : lane1_fill;

    always @(posedge clock) begin
        if (reset) begin
            peak <= 5'd0;
            window_ready <= 1'b0;
        end else if (ordered_set_end) begin
            peak <= lane_peak;
            window_ready <= 1'b1;
        end else if (lane_peak > peak) begin
            peak <= lane_peak;
        end
    end

    // Decide at the next ordered set. A command is carried out in the SKP
    // words just ahead of that set's end, after its window was taken, so
    // the decision that follows a command is skipped.
    wire decide = ordered_set_end & window_ready & ~cooling;
    wire too_full  = (peak > HIGH_PEAK);
    wire too_empty = (peak < LOW_PEAK);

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
