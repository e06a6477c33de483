// Two slice queues in one 256x128 memory, with their tags, staging and packet scanners.
module rate_queues (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,           // empties both queues (transport reset)

    input  wire         queue_valid_0,
    input  wire [127:0] queue_data_0,
    input  wire [2:0]   queue_tag_0,
    input  wire         queue_valid_1,
    input  wire [127:0] queue_data_1,
    input  wire [2:0]   queue_tag_1,
    output reg          queue_credit_0,
    output reg          queue_credit_1,

    output wire [1:0]   item_valid,      // next descriptor or complete packet of each queue
    output wire [1:0]   item_descriptor,
    output wire [9:0]   item_length,     // 1 to 16 payload words, 5 bits a queue
    output wire [1:0]   item_last,
    output wire [1:0]   item_abandoned,
    input  wire [1:0]   item_take,

    output wire         read_ready,      // the memory port is free for a read this cycle
    input  wire         read_enable,
    input  wire         read_queue,
    output reg  [127:0] read_data,       // two cycles after read_enable

    output wire         empty
);

    // TAG BITS
    localparam DESCRIPTOR = 0;
    localparam LINE_END   = 1;
    localparam ABANDONED  = 2;

    // STAGING
    // A word that finds the memory port taken waits in its queue's staging
    // register. Writes always win the port, because the encoders cannot be
    // held off, so reads fill the cycles in between.
    reg [1:0]   staged;
    reg [127:0] staged_data [0:1];
    reg [2:0]   staged_tag  [0:1];

    wire [1:0] incoming = {queue_valid_1, queue_valid_0};

    reg       write_now;
    reg       write_queue;
    reg       write_from_stage;

    always @(*) begin
        write_now        = 1'b1;
        write_queue      = 1'b0;
        write_from_stage = 1'b1;
        if (staged == 2'b11)
            write_queue = incoming[1];    // drain the queue whose next word is arriving
        else if (staged[0])
            write_queue = 1'b0;
        else if (staged[1])
            write_queue = 1'b1;
        else begin
            write_from_stage = 1'b0;
            if (incoming[0])
                write_queue = 1'b0;
            else if (incoming[1])
                write_queue = 1'b1;
            else
                write_now = 1'b0;
        end
    end

    assign read_ready = ~write_now;

    wire [127:0] incoming_data = write_queue ? queue_data_1 : queue_data_0;
    wire [2:0]   incoming_tag  = write_queue ? queue_tag_1  : queue_tag_0;
    wire [127:0] write_data    = write_from_stage ? staged_data[write_queue] : incoming_data;
    wire [2:0]   write_tag     = write_from_stage ? staged_tag[write_queue]  : incoming_tag;

    integer q;

    always @(posedge clk) begin
        if (reset || clear) begin
            staged <= 2'b00;
        end else begin
            for (q = 0; q < 2; q = q + 1) begin
                if (incoming[q] && !(write_now && !write_from_stage && write_queue == q[0]))
                    staged[q] <= 1'b1;
                else if (write_now && write_from_stage && write_queue == q[0])
                    staged[q] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            staged_data[0] <= 128'b0;
            staged_data[1] <= 128'b0;
            staged_tag[0]  <= 3'b0;
            staged_tag[1]  <= 3'b0;
        end else begin
            if (queue_valid_0) begin
                staged_data[0] <= queue_data_0;
                staged_tag[0]  <= queue_tag_0;
            end
            if (queue_valid_1) begin
                staged_data[1] <= queue_data_1;
                staged_tag[1]  <= queue_tag_1;
            end
        end
    end

    // POINTERS
    reg [7:0] write_pointer [0:1];
    reg [7:0] read_pointer  [0:1];

    always @(posedge clk) begin
        if (reset || clear) begin
            write_pointer[0] <= 8'd0;
            write_pointer[1] <= 8'd0;
            read_pointer[0]  <= 8'd0;
            read_pointer[1]  <= 8'd0;
        end else begin
            for (q = 0; q < 2; q = q + 1) begin
                if (write_now && write_queue == q[0])
                    write_pointer[q] <= write_pointer[q] + 8'd1;
                if (!write_now && read_enable && read_queue == q[0])
                    read_pointer[q] <= read_pointer[q] + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            queue_credit_0 <= 1'b0;
            queue_credit_1 <= 1'b0;
        end else begin
            queue_credit_0 <= !write_now && read_enable && !read_queue;
            queue_credit_1 <= !write_now && read_enable && read_queue;
        end
    end

    // MEMORY PORT
    reg         memory_enable;
    reg         memory_write;
    reg [7:0]   memory_address;
    reg [127:0] memory_write_data;
    reg         memory_read_done;
    wire [127:0] memory_read_data;

    always @(posedge clk) begin
        if (reset || clear) begin
            memory_enable  <= 1'b0;
            memory_write   <= 1'b0;
            memory_address <= 8'd0;
        end else begin
            memory_enable <= write_now || read_enable;
            memory_write  <= write_now;
            if (write_now)
                memory_address <= {write_queue, write_pointer[write_queue][6:0]};
            else if (read_enable)
                memory_address <= {read_queue, read_pointer[read_queue][6:0]};
        end
    end

    always @(posedge clk) begin
        if (reset)
            memory_write_data <= 128'b0;
        else if (write_now)
            memory_write_data <= write_data;
    end

    always @(posedge clk) begin
        if (reset || clear)
            memory_read_done <= 1'b0;
        else
            memory_read_done <= memory_enable && !memory_write;
    end

    always @(posedge clk) begin
        if (reset)
            read_data <= 128'b0;
        else if (memory_read_done)
            read_data <= memory_read_data;
    end

    sram_256x128 u_queue_memory (
        .clk        (clk),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (memory_read_data)
    );

    // TAGS
    reg [255:0] tag_descriptor;
    reg [255:0] tag_line_end;
    reg [255:0] tag_abandoned;

    wire [7:0] tag_address = {write_queue, write_pointer[write_queue][6:0]};

    always @(posedge clk) begin
        if (reset) begin
            tag_descriptor <= 256'b0;
            tag_line_end   <= 256'b0;
            tag_abandoned  <= 256'b0;
        end else if (write_now) begin
            tag_descriptor[tag_address] <= write_tag[DESCRIPTOR];
            tag_line_end[tag_address]   <= write_tag[LINE_END];
            tag_abandoned[tag_address]  <= write_tag[ABANDONED];
        end
    end

    // PACKET SCANNERS
    // Each scanner walks its queue one word a cycle ahead of the reads and
    // finds the next item: a descriptor, or a packet that ends at a line end
    // or after 16 words. It works on the tags alone. A line left open by an
    // aborted frame is closed at the next descriptor as a last, abandoned
    // packet, so it cannot swallow the next line. An item that closes
    // waits for a free slot rather than for the take in the same cycle, to
    // keep the port arbitration out of the scanner's path.
    reg [7:0] scan_pointer [0:1];
    reg [4:0] scan_length  [0:1];
    reg [1:0] ready;
    reg [1:0] ready_descriptor;
    reg [4:0] ready_length [0:1];
    reg [1:0] ready_last;
    reg [1:0] ready_abandoned;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_scanner
            wire [7:0] address = {h[0], scan_pointer[h][6:0]};
            wire is_descriptor = tag_descriptor[address];
            wire is_line_end   = tag_line_end[address];
            wire is_abandoned  = tag_abandoned[address];

            wire present   = scan_pointer[h] != write_pointer[h];
            wire slot_free = !ready[h];
            wire [4:0] next_length = scan_length[h] + 5'd1;
            wire opens_line   = scan_length[h] == 5'd0 && is_descriptor;
            wire cut          = scan_length[h] != 5'd0 && is_descriptor;
            wire closes_item  = opens_line || cut || is_line_end || next_length == 5'd16;
            wire advance      = present && (slot_free || !closes_item);

            always @(posedge clk) begin
                if (reset || clear) begin
                    scan_pointer[h]     <= 8'd0;
                    scan_length[h]      <= 5'd0;
                    ready[h]            <= 1'b0;
                    ready_descriptor[h] <= 1'b0;
                    ready_length[h]     <= 5'd0;
                    ready_last[h]       <= 1'b0;
                    ready_abandoned[h]  <= 1'b0;
                end else begin
                    if (item_take[h])
                        ready[h] <= 1'b0;
                    if (advance) begin
                        if (!cut)
                            scan_pointer[h] <= scan_pointer[h] + 8'd1;
                        scan_length[h] <= closes_item ? 5'd0 : next_length;
                        if (closes_item) begin
                            ready[h]            <= 1'b1;
                            ready_descriptor[h] <= opens_line;
                            ready_length[h]     <= opens_line ? 5'd0 : cut ? scan_length[h] : next_length;
                            ready_last[h]       <= cut || (!opens_line && is_line_end);
                            ready_abandoned[h]  <= cut || (!opens_line && is_abandoned);
                        end
                    end
                end
            end
        end
    endgenerate

    assign item_valid      = ready;
    assign item_descriptor = ready_descriptor;
    assign item_length     = {ready_length[1], ready_length[0]};
    assign item_last       = ready_last;
    assign item_abandoned  = ready_abandoned;

    assign empty = staged == 2'b00 && incoming == 2'b00
                && write_pointer[0] == read_pointer[0]
                && write_pointer[1] == read_pointer[1];

endmodule
