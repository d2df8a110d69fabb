// Port registers, core side

module port_registers (
    input  wire        clock,
    input  wire        reset,
    input  wire        scan_enable,

    // register access
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [3:0]  access_index,
    input  wire [31:0] access_data,
    input  wire [119:0] limit_load,
    output reg  [31:0] read_data,
    output wire        config_busy,

    // partition configuration
    output reg         config_valid,
    output wire [3:0]  config_address,
    output reg  [23:0] config_data,
    input  wire        config_ack,

    // partition status and events
    input  wire [2:0]  status_link_state,
    input  wire        status_in_reset,
    input  wire [3:0]  status_event,
    input  wire        clock_on,
    input  wire        tx_discard,
    output wire        link_reset_ahead,

    // retry reads at the partition's pins
    input  wire        retry_read_valid,
    input  wire        retry_return_valid,

    output reg         interrupt_request
);

    genvar index;
    integer bit_index;

    wire        write_access;
    wire [15:0] write_select;
    wire [4:0]  counter_event;
    wire [5:0]  interrupt_event;
    wire        counter_clock;
    wire        counter_enable;
    wire [5:0]  dirty_select;

    reg  [2:0]  control;
    reg  [1:0]  command;
    wire [119:0] limit;
    wire [79:0] counter;
    reg  [5:0]  interrupt_status;
    reg  [5:0]  interrupt_enable;
    reg  [2:0]  previous_state;
    reg  [5:0]  dirty;
    reg  [2:0]  forward_index;
    reg  [2:0]  config_index;
    wire        link_reset_taken;
    reg         link_reset_taken_seen;
    reg         retry_read_seen;
    reg         retry_return_seen;
    reg  [2:0]  retry_outstanding;
    reg  [5:0]  retry_age;
    reg  [5:0]  retry_latency;
    wire        retry_answered;
    wire        retry_head_start;

    assign write_access = access_valid & access_write;
    assign write_select = write_access ? (16'd1 << access_index) : 16'd0;

    // Port control; resume and suspend are commands and read as 0
    always @(posedge clock) begin
        if (reset) begin
            control <= 3'd0;
            command <= 2'd0;
        end else if (write_select[0]) begin
            control <= access_data[2:0];
            command <= access_data[4:3];
        end else if (config_valid & config_ack & (config_address == 4'd0)) begin
            command <= 2'd0;
        end
    end

    // Timer limits, loaded with a write or, in reset, with their reset
    // values; the load values are shared by all ports
    generate
        for (index = 1; index <= 5; index = index + 1) begin : g_limit
            wire        limit_clock;
            reg  [23:0] limit_value;

            clock_gate u_gate (
                .clock_in    (clock),
                .enable      (reset | write_select[index]),
                .test_enable (scan_enable),
                .clock_out   (limit_clock)
            );

            always @(posedge limit_clock) begin
                limit_value <= limit_load[(index-1)*24 +: 24];
            end

            assign limit[(index-1)*24 +: 24] = limit_value;
        end
    endgenerate

    // Forward each changed register to the partition, lowest first.
    // All six go out after reset, so the partition holds these values.
    // The data comes straight from the register, which no write changes
    // while the port is busy forwarding.
    always @(*) begin
        forward_index = 3'd5;
        for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
            if (dirty[bit_index]) begin
                forward_index = bit_index[2:0];
            end
        end
    end

    always @(*) begin
        case (config_index)
            3'd0: config_data = {19'd0, command, control};
            3'd1: config_data = limit[23:0];
            3'd2: config_data = limit[47:24];
            3'd3: config_data = limit[71:48];
            3'd4: config_data = limit[95:72];
            default: config_data = limit[119:96];
        endcase
    end

    assign dirty_select = (~config_valid & (|dirty)) ? (6'd1 << forward_index) : 6'd0;

    always @(posedge clock) begin
        if (reset) begin
            dirty <= 6'b111111;
            config_valid <= 1'b0;
        end else begin
            dirty <= (dirty & ~dirty_select) | write_select[5:0];
            if (|dirty_select) begin
                config_valid <= 1'b1;
            end else if (config_ack) begin
                config_valid <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (|dirty_select) begin
            config_index <= forward_index;
        end
    end

    assign config_address = {1'b0, config_index};

    assign config_busy = (|dirty) | config_valid;

    // Warn the fabric link of a link reset that the partition has taken.
    // The partition's status rises exactly two cycles after its acknowledge,
    // whatever its clock gate did before, so the ready bit, registered from
    // this, falls exactly one cycle ahead of the reset.
    assign link_reset_taken = config_valid & config_ack & (config_address == 4'd0) & config_data[0];

    always @(posedge clock) begin
        if (reset) begin
            link_reset_taken_seen <= 1'b0;
        end else begin
            link_reset_taken_seen <= link_reset_taken;
        end
    end

    assign link_reset_ahead = link_reset_taken | link_reset_taken_seen;

    // Error counters saturate; a write clears one
    assign counter_event = {tx_discard, status_event};
    assign counter_enable = reset | (|counter_event) | (|write_select[11:7]);

    clock_gate u_counter_gate (
        .clock_in    (clock),
        .enable      (counter_enable),
        .test_enable (scan_enable),
        .clock_out   (counter_clock)
    );

    generate
        for (index = 0; index < 5; index = index + 1) begin : g_counter
            reg [15:0] count;

            always @(posedge counter_clock) begin
                if (reset | write_select[index + 7]) begin
                    count <= {15'd0, counter_event[index] & ~reset};
                end else if (counter_event[index] & ~(&count)) begin
                    count <= count + 1'b1;
                end
            end

            assign counter[index*16 +: 16] = count;
        end
    endgenerate

    // Interrupts; a new event wins over a clear in the same cycle
    assign interrupt_event = {previous_state != status_link_state, counter_event};

    always @(posedge clock) begin
        if (reset) begin
            previous_state <= 3'd0;
            interrupt_status <= 6'd0;
            interrupt_enable <= 6'd0;
            interrupt_request <= 1'b0;
        end else begin
            previous_state <= status_link_state;
            if (write_select[12]) begin
                interrupt_status <= (interrupt_status & ~access_data[5:0]) | interrupt_event;
            end else begin
                interrupt_status <= interrupt_status | interrupt_event;
            end
            if (write_select[13]) begin
                interrupt_enable <= access_data[5:0];
            end
            interrupt_request <= |(interrupt_status & interrupt_enable);
        end
    end

    // Time each retry read to its own return. The nets are registered
    // first, so the monitor adds no load to the partition's pin paths, and
    // both are late by the same cycle. Returns come in request order, and a
    // queued read is timed from the return of the read ahead of it.
    always @(posedge clock) begin
        if (reset) begin
            retry_read_seen <= 1'b0;
            retry_return_seen <= 1'b0;
        end else begin
            retry_read_seen <= retry_read_valid;
            retry_return_seen <= retry_return_valid;
        end
    end

    assign retry_answered = retry_return_seen & (retry_outstanding != 3'd0);
    assign retry_head_start = retry_answered ? (retry_read_seen | (retry_outstanding != 3'd1))
                                             : (retry_read_seen & (retry_outstanding == 3'd0));

    // Count from 2 at the edge after the request, so that a return seen
    // three cycles after its request reads 4, the edge at which the
    // partition takes it
    always @(posedge clock) begin
        if (reset) begin
            retry_outstanding <= 3'd0;
            retry_age <= 6'd0;
        end else begin
            if (retry_read_seen & ~retry_answered & ~(&retry_outstanding)) begin
                retry_outstanding <= retry_outstanding + 1'b1;
            end else if (~retry_read_seen & retry_answered) begin
                retry_outstanding <= retry_outstanding - 1'b1;
            end
            if (retry_head_start) begin
                retry_age <= 6'd2;
            end else if ((retry_outstanding != 3'd0) & ~(&retry_age)) begin
                retry_age <= retry_age + 1'b1;
            end
        end
    end

    // Keep the largest. A return in the cycle of a clearing write counts.
    always @(posedge clock) begin
        if (reset) begin
            retry_latency <= 6'd0;
        end else if (write_select[15]) begin
            retry_latency <= retry_answered ? retry_age : 6'd0;
        end else if (retry_answered & (retry_age > retry_latency)) begin
            retry_latency <= retry_age;
        end
    end

    // Read the addressed register
    always @(*) begin
        case (access_index)
            4'd0: read_data = {29'd0, control};
            4'd1: read_data = {8'd0, limit[23:0]};
            4'd2: read_data = {8'd0, limit[47:24]};
            4'd3: read_data = {8'd0, limit[71:48]};
            4'd4: read_data = {8'd0, limit[95:72]};
            4'd5: read_data = {8'd0, limit[119:96]};
            4'd6: read_data = {27'd0, clock_on, status_in_reset, status_link_state};
            4'd7: read_data = {16'd0, counter[15:0]};
            4'd8: read_data = {16'd0, counter[31:16]};
            4'd9: read_data = {16'd0, counter[47:32]};
            4'd10: read_data = {16'd0, counter[63:48]};
            4'd11: read_data = {16'd0, counter[79:64]};
            4'd12: read_data = {26'd0, interrupt_status};
            4'd13: read_data = {26'd0, interrupt_enable};
            4'd15: read_data = {26'd0, retry_latency};
            default: read_data = 32'd0;
        endcase
    end

endmodule
