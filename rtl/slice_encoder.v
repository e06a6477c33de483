// Slice encoder of one half: codes the active list's segments into queue words.
module slice_encoder #(
    parameter HALF = 0
) (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         reset,

    // PIXEL WORDS
    input  wire         word_valid,
    input  wire [61:0]  word,

    // CONFIGURATION AND LIST
    input  wire [10:0]  window_width,
    input  wire [12:0]  window_height,
    input  wire [183:0] list_rects,
    input  wire [7:0]   list_rate,
    input  wire [7:0]   list_number,
    input  wire         frame_abort,

    // QUEUE
    output reg          queue_valid,
    output reg  [127:0] queue_data,
    output reg  [2:0]   queue_tag,
    input  wire         queue_credit,
    input  wire         queue_flush,

    // ABANDONED ROWS
    output reg          abandon_valid,
    output reg  [5:0]   abandon_row,

    output reg          busy
);

    // ABORT
    // The abort acts on its rising edge, and a sof word in the same cycle already belongs to the next frame.
    reg  abort_seen;
    reg  dropping;

    wire word_sof = word_valid && word[61];
    wire kill     = (frame_abort && !abort_seen) || queue_flush;

    always @(posedge clk) begin
        if (reset) begin
            abort_seen <= 1'b0;
            dropping   <= 1'b0;
        end else begin
            abort_seen <= frame_abort;
            if (kill)
                dropping <= !word_sof;
            else if (word_sof)
                dropping <= 1'b0;
        end
    end

    // INPUT BUFFER
    reg  [991:0] pairs;
    reg  [3:0]   pair_write;
    reg  [3:0]   pair_read;
    reg  [4:0]   pair_count;
    reg          overflow_error;    // sticky, a word met a full buffer
    wire         head_pop;

    wire offered = word_valid && (word_sof || (!dropping && !kill));
    wire accept  = offered && (kill || pair_count != 5'd16);

    always @(posedge clk) begin
        if (reset) begin
            pair_write     <= 4'd0;
            pair_read      <= 4'd0;
            pair_count     <= 5'd0;
            overflow_error <= 1'b0;
        end else if (kill) begin
            pair_read  <= 4'd0;
            pair_write <= {3'b0, accept};
            pair_count <= {4'b0, accept};
        end else begin
            if (accept)
                pair_write <= pair_write + 4'd1;
            if (head_pop)
                pair_read <= pair_read + 4'd1;
            pair_count <= pair_count + {4'b0, accept} - {4'b0, head_pop};
            if (offered && pair_count == 5'd16)
                overflow_error <= 1'b1;
        end
    end

    // Each slot is written under its own enable. A store through a part-select
    // with a variable base becomes a shift with negative offsets in the Yosys
    // netlist, which Verilator evaluates wrongly, so every store uses constant offsets.
    wire [3:0] write_slot = kill ? 4'd0 : pair_write;

    always @(posedge clk) begin : pair_store
        integer slot;
        for (slot = 0; slot < 16; slot = slot + 1)
            if (accept && write_slot == slot)
                pairs[62*slot +: 62] <= word;
    end

    wire        head_valid = pair_count != 5'd0;
    wire [61:0] head_word  = pairs[62*pair_read +: 62];

    // GROUP FORMER
    wire         read_request;
    wire [8:0]   read_word;
    wire         read_accept;
    wire         read_valid;
    wire [119:0] read_data;
    wire         desc_push;
    wire [59:0]  desc_info;
    wire         desc_room;
    wire         issue_group;
    wire         issue_first;
    wire [1:0]   issue_segment;
    wire [20:0]  issue_hashes;
    wire         former_busy;
    wire         frame_active;

    wire         f_valid, f_desc, f_has_above, f_first, f_second, f_parity, f_last;
    wire [89:0]  f_pixels;
    wire [119:0] f_above;
    wire [1:0]   f_count, f_segment;
    wire [3:0]   f_column;
    wire [7:0]   f_rate;
    wire [20:0]  f_hashes;

    encoder_group_former #(.HALF(HALF)) u_former (
        .clk            (clk),
        .reset          (reset),
        .flush          (kill),
        .head_valid     (head_valid),
        .head_word      (head_word),
        .head_pop       (head_pop),
        .list_rects     (list_rects),
        .list_rate      (list_rate),
        .list_number    (list_number),
        .window_width   (window_width),
        .window_height  (window_height),
        .abandon_valid  (abandon_valid),
        .abandon_row    (abandon_row),
        .read_request   (read_request),
        .read_word      (read_word),
        .read_accept    (read_accept),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .desc_push      (desc_push),
        .desc_info      (desc_info),
        .desc_room      (desc_room),
        .issue_group    (issue_group),
        .issue_first    (issue_first),
        .issue_segment  (issue_segment),
        .issue_hashes   (issue_hashes),
        .item_valid     (f_valid),
        .item_desc      (f_desc),
        .item_pixels    (f_pixels),
        .item_above     (f_above),
        .item_has_above (f_has_above),
        .item_first     (f_first),
        .item_second    (f_second),
        .item_parity    (f_parity),
        .item_last      (f_last),
        .item_count     (f_count),
        .item_column    (f_column),
        .item_segment   (f_segment),
        .item_rate      (f_rate),
        .item_hashes    (f_hashes),
        .frame_active   (frame_active),
        .busy           (former_busy)
    );

    // CACHE LATENCY STAGES
    // Three stages between issue and the loop cover the register file's read and its data register.
    localparam ITEM_BITS = 1 + 90 + 120 + 1 + 1 + 1 + 1 + 1 + 2 + 4 + 2 + 8 + 21;

    wire [ITEM_BITS-1:0] f_item = {f_desc, f_pixels, f_above, f_has_above, f_first, f_second, f_parity,
                                   f_last, f_count, f_column, f_segment, f_rate, f_hashes};
    reg  [ITEM_BITS-1:0] d1_item, d2_item, p_item, l_item;
    reg                  d1_valid, d2_valid, p_valid, l_valid;

    always @(posedge clk) begin
        if (reset || kill) begin
            d1_valid <= 1'b0;
            d2_valid <= 1'b0;
            p_valid  <= 1'b0;
            l_valid  <= 1'b0;
        end else begin
            d1_valid <= f_valid;
            d2_valid <= d1_valid;
            p_valid  <= d2_valid;
            l_valid  <= p_valid;
        end
    end

    always @(posedge clk) begin
        d1_item <= f_item;
        d2_item <= d1_item;
        p_item  <= d2_item;
        l_item  <= p_item;
    end

    wire [20:0]  p_hashes    = p_item[20:0];
    wire [1:0]   p_segment   = p_item[30:29];
    wire         p_first     = p_item[40];
    wire         p_has_above = p_item[41];
    wire [119:0] p_above     = p_item[161:42];
    wire [89:0]  p_pixels    = p_item[251:162];
    wire         p_desc      = p_item[252];

    wire [20:0]  l_hashes    = l_item[20:0];
    wire [7:0]   l_rate      = l_item[28:21];
    wire [1:0]   l_segment   = l_item[30:29];
    wire [3:0]   l_column    = l_item[34:31];
    wire [1:0]   l_count     = l_item[36:35];
    wire         l_last      = l_item[37];
    wire         l_parity    = l_item[38];
    wire         l_second    = l_item[39];
    wire         l_first     = l_item[40];
    wire         l_has_above = l_item[41];
    wire [119:0] l_above     = l_item[161:42];
    wire [89:0]  l_pixels    = l_item[251:162];
    wire         l_desc      = l_item[252];

    // PLANE TERMS
    // p - b + c of every component is formed a stage ahead, so the loop only subtracts a from it.
    reg  [107:0] l_plane_base;
    integer      term;

    always @(posedge clk)
        for (term = 0; term < 9; term = term + 1)
            l_plane_base[12*term +: 12] <= {2'b0, p_pixels[10*term +: 10]} -
                                           {2'b0, p_above[10*term + 30 +: 10]} +
                                           {2'b0, p_above[10*term +: 10]};

    // COLOUR CACHE
    reg  [2:0]  l_early_hits;
    wire [2:0]  check_hits;
    wire [2:0]  loop_hits;

    reg         r_valid, r_desc;
    reg  [89:0] r_recon;
    reg         r_wrote;
    reg  [1:0]  r_segment;

    always @(posedge clk)
        l_early_hits <= check_hits;

    encoder_color_cache u_cache (
        .clk             (clk),
        .test_enable     (test_enable),
        .reset           (reset),
        .flush           (kill),
        .issue_group     (issue_group),
        .issue_first     (issue_first),
        .issue_segment   (issue_segment),
        .issue_hashes    (issue_hashes),
        .check_pixels    (p_pixels),
        .check_hashes    (p_hashes),
        .check_segment   (p_segment),
        .check_hits      (check_hits),
        .loop_pixels     (l_pixels),
        .loop_hashes     (l_hashes),
        .loop_first      (l_first),
        .loop_early_hits (l_early_hits),
        .last_value      (r_recon[89:60]),
        .last_wrote      (r_wrote),
        .loop_hits       (loop_hits),
        .write_group     (r_valid && !r_desc),
        .write_enable    (r_wrote),
        .write_value     (r_recon[89:60]),
        .write_segment   (r_segment)
    );

    // RATE CONTROL
    wire [3:0]  loop_quant;
    wire [11:0] sizes;
    wire [5:0]  size_sum;

    reg         r_first, r_parity, r_last;
    reg  [2:0]  r_hits;
    reg  [11:0] r_sizes;
    reg  [7:0]  r_rate;
    reg  [98:0] r_magnitudes;
    reg  [8:0]  r_negatives;
    reg  [20:0] r_hashes;
    reg  [1:0]  r_count;
    reg  [3:0]  r_column;

    encoder_rate_control u_rate_control (
        .clk          (clk),
        .reset        (reset),
        .flush        (kill),
        .group_valid  (r_valid && !r_desc),
        .group_first  (r_first),
        .group_parity (r_parity),
        .group_hits   (r_hits),
        .group_sizes  (r_sizes),
        .group_rate   (r_rate),
        .sizes        (sizes),
        .size_sum     (size_sum),
        .loop_early   (l_first || l_second),
        .loop_parity  (l_parity),
        .loop_quant   (loop_quant)
    );

    // PREDICTION LOOP
    // Group g takes its left neighbour from group g-1's reconstruction two cycles after g-1 entered.
    // The left neighbour has a register of its own, loaded by a first group one stage ahead and
    // otherwise by the reconstruction, so that no selection sits in the loop.
    reg  [29:0] left_pixel;

    wire [89:0] recon;
    wire [98:0] magnitudes;
    wire [8:0]  negatives;
    wire [8:0]  nonzeros;
    wire [107:0] level_codes;

    genvar pixel_index, component;
    generate
        for (pixel_index = 0; pixel_index < 3; pixel_index = pixel_index + 1) begin : g_pixel
            for (component = 0; component < 3; component = component + 1) begin : g_component
                encoder_predictor u_predictor (
                    .clk        (clk),
                    .left       (left_pixel[10*component +: 10]),
                    .above      (l_above[30*(pixel_index+1) + 10*component +: 10]),
                    .corner     (l_above[30*pixel_index + 10*component +: 10]),
                    .pixel      (l_pixels[30*pixel_index + 10*component +: 10]),
                    .plane_base (l_plane_base[36*pixel_index + 12*component +: 12]),
                    .has_above  (l_has_above),
                    .quant      (loop_quant),
                    .recon      (recon[30*pixel_index + 10*component +: 10]),
                    .magnitude  (magnitudes[33*pixel_index + 11*component +: 11]),
                    .negative   (negatives[3*pixel_index + component]),
                    .nonzero    (nonzeros[3*pixel_index + component]),
                    .level_code (level_codes[36*pixel_index + 12*component +: 12])
                );
            end
        end
    endgenerate

    // SECOND LOOP STAGE
    reg         m_valid, m_desc, m_first, m_second, m_parity, m_last;
    reg  [2:0]  m_hits;
    reg  [89:0] m_pixels;
    reg  [20:0] m_hashes;
    reg  [7:0]  m_rate;
    reg  [1:0]  m_segment, m_count;
    reg  [3:0]  m_column;

    always @(posedge clk) begin
        if (reset || kill) begin
            m_valid <= 1'b0;
            m_desc  <= 1'b0;
        end else begin
            m_valid <= l_valid;
            m_desc  <= l_desc;
        end
    end

    always @(posedge clk) begin
        m_first   <= l_first;
        m_second  <= l_second;
        m_parity  <= l_parity;
        m_last    <= l_last;
        m_hits    <= loop_hits;
        m_pixels  <= l_pixels;
        m_hashes  <= l_hashes;
        m_rate    <= l_rate;
        m_segment <= l_segment;
        m_count   <= l_count;
        m_column  <= l_column;
    end

    wire [89:0] final_recon;

    assign final_recon[29:0]  = m_hits[0] ? m_pixels[29:0]  : recon[29:0];
    assign final_recon[59:30] = m_hits[1] ? m_pixels[59:30] : recon[59:30];
    assign final_recon[89:60] = m_hits[2] ? m_pixels[89:60] : recon[89:60];

    // LEFT NEIGHBOUR
    always @(posedge clk)
        if (p_valid && !p_desc && p_first)
            left_pixel <= p_has_above ? p_above[29:0] : {10'd512, 10'd512, 10'd512};
        else if (m_valid && !m_desc)
            left_pixel <= final_recon[89:60];

    // COMPONENT SIZES
    // The largest width over the missed pixels, from the widest level code less the quantizer.
    reg  [3:0]  m_quant;
    reg  [11:0] missed_sizes;
    reg  [11:0] widest;
    reg         any_nonzero;
    reg  [3:0]  level;
    integer n, component_index, bit_index;

    always @(posedge clk)
        m_quant <= loop_quant;

    always @(*) begin
        for (component_index = 0; component_index < 3; component_index = component_index + 1) begin
            widest      = 12'b0;
            any_nonzero = 1'b0;
            for (n = 0; n < 3; n = n + 1)
                if (!m_hits[n]) begin
                    widest      = widest | level_codes[36*n + 12*component_index +: 12];
                    any_nonzero = any_nonzero | nonzeros[3*n + component_index];
                end
            level = 4'd0;
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
                level = level + {3'b0, widest[bit_index]};
            missed_sizes[4*component_index +: 4] = !any_nonzero      ? 4'd0 :
                                                   (level > m_quant) ? level - m_quant + 4'd1 : 4'd1;
        end
    end

    // RESULT STAGE
    // Data fields load only with a group, so r_recon keeps the last pixel for the next group's cache check.
    always @(posedge clk) begin
        if (reset || kill) begin
            r_valid <= 1'b0;
            r_desc  <= 1'b0;
        end else begin
            r_valid <= m_valid;
            r_desc  <= m_desc;
        end
    end

    always @(posedge clk) begin
        if (m_valid && !m_desc) begin
            r_recon      <= final_recon;
            r_wrote      <= !m_hits[2];
            r_segment    <= m_segment;
            r_first      <= m_first;
            r_parity     <= m_parity;
            r_last       <= m_last;
            r_hits       <= m_hits;
            r_sizes      <= missed_sizes;
            r_rate       <= m_rate;
            r_magnitudes <= magnitudes;
            r_negatives  <= negatives;
            r_hashes     <= m_hashes;
            r_count      <= m_count;
            r_column     <= m_column;
        end
    end

    // LINE BUFFER
    encoder_line_buffer u_line_buffer (
        .clk          (clk),
        .test_enable  (test_enable),
        .reset        (reset),
        .flush        (kill),
        .group_valid  (r_valid && !r_desc),
        .group_first  (r_first),
        .group_last   (r_last),
        .group_count  (r_count),
        .group_column (r_column),
        .group_pixels (r_recon),
        .read_request (read_request),
        .read_word    (read_word),
        .read_accept  (read_accept),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    // PACKER
    wire         packed_valid, packed_desc, packed_end, packed_row_start;
    wire [127:0] packed_data;
    wire [5:0]   packed_row;
    wire         packer_busy;

    encoder_packer #(.HALF(HALF)) u_packer (
        .clk              (clk),
        .reset            (reset),
        .flush            (kill),
        .desc_push        (desc_push),
        .desc_info        (desc_info),
        .desc_room        (desc_room),
        .group_valid      (r_valid),
        .group_desc       (r_desc),
        .group_last       (r_last),
        .group_hits       (r_hits),
        .group_hashes     (r_hashes),
        .group_magnitudes (r_magnitudes),
        .group_negatives  (r_negatives),
        .sizes            (sizes),
        .size_sum         (size_sum),
        .word_valid       (packed_valid),
        .word_data        (packed_data),
        .word_desc        (packed_desc),
        .word_end         (packed_end),
        .word_row_start   (packed_row_start),
        .word_row         (packed_row),
        .busy             (packer_busy)
    );

    // QUEUE CREDITS AND ABANDON
    // One entry of the 128 is kept for the word that closes an abandoned line.
    reg  [7:0] credits;
    reg        row_dropped;
    reg  [5:0] current_row;

    wire       row_opens  = packed_desc && packed_row_start;
    wire       word_live  = packed_valid && (!row_dropped || row_opens);
    wire [5:0] word_row   = packed_desc ? packed_row : current_row;
    wire       send_plain = word_live && credits >= 8'd2;
    wire       send_last  = word_live && credits == 8'd1;
    wire       give_up    = word_live && credits < 8'd2;

    always @(posedge clk) begin
        if (reset) begin
            credits       <= 8'd128;
            row_dropped   <= 1'b0;
            queue_valid   <= 1'b0;
            abandon_valid <= 1'b0;
        end else begin
            queue_valid   <= 1'b0;
            abandon_valid <= 1'b0;
            if (queue_flush) begin
                credits     <= 8'd128;
                row_dropped <= 1'b0;
            end else begin
                credits <= credits + {7'b0, queue_credit} - {7'b0, send_plain || send_last};
                if (row_opens)
                    row_dropped <= 1'b0;
                if (send_plain || send_last)
                    queue_valid <= !kill;
                if (give_up && !kill) begin
                    row_dropped   <= 1'b1;
                    abandon_valid <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (packed_valid && packed_desc)
            current_row <= packed_row;
        if (send_plain || send_last) begin
            queue_data <= packed_data;
            queue_tag  <= {send_last, send_last || packed_end, packed_desc};
        end
        if (give_up)
            abandon_row <= word_row;
    end

    // ACTIVITY
    wire list_active = list_rects[22] | list_rects[45] | list_rects[68] | list_rects[91] |
                       list_rects[114] | list_rects[137] | list_rects[160] | list_rects[183];

    always @(posedge clk) begin
        if (reset)
            busy <= 1'b0;
        else
            busy <= head_valid || word_valid || former_busy || d1_valid || d2_valid || p_valid ||
                    l_valid || m_valid || r_valid || packer_busy || queue_valid || abandon_valid ||
                    (frame_active && list_active);
    end

endmodule
