// Builds each group's code and packs descriptors and codes into 128-bit queue words.
module encoder_packer #(
    parameter HALF = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         flush,

    // DESCRIPTORS
    input  wire         desc_push,
    input  wire [59:0]  desc_info,
    output wire         desc_room,

    // FINISHED GROUP
    input  wire         group_valid,
    input  wire         group_desc,
    input  wire         group_last,
    input  wire [2:0]   group_hits,
    input  wire [20:0]  group_hashes,
    input  wire [98:0]  group_magnitudes,   // pixel i, component R G B at 33i+22, 33i+11, 33i
    input  wire [8:0]   group_negatives,

    // SIZES, ONE CYCLE LATER
    input  wire [11:0]  sizes,
    input  wire [5:0]   size_sum,

    // QUEUE WORD
    output reg          word_valid,
    output reg  [127:0] word_data,
    output reg          word_desc,
    output reg          word_end,
    output reg          word_row_start,
    output reg  [5:0]   word_row,

    output wire         busy
);

    // DESCRIPTOR QUEUE
    reg  [239:0] desc_queue;
    reg  [1:0]   desc_read;
    reg  [1:0]   desc_write;
    reg  [2:0]   desc_count;
    wire         desc_pop;

    assign desc_room = desc_count < 3'd4;

    always @(posedge clk) begin
        if (reset || flush) begin
            desc_read  <= 2'd0;
            desc_write <= 2'd0;
            desc_count <= 3'd0;
        end else begin
            if (desc_push)
                desc_write <= desc_write + 2'd1;
            if (desc_pop)
                desc_read <= desc_read + 2'd1;
            desc_count <= desc_count + {2'b0, desc_push} - {2'b0, desc_pop};
        end
    end

    always @(posedge clk) begin : desc_store
        integer slot;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (desc_push && desc_write == slot)
                desc_queue[60*slot +: 60] <= desc_info;
    end

    wire [59:0]  desc_head = desc_queue[60*desc_read +: 60];
    wire [127:0] desc_word = {4'b0001, desc_head[7:0], HALF[0] ? 1'b1 : 1'b0, desc_head[52:50],
                              desc_head[49:38], desc_head[37:27], desc_head[26:16], desc_head[15:8], 70'b0};

    // SIGNED RESIDUALS
    reg  [98:0] residuals;
    reg         s1_valid, s1_desc, s1_last;
    reg  [2:0]  s1_hits;
    reg  [20:0] s1_hashes;

    always @(posedge clk) begin
        if (reset || flush)
            s1_valid <= 1'b0;
        else
            s1_valid <= group_valid;
    end

    always @(posedge clk) begin : signed_residuals
        integer n;
        for (n = 0; n < 9; n = n + 1)
            residuals[11*n +: 11] <= group_negatives[n] ? 11'd0 - group_magnitudes[11*n +: 11]
                                                        : group_magnitudes[11*n +: 11];
        s1_desc   <= group_desc;
        s1_last   <= group_last;
        s1_hits   <= group_hits;
        s1_hashes <= group_hashes;
    end

    // PIXEL BLOCKS
    wire [3:0]  size_r = sizes[11:8];
    wire [3:0]  size_g = sizes[7:4];
    wire [3:0]  size_b = sizes[3:0];
    wire [10:0] mask_r = ~(11'h7FF << size_r);
    wire [10:0] mask_g = ~(11'h7FF << size_g);
    wire [10:0] mask_b = ~(11'h7FF << size_b);
    wire [4:0]  shift_r = {1'b0, size_g} + {1'b0, size_b};

    reg  [98:0] blocks;
    reg         s2_valid, s2_desc, s2_last;
    reg  [2:0]  s2_hits;
    reg  [20:0] s2_hashes;
    reg  [11:0] s2_sizes;
    reg  [5:0]  s2_sum;

    always @(posedge clk) begin
        if (reset || flush)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin : block_pack
        integer n;
        for (n = 0; n < 3; n = n + 1)
            blocks[33*n +: 33] <= ({22'b0, residuals[33*n+22 +: 11] & mask_r} << shift_r) |
                                  ({22'b0, residuals[33*n+11 +: 11] & mask_g} << size_b) |
                                  {22'b0, residuals[33*n +: 11] & mask_b};
        s2_desc   <= s1_desc;
        s2_last   <= s1_last;
        s2_hits   <= s1_hits;
        s2_hashes <= s1_hashes;
        s2_sizes  <= sizes;
        s2_sum    <= size_sum;
    end

    // GROUP CODE
    // hits at bit 2 for pixel 0, so the code starts with pixel 0's flag
    wire [2:0] hit_flags = {s2_hits[0], s2_hits[1], s2_hits[2]};
    wire       miss_0    = !s2_hits[0];
    wire       miss_1    = !s2_hits[1];
    wire       miss_2    = !s2_hits[2];
    wire       any_miss  = miss_0 || miss_1 || miss_2;

    wire [6:0]  shift_1 = miss_2 ? {1'b0, s2_sum} : 7'd0;
    wire [6:0]  shift_0 = (miss_1 ? {1'b0, s2_sum} : 7'd0) + (miss_2 ? {1'b0, s2_sum} : 7'd0);
    wire [98:0] tail    = (miss_0 ? ({66'b0, blocks[32:0]} << shift_0) : 99'b0) |
                          (miss_1 ? ({66'b0, blocks[65:33]} << shift_1) : 99'b0) |
                          (miss_2 ? {66'b0, blocks[98:66]} : 99'b0);
    wire [6:0]  tail_length = shift_0 + (miss_0 ? {1'b0, s2_sum} : 7'd0);

    reg  [28:0] header;
    reg  [4:0]  header_length;
    always @(*) begin : header_build
        integer n;
        header        = {26'b0, hit_flags};
        header_length = 5'd3;
        for (n = 0; n < 3; n = n + 1)
            if (s2_hits[n]) begin
                header        = {header[21:0], s2_hashes[7*n +: 7]};
                header_length = header_length + 5'd7;
            end
        if (any_miss) begin
            header        = {header[16:0], s2_sizes};
            header_length = header_length + 5'd12;
        end
    end

    reg         p_first_cycle, p_second_cycle;
    reg         p_desc, p_last;
    reg  [28:0] p_header;
    reg  [4:0]  p_header_length;
    reg  [98:0] p_tail;
    reg  [6:0]  p_tail_length;

    always @(posedge clk) begin
        if (reset || flush) begin
            p_first_cycle  <= 1'b0;
            p_second_cycle <= 1'b0;
        end else begin
            p_first_cycle  <= s2_valid;
            p_second_cycle <= p_first_cycle;
        end
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            p_desc          <= s2_desc;
            p_last          <= s2_last;
            p_header        <= header;
            p_header_length <= header_length;
            p_tail          <= tail;
            p_tail_length   <= tail_length;
        end
    end

    // PACKING
    reg  [127:0] partial;
    reg  [6:0]   fill;
    reg          flush_pending;

    wire append_header = p_first_cycle && !p_desc;
    wire append_tail   = p_second_cycle && !p_desc && p_tail_length != 7'd0;
    wire emit_desc     = p_second_cycle && p_desc;
    wire append        = append_header || append_tail;
    wire append_last   = p_last && (append_tail || (append_header && p_tail_length == 7'd0));
    assign desc_pop    = emit_desc;

    wire [98:0]  piece        = append_header ? {70'b0, p_header} : p_tail;
    wire [6:0]   piece_length = append_header ? {2'b0, p_header_length} : p_tail_length;
    wire [7:0]   total        = {1'b0, fill} + {1'b0, piece_length};
    wire [7:0]   place        = 8'd0 - total;          // 256 - fill - length
    wire [255:0] placed       = {157'b0, piece} << place;
    wire [255:0] joined       = {partial, 128'b0} | placed;
    wire         full         = total[7];

    always @(posedge clk) begin
        if (reset || flush) begin
            partial        <= 128'b0;
            fill           <= 7'd0;
            flush_pending  <= 1'b0;
            word_valid     <= 1'b0;
            word_desc      <= 1'b0;
            word_end       <= 1'b0;
            word_row_start <= 1'b0;
        end else begin
            word_valid     <= 1'b0;
            word_desc      <= 1'b0;
            word_end       <= 1'b0;
            word_row_start <= 1'b0;
            flush_pending  <= 1'b0;
            if (flush_pending) begin
                word_valid <= 1'b1;
                word_end   <= 1'b1;
                partial    <= 128'b0;
                fill       <= 7'd0;
            end else if (emit_desc) begin
                word_valid     <= 1'b1;
                word_desc      <= 1'b1;
                word_row_start <= desc_head[59];
            end else if (append) begin
                if (full) begin
                    word_valid <= 1'b1;
                    partial    <= joined[127:0];
                    fill       <= total[6:0];
                    if (append_last) begin
                        word_end      <= total[6:0] == 7'd0;
                        flush_pending <= total[6:0] != 7'd0;
                    end
                end else if (append_last) begin
                    word_valid <= 1'b1;
                    word_end   <= 1'b1;
                    partial    <= 128'b0;
                    fill       <= 7'd0;
                end else begin
                    partial <= joined[255:128];
                    fill    <= total[6:0];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (flush_pending)
            word_data <= partial;
        else if (emit_desc)
            word_data <= desc_word;
        else
            word_data <= joined[255:128];
        if (emit_desc)
            word_row <= desc_head[58:53];
    end

    assign busy = desc_count != 3'd0 || s1_valid || s2_valid || p_first_cycle || p_second_cycle ||
                  flush_pending || fill != 7'd0 || word_valid;

endmodule
