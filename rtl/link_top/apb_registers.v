// APB registers

module apb_registers (
    input  wire         apb_clock,
    input  wire         apb_reset,
    input  wire         core_reset_apb,
    input  wire         core_clock,
    input  wire         core_reset,

    // APB slave
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq,

    // core-side port registers
    output reg  [7:0]   port_access,
    output wire         port_write,
    output wire [3:0]   port_index,
    output wire [31:0]  port_data,
    output wire [119:0] port_limit_load,
    input  wire [255:0] port_read_data,
    input  wire [7:0]   port_config_busy,
    input  wire [7:0]   port_interrupt
);

    localparam [31:0] BLOCK_ID = 32'h494C_0100;

    // Timer limits after core reset, in 24 MHz reference cycles
    localparam [23:0] U1_LIMIT_RESET   = 24'd768;
    localparam [23:0] U2_LIMIT_RESET   = 24'd24000;
    localparam [23:0] LFPS_LIMIT_RESET = 24'd48000;
    localparam [23:0] EXIT_LIMIT_RESET = 24'd144000;
    localparam [23:0] BURST_RESET      = 24'd2400;

    localparam APB_IDLE = 1'b0;
    localparam APB_WAIT = 1'b1;

    localparam CORE_IDLE   = 3'd0;
    localparam CORE_HOLD   = 3'd1;
    localparam CORE_ACCESS = 3'd2;
    localparam CORE_CONFIG = 3'd3;
    localparam CORE_ACK    = 3'd4;

    // APB side
    wire        access_start;
    wire        select_id;
    wire        select_status;
    wire        select_summary;
    wire        select_port;
    wire        ack_synced;
    wire        ready_synced;
    wire        interrupt_synced_n;

    reg         apb_state;
    reg         core_request;
    reg  [9:0]  request_address;
    reg         request_write;
    reg  [31:0] request_data;
    reg  [31:0] prdata_n;
    reg         pready_n;
    reg         pslverr_n;

    // core side
    wire        request_synced;
    wire [2:0]  request_port;
    wire        request_summary;
    wire        request_config;
    wire        port_busy;

    reg  [2:0]  core_state;
    reg         core_ack;
    reg         core_ready;
    reg         core_interrupt_n;
    reg  [31:0] core_reply;

    // Hold off accesses for two APB cycles after the APB reset, until the
    // core's ready state has crossed again; an access answered before then
    // would see the core in reset and fail
    reg  [1:0]  ready_settle;

    always @(posedge apb_clock) begin
        if (apb_reset) begin
            ready_settle <= 2'b00;
        end else begin
            ready_settle <= {ready_settle[0], 1'b1};
        end
    end

    // Decode the APB address
    assign access_start = apb_psel & apb_penable & pready_n & (apb_state == APB_IDLE) & ready_settle[1];
    assign select_id = (apb_paddr[11:2] == 10'd0);
    assign select_status = (apb_paddr[11:2] == 10'd1);
    assign select_summary = (apb_paddr[11:2] == 10'd2);
    assign select_port = (apb_paddr[11:10] == 2'b00) & ((apb_paddr[9:8] == 2'b01) | (apb_paddr[9:8] == 2'b10))
                       & (apb_paddr[5:2] != 4'd14);

    // Serve APB-side registers at once; pass the rest to the core domain.
    // The outputs are held inverted, so that each pin hangs on a flop's
    // inverted output.
    always @(posedge apb_clock) begin
        if (apb_reset) begin
            apb_state <= APB_IDLE;
            core_request <= 1'b0;
            pready_n <= 1'b1;
            pslverr_n <= 1'b1;
            prdata_n <= 32'hFFFF_FFFF;
        end else begin
            pready_n <= 1'b1;
            case (apb_state)
                APB_IDLE: begin
                    if (access_start) begin
                        if (select_id) begin
                            prdata_n <= ~BLOCK_ID;
                            pslverr_n <= 1'b1;
                            pready_n <= 1'b0;
                        end else if (select_status) begin
                            prdata_n <= {31'h7FFF_FFFF, ~ready_synced};
                            pslverr_n <= 1'b1;
                            pready_n <= 1'b0;
                        end else if (~(select_summary | select_port) | ~ready_synced) begin
                            prdata_n <= 32'hFFFF_FFFF;
                            pslverr_n <= 1'b0;
                            pready_n <= 1'b0;
                        end else if (~ack_synced) begin
                            core_request <= 1'b1;
                            apb_state <= APB_WAIT;
                        end
                    end
                end
                default: begin
                    if (~ready_synced) begin
                        prdata_n <= 32'hFFFF_FFFF;
                        pslverr_n <= 1'b0;
                        pready_n <= 1'b0;
                        core_request <= 1'b0;
                        apb_state <= APB_IDLE;
                    end else if (ack_synced) begin
                        prdata_n <= request_write ? 32'hFFFF_FFFF : ~core_reply;
                        pslverr_n <= 1'b1;
                        pready_n <= 1'b0;
                        core_request <= 1'b0;
                        apb_state <= APB_IDLE;
                    end
                end
            endcase
        end
    end

    assign apb_prdata = ~prdata_n;
    assign apb_pready = ~pready_n;
    assign apb_pslverr = ~pslverr_n;

    // Hold the access stable while the request crosses; the core side reads
    // these registers while it sees the request
    always @(posedge apb_clock) begin
        if (access_start & (apb_state == APB_IDLE)) begin
            request_address <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_data <= apb_pwdata;
        end
    end

    // Handshake synchronizers. The request crosses as high while the core
    // side is in reset, so that after the reset the core side first waits
    // for the APB side to drop the request that the reset cut short.
    sync_bit #(
        .RESET_VALUE (1'b1)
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

    // Clear the core's ready state with the core reset as the APB side
    // sees it, which no pulse width escapes
    sync_bit #(
        .RESET_VALUE (1'b0)
    ) u_ready_sync (
        .clock    (apb_clock),
        .reset    (apb_reset | core_reset_apb),
        .data_in  (core_ready),
        .data_out (ready_synced)
    );

    // The interrupt crosses inverted, so the pin hangs on the last stage's
    // inverted output
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_interrupt_sync (
        .clock    (apb_clock),
        .reset    (apb_reset),
        .data_in  (core_interrupt_n),
        .data_out (interrupt_synced_n)
    );

    assign apb_irq = ~interrupt_synced_n;

    // Port p sits at 0x100 + p * 0x40
    assign request_port = {~request_address[6], request_address[5:4]};
    assign request_summary = (request_address == 10'd2);
    assign request_config = request_write & ~request_summary & (request_address[3:0] <= 4'd5);
    assign port_busy = |(port_config_busy & (8'd1 << request_port));

    assign port_write = request_write;
    assign port_index = request_address[3:0];
    assign port_data = request_data;

    // Load values of the ports' timer limits: the written data, or the
    // reset values while the core is in reset
    assign port_limit_load = core_reset ? {BURST_RESET, EXIT_LIMIT_RESET, LFPS_LIMIT_RESET, U2_LIMIT_RESET, U1_LIMIT_RESET}
                                        : {5{request_data[23:0]}};

    // Core side of the access. A configuration write waits until the port
    // has sent every earlier value, so that the value on its way stays
    // still, and completes once the partition has taken it. A request
    // dropped by an APB reset is left. The core reset leaves the handshake
    // waiting for the request to fall, as after an acknowledge, so that an
    // access cut short by the reset is never carried out after it.
    always @(posedge core_clock) begin
        if (core_reset) begin
            core_state <= CORE_ACK;
            core_ack <= 1'b0;
            core_ready <= 1'b0;
            core_interrupt_n <= 1'b1;
            port_access <= 8'd0;
        end else begin
            core_ready <= 1'b1;
            core_interrupt_n <= ~(|port_interrupt);
            port_access <= 8'd0;
            case (core_state)
                CORE_IDLE: begin
                    if (request_synced & ~core_ack) begin
                        core_state <= CORE_HOLD;
                    end
                end
                CORE_HOLD: begin
                    if (~request_synced) begin
                        core_state <= CORE_IDLE;
                    end else if (~(request_config & port_busy)) begin
                        port_access <= request_summary ? 8'd0 : (8'd1 << request_port);
                        core_state <= CORE_ACCESS;
                    end
                end
                CORE_ACCESS: begin
                    if (request_config) begin
                        core_state <= CORE_CONFIG;
                    end else begin
                        core_ack <= 1'b1;
                        core_state <= CORE_ACK;
                    end
                end
                CORE_CONFIG: begin
                    if (~request_synced) begin
                        core_state <= CORE_IDLE;
                    end else if (~port_busy) begin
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

    always @(posedge core_clock) begin
        if (core_state == CORE_ACCESS) begin
            core_reply <= request_summary ? {24'd0, port_interrupt} : port_read_data[request_port*32 +: 32];
        end
    end

endmodule
