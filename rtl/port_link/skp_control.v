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
    input  wire       bonded,
    output wire       read_enable,
    output reg        skp_add,
    output reg        skp_drop,
    output reg  [4:0] restart_skip
);

    // Steer by the lowest fill, not the highest. An empty buffer only skips
    // a slot on both lanes, and the swing above the trough comes from the
    // runs, the skew and the pointer delay, which no command lowers. A drop
    // is due as soon as the trough leaves empty, because a drop too many
    // costs only an empty slot later. An add needs a window that ran empty
    // with a low peak on both lanes, so that an add and a drop never follow
    // each other without runs.
    localparam [4:0] DROP_TROUGH = 5'd1;
    localparam [4:0] ADD_PEAK    = 5'd1;

    // Read 32 of every 33 cycles, as the lanes deliver, and in the 33rd as
    // well while both lanes hold two words or more. A lane's writes come in
    // bunches between its runs of valid-low cycles, and at a fixed pace the
    // lagging lane's fill would climb by up to a run before its next run,
    // on top of the skew that the leading lane holds.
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

    // Restart both lanes at once on a fill out of range, which no command
    // brings back. An add and a drop together carry the restart. Bonded
    // lanes whose fills differ by no more than the depth less three words
    // (the words in flight through the write pointer's synchronizer) both
    // skip as many words as the emptier lane holds, so they stay paired.
    // Other lanes each restart at the write pointer that they see. The
    // window goes on across a restart, so the next ordered set is decided
    // on.
    localparam [4:0] SKIP_REACH = ELASTIC_DEPTH - 3;

    wire out_of_range = (lane0_fill > ELASTIC_DEPTH[4:0]) | (lane1_fill > ELASTIC_DEPTH[4:0]);
    wire restart      = out_of_range & ~(skp_add & skp_drop);

    // Lowest and highest fill of both lanes since the last ordered set
    reg        [4:0] trough;
    reg        [4:0] peak;
    reg              window_ready;
    reg              cooling;
    wire       [4:0] lane_trough = (lane0_fill < lane1_fill) ? lane0_fill : lane1_fill;
    wire       [4:0] lane_peak   = (lane0_fill > lane1_fill) ? lane0_fill : lane1_fill;

    // Catch up in the idle slot
    assign read_enable = (slot_count != 6'd32) | ((lane_trough >= 5'd2) & (lane_peak <= ELASTIC_DEPTH[4:0]));

    always @(posedge clock) begin
        if (reset) begin
            trough <= 5'd0;
        end else if (ordered_set_end) begin
            trough <= lane_trough;
        end else if (lane_trough < trough) begin
            trough <= lane_trough;
        end
    end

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
    wire too_full  = (trough >= DROP_TROUGH);
    wire too_empty = (trough == 5'd0) & (peak <= ADD_PEAK);

    always @(posedge clock) begin
        restart_skip <= (bonded && (lane_peak - lane_trough <= SKIP_REACH)) ? lane_trough : 5'h1F;
    end

    always @(posedge clock) begin
        if (reset) begin
            skp_add <= 1'b0;
            skp_drop <= 1'b0;
            cooling <= 1'b0;
        end else begin
            skp_add <= (decide & too_empty) | restart;
            skp_drop <= (decide & too_full) | restart;
            if (ordered_set_end) begin
                cooling <= decide & (too_empty | too_full);
            end
        end
    end

endmodule
