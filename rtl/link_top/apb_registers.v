// APB registers

module apb_registers (
    input  wire         apb_clock,
    input  wire         apb_reset,
    input  wire         core_clock,
    input  wire         core_reset,

    // APB slave
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output reg  [31:0]  apb_prdata,
    output reg          apb_pready,
    output reg          apb_pslverr,
    output wire         apb_irq,

    // core-side port registers
    output reg  [7:0]   port_access,
    output reg          port_write,
    output reg  [3:0]   port_index,
    output reg  [31:0]  port_data,
    input  wire [255:0] port_read_data,
    input  wire [7:0]   port_config_busy,
    input  wire [7:0]   port_interrupt
);

    localparam [31:0] BLOCK_ID = 32'h494C_0100;

    localparam APB_IDLE = 1'b0;
    localparam APB_WAIT = 1'b1;

    localparam CORE_IDLE   = 2'd0;
    localparam CORE_ACCESS = 2'd1;
    localparam CORE_CONFIG = 2'd2;
    localparam CORE_ACK    = 2'd3;

    // APB side
    wire        access_start;
    wire        select_id;
    wire        select_status;
    wire        select_summary;
    wire        select_port;
    wire        ack_synced;
    wire        ready_synced;

    reg         apb_state;
    reg         core_request;
    reg  [9:0]  request_address;
    reg         request_write;
    reg  [31:0] request_data;

    // core side
    wire        request_synced;
    wire [2:0]  request_port;
    wire        request_summary;

    reg  [1:0]  core_state;
    reg         core_ack;
    reg         core_ready;
    reg         core_interrupt;
    reg  [31:0] core_reply;
    reg  [2:0]  access_port;
    reg         access_summary;

    // Decode the APB address
    assign access_start = apb_psel & apb_penable & ~apb_pready & (apb_state == APB_IDLE);
    assign select_id = (apb_paddr[11:2] == 10'd0);
    assign select_status = (apb_paddr[11:2] == 10'd1);
    assign select_summary = (apb_paddr[11:2] == 10'd2);
    assign select_port = (apb_paddr[11:10] == 2'b00) & ((apb_paddr[9:8] == 2'b01) | (apb_paddr[9:8] == 2'b10))
                       & (apb_paddr[5:2] <= 4'd13);

    // Serve APB-side registers at once; pass the rest to the core domain
    always @(posedge apb_clock) begin
        if (apb_reset) begin
            apb_state <= APB_IDLE;
            core_request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b0;
            case (apb_state)
                APB_IDLE: begin
                    if (access_start) begin
                        if (select_id) begin
                            apb_prdata <= BLOCK_ID;
                            apb_pslverr <= 1'b0;
                            apb_pready <= 1'b1;
                        end else if (select_status) begin
                            apb_prdata <= {31'd0, ready_synced};
                            apb_pslverr <= 1'b0;
                            apb_pready <= 1'b1;
                        end else if (~(select_summary | select_port) | ~ready_synced) begin
                            apb_prdata <= 32'd0;
                            apb_pslverr <= 1'b1;
                            apb_pready <= 1'b1;
                        end else if (~ack_synced) begin
                            core_request <= 1'b1;
                            apb_state <= APB_WAIT;
                        end
                    end
                end
                default: begin
                    if (ack_synced) begin
                        apb_prdata <= request_write ? 32'd0 : core_reply;
                        apb_pslverr <= 1'b0;
                        apb_pready <= 1'b1;
                        core_request <= 1'b0;
                        apb_state <= APB_IDLE;
                    end else if (~ready_synced) begin
                        apb_prdata <= 32'd0;
                        apb_pslverr <= 1'b1;
                        apb_pready <= 1'b1;
                        core_request <= 1'b0;
                        apb_state <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the access stable while the request crosses
    always @(posedge apb_clock) begin
        if (access_start & (apb_state == APB_IDLE)) begin
            request_address <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_data <= apb_pwdata;
        end
    end

    // Handshake synchronizers
    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clock    (core_clock),
        .reset    (core_reset),
        .data_in  (core_request),
        .data_out (request_synced)
    );

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clock    (apb_clock),
        .reset    (apb_reset),
        .data_in  (core_ack),
        .data_out (ack_synced)
    );

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clock    (apb_clock),
        .reset    (apb_reset),
        .data_in  (core_ready),
        .data_out (ready_synced)
    );

    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_interrupt_sync (
        .clock    (apb_clock),
        .reset    (apb_reset),
        .data_in  (core_interrupt),
        .data_out (apb_irq)
    );

    // Port p sits at 0x100 + p * 0x40
    assign request_port = {~request_address[6], request_address[5:4]};
    assign request_summary = (request_address == 10'd2);

    // Core side of the access. A configuration write completes once the
    // partition has taken it. A request dropped by an APB reset is left.
    always @(posedge core_clock) begin
        if (core_reset) begin
            core_state <= CORE_IDLE;
            core_ack <= 1'b0;
            core_ready <= 1'b0;
            core_interrupt <= 1'b0;
            port_access <= 8'd0;
        end else begin
            core_ready <= 1'b1;
            core_interrupt <= |port_interrupt;
            port_access <= 8'd0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_synced & ~core_ack) begin
                        port_access <= request_summary ? 8'd0 : (8'd1 << request_port);
                        core_state <= CORE_ACCESS;
                    end
                end
                CORE_ACCESS: begin
                    if (port_write & ~access_summary & (port_index <= 4'd5)) begin
                        core_state <= CORE_CONFIG;
                    end else begin
                        core_ack <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                CORE_CONFIG: begin
                    if (~request_synced) begin
                        core_state <= CORE_IDLE;
                    end else if (~port_config_busy[access_port]) begin
                        core_ack <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                default: begin
                    if (~request_synced) begin
                        core_ack <= 1'b0;
                        core_state <= CORE_IDLE;
                    end
                end
            endcase
        end
    end

    // Copy the access into the core domain
    always @(posedge core_clock) begin
        if ((core_state == CORE_IDLE) & request_synced & ~core_ack) begin
            port_write <= request_write;
            port_index <= request_address[3:0];
            port_data <= request_data;
            access_port <= request_port;
            access_summary <= request_summary;
        end
    end

    always @(posedge core_clock) begin
        if (core_state == CORE_ACCESS) begin
            core_reply <= access_summary ? {24'd0, port_interrupt} : port_read_data[access_port*32 +: 32];
        end
    end

endmodule
