// Group sizes, coded bits and buffer fullness, giving the quantizer of the group two later.
module encoder_rate_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        flush,

    // FINISHED GROUP
    input  wire        group_valid,
    input  wire        group_first,
    input  wire        group_parity,
    input  wire [2:0]  group_hits,
    input  wire [11:0] group_sizes,    // {sR, sG, sB}
    input  wire [7:0]  group_rate,

    // SIZES, ONE CYCLE LATER
    output reg  [11:0] sizes,          // {sR, sG, sB}
    output reg  [5:0]  size_sum,

    // QUANTIZER OF A GROUP ENTERING THE LOOP
    input  wire        loop_early,     // group 0 or 1 of its segment
    input  wire        loop_parity,
    output wire [3:0]  loop_quant
);

    // CODED BITS
    wire [3:0] size_r = group_sizes[11:8];
    wire [3:0] size_g = group_sizes[7:4];
    wire [3:0] size_b = group_sizes[3:0];
    wire [5:0] sum    = {2'b0, size_r} + {2'b0, size_g} + {2'b0, size_b};

    wire [1:0] hit_count  = {1'b0, group_hits[0]} + {1'b0, group_hits[1]} + {1'b0, group_hits[2]};
    wire [1:0] miss_count = 2'd3 - hit_count;
    wire [7:0] miss_bits  = (miss_count[0] ? {2'b0, sum} : 8'd0) + (miss_count[1] ? {1'b0, sum, 1'b0} : 8'd0);
    wire [7:0] bits       = 8'd3 + {3'b0, hit_count, 3'b0} - {6'b0, hit_count} +
                            ((miss_count != 2'd0) ? 8'd12 + miss_bits : 8'd0);

    // fullness change in 1/16 bit
    wire signed [13:0] change = $signed({2'b0, bits, 4'b0}) - $signed({4'b0, group_rate, 1'b0}) -
                                $signed({6'b0, group_rate});

    reg               stage_valid;
    reg               stage_first;
    reg               stage_parity;
    reg signed [13:0] stage_change;

    always @(posedge clk) begin
        if (reset || flush)
            stage_valid <= 1'b0;
        else
            stage_valid <= group_valid;
    end

    always @(posedge clk) begin
        stage_first  <= group_first;
        stage_parity <= group_parity;
        stage_change <= change;
        sizes        <= {size_r, size_g, size_b};
        size_sum     <= sum;
    end

    // FULLNESS
    // With b of at least 128 the fullness stays below 8,512, because it passes 5,631 by at most two
    // groups of +1,440 before the quantizer reaches 11, so 14 bits hold it and the bound is never hit.
    reg  [13:0] fullness;
    reg  [3:0]  quant_even;
    reg  [3:0]  quant_odd;

    wire signed [15:0] level     = $signed({2'b0, stage_first ? 14'd0 : fullness}) +
                                   {{2{stage_change[13]}}, stage_change};
    wire        [13:0] next_full = level[15] ? 14'd0 : level[14] ? 14'h3FFF : level[13:0];
    wire        [3:0]  next_q    = (next_full[13:9] >= 5'd11) ? 4'd11 : next_full[12:9];

    always @(posedge clk) begin
        if (reset || flush) begin
            fullness   <= 14'd0;
            quant_even <= 4'd0;
            quant_odd  <= 4'd0;
        end else if (stage_valid) begin
            fullness <= next_full;
            if (stage_parity)
                quant_odd <= next_q;
            else
                quant_even <= next_q;
        end
    end

    assign loop_quant = loop_early ? 4'd0 : (loop_parity ? quant_odd : quant_even);

endmodule
