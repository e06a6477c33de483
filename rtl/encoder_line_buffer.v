// Reconstructed line of one half in two memories of even and odd words, four pixels a word.
module encoder_line_buffer (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         reset,
    input  wire         flush,

    // RECONSTRUCTED GROUP
    input  wire         group_valid,
    input  wire         group_first,
    input  wire         group_last,
    input  wire [1:0]   group_count,
    input  wire [3:0]   group_column,
    input  wire [89:0]  group_pixels,

    // LINE ABOVE
    input  wire         read_request,
    input  wire [8:0]   read_word,
    output wire         read_accept,
    output reg          read_valid,
    output wire [119:0] read_data
);

    // WORD ASSEMBLY
    reg  [89:0] held_pixels;
    reg  [1:0]  held_count;
    reg  [8:0]  held_word;

    wire [1:0]   base_count = group_first ? 2'd0 : held_count;
    wire [8:0]   base_word  = group_first ? {group_column, 5'd0} : held_word;
    wire [179:0] base_mask  = ~({180{1'b1}} << (30 * base_count));
    wire [179:0] joined     = ({90'b0, held_pixels} & base_mask) | ({90'b0, group_pixels} << (30 * base_count));
    wire [2:0]   total      = {1'b0, base_count} + {1'b0, group_count};
    wire         word_full  = total >= 3'd4;
    wire [2:0]   rest_count = word_full ? total - 3'd4 : total;
    wire [89:0]  rest       = word_full ? {30'b0, joined[179:120]} : joined[89:0];

    // first write: a full word, or the partial last word; second write: the rest after a full last word
    wire         first_write  = group_valid && (word_full || group_last);
    wire [119:0] first_data   = joined[119:0];
    wire [8:0]   first_word   = base_word;
    wire         second_write = group_valid && group_last && word_full && rest_count != 3'd0;
    wire [119:0] second_data  = {60'b0, joined[179:120]};
    wire [8:0]   second_word  = base_word + 9'd1;

    always @(posedge clk) begin
        if (reset || flush)
            held_count <= 2'd0;
        else if (group_valid)
            held_count <= group_last ? 2'd0 : rest_count[1:0];
    end

    always @(posedge clk) begin
        if (group_valid) begin
            held_pixels <= rest;
            held_word   <= word_full ? base_word + 9'd1 : base_word;
        end
    end

    // PORT REGISTERS
    wire write_even = (first_write && !first_word[0]) || (second_write && !second_word[0]);
    wire write_odd  = (first_write && first_word[0]) || (second_write && second_word[0]);

    assign read_accept = read_request && (read_word[0] ? !write_odd : !write_even);

    reg          even_enable, even_write;
    reg  [7:0]   even_address;
    reg  [127:0] even_data;
    reg          odd_enable, odd_write;
    reg  [7:0]   odd_address;
    reg  [127:0] odd_data;

    always @(posedge clk) begin
        if (reset) begin
            even_enable <= 1'b0;
            even_write  <= 1'b0;
            odd_enable  <= 1'b0;
            odd_write   <= 1'b0;
        end else begin
            even_enable <= write_even || (read_accept && !read_word[0]);
            even_write  <= write_even;
            odd_enable  <= write_odd || (read_accept && read_word[0]);
            odd_write   <= write_odd;
        end
    end

    always @(posedge clk) begin
        if (first_write && !first_word[0]) begin
            even_address <= first_word[8:1];
            even_data    <= {8'b0, first_data};
        end else if (second_write && !second_word[0]) begin
            even_address <= second_word[8:1];
            even_data    <= {8'b0, second_data};
        end else if (read_accept && !read_word[0]) begin
            even_address <= read_word[8:1];
        end

        if (first_write && first_word[0]) begin
            odd_address <= first_word[8:1];
            odd_data    <= {8'b0, first_data};
        end else if (second_write && second_word[0]) begin
            odd_address <= second_word[8:1];
            odd_data    <= {8'b0, second_data};
        end else if (read_accept && read_word[0]) begin
            odd_address <= read_word[8:1];
        end
    end

    // MEMORIES
    wire [127:0] even_read;
    wire [127:0] odd_read;

    sram_256x128 u_line_buffer_even (
        .clk        (clk),
        .test_enable (test_enable),
        .enable     (even_enable),
        .write      (even_write),
        .address    (even_address),
        .write_data (even_data),
        .read_data  (even_read)
    );

    sram_256x128 u_line_buffer_odd (
        .clk        (clk),
        .test_enable (test_enable),
        .enable     (odd_enable),
        .write      (odd_write),
        .address    (odd_address),
        .write_data (odd_data),
        .read_data  (odd_read)
    );

    // READ DATA
    reg          read_issued, read_issued_odd;
    reg          read_out, read_out_odd;
    reg  [119:0] captured;

    always @(posedge clk) begin
        if (reset || flush) begin
            read_issued <= 1'b0;
            read_out    <= 1'b0;
            read_valid  <= 1'b0;
        end else begin
            read_issued <= read_accept;
            read_out    <= read_issued;
            read_valid  <= read_out;
        end
    end

    always @(posedge clk) begin
        read_issued_odd <= read_word[0];
        read_out_odd    <= read_issued_odd;
        if (read_out)
            captured <= read_out_odd ? odd_read[119:0] : even_read[119:0];
    end

    assign read_data = captured;

endmodule
