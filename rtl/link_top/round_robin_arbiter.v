// Round-robin arbiter

module round_robin_arbiter #(
    parameter WIDTH = 8
) (
    input  wire             clock,
    input  wire             reset,
    input  wire             advance,
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] grant
);

    reg  [WIDTH-1:0] priority_mask;

    wire [WIDTH-1:0] masked_request;
    wire [WIDTH-1:0] masked_first;
    wire [WIDTH-1:0] request_first;
    wire [WIDTH-1:0] grant_shifted;

    // Pick the first request above the last grant, else the first overall
    assign masked_request = request & priority_mask;
    assign masked_first = masked_request & (~masked_request + 1'b1);
    assign request_first = request & (~request + 1'b1);
    assign grant = (|masked_request) ? masked_first : request_first;

    // Move the mask above the granted requester
    assign grant_shifted = {grant[WIDTH-2:0], 1'b0};

    always @(posedge clock) begin
        if (reset) begin
            priority_mask <= {WIDTH{1'b1}};
        end else if (advance & (|request)) begin
            priority_mask <= ~(grant_shifted - 1'b1);
        end
    end

endmodule
