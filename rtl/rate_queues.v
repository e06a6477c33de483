// Two slice queues in one 256x128 memory, with their tags, staging and packet scanners.
module rate_queues (
    input  wire         clk,
    input  wire         test_enable,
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

    // TAG CODES
    // Abandoned always comes with line end, so two bits a word are enough. A
    // descriptor written into the reserve also carries line end and abandoned,
    // but the scanner never reads those flags on a descriptor, so it keeps the
    // descriptor code alone.
    localparam [1:0] TAG_PLAIN      = 2'b00;
    localparam [1:0] TAG_LINE_END   = 2'b01;
    localparam [1:0] TAG_DESCRIPTOR = 2'b10;
    localparam [1:0] TAG_ABANDONED  = 2'b11;   // line end and abandoned

    function [1:0] tag_code(input [2:0] tag);
        if (tag[0])
            tag_code = TAG_DESCRIPTOR;
        else if (tag[2])
            tag_code = TAG_ABANDONED;
        else if (tag[1])
            tag_code = TAG_LINE_END;
        else
            tag_code = TAG_PLAIN;
    endfunction

    // STAGING
    // Writes always win the memory port, because the encoders cannot be held
    // off, and reads fill the cycles in between. Queue 1 wins over queue 0, so
    // only queue 0 waits, in order. An encoder writes at most L/2 + 2 words in
    // any L cycles, so the two together never leave more than four waiting.
    localparam STAGE_DEPTH = 4;
    localparam STAGE_BITS  = 130;          // tag and word

    reg [STAGE_BITS*STAGE_DEPTH-1:0] staged;   // oldest word in slot 0
    reg [2:0]                         stage_count;

    wire [1:0] incoming    = {queue_valid_1, queue_valid_0};
    wire       stage_empty = stage_count == 3'd0;

    wire write_now   = queue_valid_1 || queue_valid_0 || !stage_empty;
    wire write_queue = queue_valid_1;
    wire stage_pop   = !queue_valid_1 && !stage_empty;
    wire stage_push  = queue_valid_0 && (queue_valid_1 || !stage_empty);

    assign read_ready = ~write_now;

    wire [127:0] write_data = queue_valid_1 ? queue_data_1
                            : stage_empty   ? queue_data_0 : staged[127:0];
    wire [1:0]   write_tag  = queue_valid_1 ? tag_code(queue_tag_1)
                            : stage_empty   ? tag_code(queue_tag_0) : staged[129:128];

    wire [2:0] push_slot = stage_count - {2'b0, stage_pop};

    always @(posedge clk) begin
        if (reset || clear)
            stage_count <= 3'd0;
        else
            stage_count <= push_slot + {2'b0, stage_push};
    end

    // Each slot takes the new word or moves one place towards slot 0.
    wire [STAGE_BITS*(STAGE_DEPTH+1)-1:0] staged_behind = {{STAGE_BITS{1'b0}}, staged};

    always @(posedge clk) begin : stage_store
        integer slot;
        for (slot = 0; slot < STAGE_DEPTH; slot = slot + 1)
            if (stage_push && push_slot == slot)
                staged[STAGE_BITS*slot +: STAGE_BITS] <= {tag_code(queue_tag_0), queue_data_0};
            else if (stage_pop)
                staged[STAGE_BITS*slot +: STAGE_BITS] <= staged_behind[STAGE_BITS*(slot+1) +: STAGE_BITS];
    end

    // POINTERS
    reg [7:0] write_pointer [0:1];
    reg [7:0] read_pointer  [0:1];

    wire [7:0] write_address = {write_queue, write_pointer[write_queue][6:0]};

    always @(posedge clk) begin : pointer_update
        integer q;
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
    reg [1:0]   memory_tag;
    reg         memory_read_done;
    wire [127:0] memory_read_data;

    always @(posedge clk) begin
        if (reset || clear) begin
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
        end else begin
            memory_enable <= write_now || read_enable;
            memory_write  <= write_now;
        end
    end

    always @(posedge clk) begin
        if (write_now) begin
            memory_address    <= write_address;
            memory_write_data <= write_data;
            memory_tag        <= write_tag;
        end else if (read_enable) begin
            memory_address    <= {read_queue, read_pointer[read_queue][6:0]};
        end
    end

    always @(posedge clk) begin
        if (reset || clear)
            memory_read_done <= 1'b0;
        else
            memory_read_done <= memory_enable && !memory_write;
    end

    always @(posedge clk) begin
        if (memory_read_done)
            read_data <= memory_read_data;
    end

    sram_256x128 u_queue_memory (
        .clk        (clk),
        .test_enable (test_enable),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .write_data (memory_write_data),
        .read_data  (memory_read_data)
    );

    // TAGS
    // The tag array is written from the memory port's registers, a cycle
    // after the write pointer moves, to keep the encoders' strobes off its
    // write decode. Its own pointers count the words whose tags are in.
    reg [1:0] tag_memory  [0:255];
    reg [7:0] tag_pointer [0:1];

    always @(posedge clk) begin
        if (memory_write)
            tag_memory[memory_address] <= memory_tag;
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            tag_pointer[0] <= 8'd0;
            tag_pointer[1] <= 8'd0;
        end else if (memory_write) begin
            tag_pointer[memory_address[7]] <= tag_pointer[memory_address[7]] + 8'd1;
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
    reg [7:0] scan_next    [0:1];    // scan pointer plus one
    reg [1:0] scan_tag     [0:1];    // tag of the word at the scan pointer, once written
    reg [4:0] scan_length  [0:1];
    reg [1:0] ready;
    reg [1:0] ready_descriptor;
    reg [4:0] ready_length [0:1];
    reg [1:0] ready_last;
    reg [1:0] ready_abandoned;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_scanner
            wire is_descriptor = scan_tag[h] == TAG_DESCRIPTOR;
            wire is_line_end   = scan_tag[h] == TAG_LINE_END || scan_tag[h] == TAG_ABANDONED;
            wire is_abandoned  = scan_tag[h] == TAG_ABANDONED;

            wire present   = scan_pointer[h] != tag_pointer[h];
            wire slot_free = !ready[h];
            wire [4:0] next_length = scan_length[h] + 5'd1;
            wire opens_line   = scan_length[h] == 5'd0 && is_descriptor;
            wire cut          = scan_length[h] != 5'd0 && is_descriptor;
            wire closes_item  = opens_line || cut || is_line_end || next_length == 5'd16;
            wire advance      = present && (slot_free || !closes_item);
            wire step         = advance && !cut;

            always @(posedge clk) begin
                if (reset || clear) begin
                    scan_pointer[h] <= 8'd0;
                    scan_next[h]    <= 8'd1;
                    scan_length[h]  <= 5'd0;
                    ready[h]        <= 1'b0;
                end else begin
                    if (item_take[h])
                        ready[h] <= 1'b0;
                    if (step) begin
                        scan_pointer[h] <= scan_next[h];
                        scan_next[h]    <= scan_next[h] + 8'd1;
                    end
                    if (advance) begin
                        scan_length[h] <= closes_item ? 5'd0 : next_length;
                        if (closes_item)
                            ready[h] <= 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (advance && closes_item) begin
                    ready_descriptor[h] <= opens_line;
                    ready_length[h]     <= opens_line ? 5'd0 : cut ? scan_length[h] : next_length;
                    ready_last[h]       <= cut || (!opens_line && is_line_end);
                    ready_abandoned[h]  <= cut || (!opens_line && is_abandoned);
                end
            end

            // The tag of the next word is looked up a cycle early, so that the
            // tag array's read stays out of the scanner's decision. A tag
            // written in this cycle at the position the scanner moves to is
            // taken from the memory port instead.
            wire [1:0] following_tag = tag_memory[{h[0], scan_next[h][6:0]}];
            wire       tag_written   = memory_write && memory_address[7] == h[0];

            always @(posedge clk) begin
                if (step)
                    scan_tag[h] <= tag_written && tag_pointer[h] == scan_next[h] ? memory_tag : following_tag;
                else if (tag_written && tag_pointer[h] == scan_pointer[h])
                    scan_tag[h] <= memory_tag;
            end
        end
    endgenerate

    assign item_valid      = ready;
    assign item_descriptor = ready_descriptor;
    assign item_length     = {ready_length[1], ready_length[0]};
    assign item_last       = ready_last;
    assign item_abandoned  = ready_abandoned;

    assign empty = stage_empty && incoming == 2'b00
                && write_pointer[0] == read_pointer[0]
                && write_pointer[1] == read_pointer[1];

endmodule
