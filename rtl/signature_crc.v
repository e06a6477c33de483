// CRC-32 engine of one half, 60 bits a word, with the open CRC of each tile column.
module signature_crc (
    input  wire        clk,
    input  wire [59:0] data,            // stage 0, taken every cycle
    input  wire [3:0]  next_column,     // stage 0
    input  wire        next_tile_first,
    input  wire        same_column,     // stage 1
    input  wire        update,
    input  wire [14:0] column_select,
    output wire [31:0] result
);

    localparam [31:0] POLYNOMIAL = 32'h04C11DB7;

    // Advance a CRC over 60 zero bits, most significant bit first.
    function [31:0] advance;
        input [31:0] value;
        integer step;
        begin
            advance = value;
            for (step = 0; step < 60; step = step + 1)
                advance = {advance[30:0], 1'b0} ^ (advance[31] ? POLYNOMIAL : 32'd0);
        end
    endfunction

    // Absorb 28 data bits into a zero CRC.
    function [31:0] absorb;
        input [27:0] value;
        integer step;
        begin
            absorb = 32'd0;
            for (step = 27; step >= 0; step = step - 1)
                absorb = {absorb[30:0], 1'b0} ^ ((absorb[31] ^ value[step]) ? POLYNOMIAL : 32'd0);
        end
    endfunction

    // Both maps are linear. Their matrices are built here, one row of input
    // bits for each CRC bit, so that every output is a single XOR reduction
    // and synthesis sees balanced trees rather than the 60-step chain.
    function [1023:0] advance_matrix;
        input dummy;
        integer row, column;
        reg [31:0] image;
        begin
            advance_matrix = 1024'd0;
            for (column = 0; column < 32; column = column + 1) begin
                image = advance(32'd1 << column);
                for (row = 0; row < 32; row = row + 1)
                    advance_matrix[32*row + column] = image[row];
            end
        end
    endfunction

    function [895:0] absorb_matrix;
        input dummy;
        integer row, column;
        reg [31:0] image;
        begin
            absorb_matrix = 896'd0;
            for (column = 0; column < 28; column = column + 1) begin
                image = absorb(28'd1 << column);
                for (row = 0; row < 32; row = row + 1)
                    absorb_matrix[28*row + column] = image[row];
            end
        end
    endfunction

    localparam [1023:0] ADVANCE = advance_matrix(1'b0);
    localparam [895:0]  ABSORB  = absorb_matrix(1'b0);

    // STAGE 1: DATA TERMS AND OPEN CRC FETCH
    // The top 32 data bits fold into the CRC before it advances over 60
    // bits, and the low 28 bits add a term that needs no state. The loop in
    // stage 2 is then one 32-input matrix rather than a 92-input one.
    reg [31:0] high_bits;
    reg [31:0] low_term;
    reg [31:0] open_crc [0:14];
    reg [31:0] fetched;
    wire [31:0] low_next;

    reg [31:0] open_selected;
    integer entry;

    always @(*) begin
        open_selected = 32'd0;
        for (entry = 0; entry < 15; entry = entry + 1)
            if (next_column == entry[3:0])
                open_selected = open_crc[entry];
    end

    always @(posedge clk) begin
        high_bits <= data[59:28];
        low_term  <= low_next;
        fetched   <= next_tile_first ? 32'hFFFFFFFF : open_selected;
    end

    // STAGE 2: UPDATE
    // The fetch misses the result of the word just ahead, so a word that
    // continues its column takes that result from the last-result register.
    reg [31:0] last_result;

    wire [31:0] state = same_column ? last_result : fetched;
    wire [31:0] folded = state ^ high_bits;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_matrix
            assign low_next[bit_index] = ^(data[27:0] & ABSORB[28*bit_index +: 28]);
            assign result[bit_index]   = ^(folded & ADVANCE[32*bit_index +: 32]) ^ low_term[bit_index];
        end
    endgenerate

    always @(posedge clk) begin
        if (update)
            last_result <= result;
    end

    genvar index;
    generate
        for (index = 0; index < 15; index = index + 1) begin : g_open
            always @(posedge clk) begin
                if (column_select[index])
                    open_crc[index] <= result;
            end
        end
    endgenerate

endmodule
