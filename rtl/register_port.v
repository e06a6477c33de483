// Register port: register file, request and acknowledge, interrupt and the transfers to and from the core.
module register_port (
    input  wire         clk_cfg,
    input  wire         rst_cfg_n,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output reg          cfg_ack,
    output reg  [31:0]  cfg_rdata,
    output reg          cfg_irq,

    output wire         core_config_request,
    output wire [40:0]  core_config_data,
    input  wire         core_config_ack,
    input  wire         core_needs_config,

    output wire         pix_config_request,
    output wire [47:0]  pix_config_data,
    input  wire         pix_config_ack,
    input  wire         pix_needs_config,

    input  wire         status_request,
    input  wire [105:0] status_data,
    output wire         status_ack
);

    // REGISTER INDEX (byte address / 4)
    localparam [7:0] ID            = 8'h00;
    localparam [7:0] CONTROL       = 8'h01;
    localparam [7:0] STATUS        = 8'h02;
    localparam [7:0] IRQ_STATUS    = 8'h03;
    localparam [7:0] IRQ_ENABLE    = 8'h04;
    localparam [7:0] WINDOW_X      = 8'h05;
    localparam [7:0] WINDOW_WIDTH  = 8'h06;
    localparam [7:0] WINDOW_Y      = 8'h07;
    localparam [7:0] WINDOW_HEIGHT = 8'h08;
    localparam [7:0] GRANT         = 8'h09;
    localparam [7:0] LINE_PERIOD   = 8'h0A;
    localparam [7:0] FRAME_PERIOD  = 8'h0B;
    localparam [7:0] ABANDON_COUNT = 8'h0C;
    localparam [7:0] LIST_INFO     = 8'h0D;
    localparam [7:0] WAKE_CYCLES   = 8'h0E;
    localparam [7:0] FRAME_COUNT   = 8'h0F;

    localparam [31:0] ID_VALUE = 32'h5052_0002;

    // RESET
    wire cfg_reset;

    reset_sync u_reset_sync (
        .clk        (clk_cfg),
        .reset_n_in (rst_cfg_n),
        .reset_out  (cfg_reset)
    );

    // INPUT REGISTERS
    reg        request_held;
    reg        request_write;
    reg [7:0]  request_index;
    reg [31:0] request_data;
    reg        request_done;

    always @(posedge clk_cfg) begin
        if (cfg_reset) begin
            request_held  <= 1'b0;
            request_write <= 1'b0;
            request_index <= 8'd0;
            request_data  <= 32'd0;
        end else begin
            request_held  <= cfg_req;
            request_write <= cfg_write;
            request_index <= cfg_addr[9:2];
            request_data  <= cfg_wdata;
        end
    end

    // One access for each rise of the request, two cycles after it.
    wire access = request_held && !request_done;
    wire write  = access && request_write;

    always @(posedge clk_cfg) begin
        if (cfg_reset)
            request_done <= 1'b0;
        else if (access)
            request_done <= 1'b1;
        else if (!request_held)
            request_done <= 1'b0;
    end

    // CONFIGURATION REGISTERS
    reg        full_update;
    reg [2:0]  irq_enable;
    reg [10:0] window_x;
    reg [10:0] window_width;
    reg [12:0] window_y;
    reg [12:0] window_height;
    reg [15:0] grant;

    wire core_start;

    always @(posedge clk_cfg) begin
        if (cfg_reset) begin
            irq_enable    <= 3'd0;
            window_x      <= 11'd0;
            window_width  <= 11'd1920;
            window_y      <= 13'd0;
            window_height <= 13'd1080;
            grant         <= 16'd0;
        end else if (write) begin
            case (request_index)
                IRQ_ENABLE:    irq_enable    <= request_data[2:0];
                WINDOW_X:      window_x      <= request_data[10:0];
                WINDOW_WIDTH:  window_width  <= request_data[10:0];
                WINDOW_Y:      window_y      <= request_data[12:0];
                WINDOW_HEIGHT: window_height <= request_data[12:0];
                GRANT:         grant         <= request_data[15:0];
                default: ;
            endcase
        end
    end

    // A full update written again before it was sent is sent once.
    wire full_update_write = write && request_index == CONTROL && request_data[0];

    always @(posedge clk_cfg) begin
        if (cfg_reset)
            full_update <= 1'b0;
        else if (full_update_write)
            full_update <= 1'b1;
        else if (core_start)
            full_update <= 1'b0;
    end

    // TRANSFERS TO THE CORE AND THE PIXEL SIDE
    wire core_changed = write && (request_index == CONTROL || request_index == WINDOW_WIDTH
                               || request_index == WINDOW_HEIGHT || request_index == GRANT);
    wire pix_changed  = write && (request_index == WINDOW_X || request_index == WINDOW_WIDTH
                               || request_index == WINDOW_Y || request_index == WINDOW_HEIGHT);
    wire pix_needs_synced;

    registers_config_link #(.WIDTH(41)) u_core_link (
        .clk          (clk_cfg),
        .reset        (cfg_reset),
        .value        ({full_update, grant, window_height, window_width}),
        .changed      (core_changed),
        .request      (core_config_request),
        .data         (core_config_data),
        .ack          (core_config_ack),
        .needs_config (core_needs_config),
        .start        (core_start),
        .needs_synced ()
    );

    registers_config_link #(.WIDTH(48)) u_pix_link (
        .clk          (clk_cfg),
        .reset        (cfg_reset),
        .value        ({window_height, window_y, window_width, window_x}),
        .changed      (pix_changed),
        .request      (pix_config_request),
        .data         (pix_config_data),
        .ack          (pix_config_ack),
        .needs_config (pix_needs_config),
        .start        (),
        .needs_synced (pix_needs_synced)
    );

    // STATUS SNAPSHOT
    wire status_capture;

    registers_status_link u_status_link (
        .clk     (clk_cfg),
        .reset   (cfg_reset),
        .request (status_request),
        .ack     (status_ack),
        .capture (status_capture)
    );

    reg         list_pending;
    reg         core_configured;
    reg [15:0]  line_period;
    reg [25:0]  frame_period;
    reg [15:0]  abandon_count;
    reg [3:0]   list_rectangles;
    reg [7:0]   list_rate;
    reg [7:0]   list_number;
    reg [7:0]   wake_cycles;
    reg [15:0]  frame_count;

    always @(posedge clk_cfg) begin
        if (cfg_reset) begin
            list_pending    <= 1'b0;
            core_configured <= 1'b0;
            line_period     <= 16'd0;
            frame_period    <= 26'd0;
            abandon_count   <= 16'd0;
            list_rectangles <= 4'd0;
            list_rate       <= 8'd0;
            list_number     <= 8'd0;
            wake_cycles     <= 8'd0;
            frame_count     <= 16'd0;
        end else if (status_capture) begin
            list_pending    <= status_data[0];
            core_configured <= status_data[1];
            line_period     <= status_data[19:4];
            frame_period    <= status_data[45:20];
            abandon_count   <= status_data[61:46];
            list_rectangles <= status_data[65:62];
            list_rate       <= status_data[73:66];
            list_number     <= status_data[81:74];
            wake_cycles     <= status_data[89:82];
            frame_count     <= status_data[105:90];
        end
    end

    // INTERRUPT
    // A cause that arrives in the cycle of its clear stays set.
    reg  [2:0] irq_status;
    wire [2:0] irq_clear  = (write && request_index == IRQ_STATUS) ? request_data[2:0] : 3'b000;
    // A snapshot also raises the pending cause when it turns this side's copy
    // of list_pending from 0 to 1, which after a reset of this side is the
    // only sign of a list the core flagged before.
    wire       pending_copy_rose = status_capture && status_data[0] && !list_pending;
    // The frame cause: a snapshot that changes this side's copy of
    // frame_count. The count advances at most once between two snapshots, so
    // the copy changes exactly when bit 0 of the snapshot differs from it.
    wire       frame_copy_changed = status_capture && (status_data[90] != frame_count[0]);
    wire [2:0] irq_cause  = status_capture
                          ? {frame_copy_changed, status_data[3], status_data[2] || pending_copy_rose} : 3'b000;
    wire [2:0] irq_status_next = (irq_status & ~irq_clear) | irq_cause;
    wire [2:0] irq_enable_next = (write && request_index == IRQ_ENABLE) ? request_data[2:0] : irq_enable;

    always @(posedge clk_cfg) begin
        if (cfg_reset) begin
            irq_status <= 3'b000;
            cfg_irq    <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            cfg_irq    <= |(irq_status_next & irq_enable_next);
        end
    end

    // READ DATA AND ACKNOWLEDGE
    reg [31:0] read_value;

    always @(*) begin
        case (request_index)
            ID:            read_value = ID_VALUE;
            STATUS:        read_value = {29'd0, !pix_needs_synced, core_configured, list_pending};
            IRQ_STATUS:    read_value = {29'd0, irq_status};
            IRQ_ENABLE:    read_value = {29'd0, irq_enable};
            WINDOW_X:      read_value = {21'd0, window_x};
            WINDOW_WIDTH:  read_value = {21'd0, window_width};
            WINDOW_Y:      read_value = {19'd0, window_y};
            WINDOW_HEIGHT: read_value = {19'd0, window_height};
            GRANT:         read_value = {16'd0, grant};
            LINE_PERIOD:   read_value = {16'd0, line_period};
            FRAME_PERIOD:  read_value = {6'd0, frame_period};
            ABANDON_COUNT: read_value = {16'd0, abandon_count};
            LIST_INFO:     read_value = {8'd0, list_number, list_rate, 4'd0, list_rectangles};
            WAKE_CYCLES:   read_value = {24'd0, wake_cycles};
            FRAME_COUNT:   read_value = {16'd0, frame_count};
            default:       read_value = 32'd0;
        endcase
    end

    always @(posedge clk_cfg) begin
        if (cfg_reset) begin
            cfg_ack   <= 1'b0;
            cfg_rdata <= 32'd0;
        end else begin
            cfg_ack   <= access;
            cfg_rdata <= (access && !request_write) ? read_value : 32'd0;
        end
    end

endmodule
