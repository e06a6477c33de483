// Prediction, quantization and reconstruction of one component, over two pipeline stages.
module encoder_predictor (
    input  wire        clk,

    // FIRST STAGE
    input  wire [9:0]  left,        // a
    input  wire [9:0]  above,       // b
    input  wire [9:0]  corner,      // c
    input  wire [9:0]  pixel,
    input  wire [11:0] plane_base,  // p - b + c, two's complement, registered a stage earlier
    input  wire        has_above,
    input  wire [3:0]  quant,

    // SECOND STAGE
    output wire [9:0]  recon,
    output wire [10:0] magnitude,
    output wire        negative,
    output wire        nonzero,
    output wire [11:0] level_code   // thermometer of the width plus the quantizer, less one
);

    // MEDIAN SELECTION
    wire a_le_b = left <= above;
    wire c_ge_a = corner >= left;
    wire c_le_a = corner <= left;
    wire c_ge_b = corner >= above;
    wire c_le_b = corner <= above;
    wire use_low  = c_ge_a && c_ge_b;
    wire use_high = !use_low && c_le_a && c_le_b;

    wire pick_left  = !has_above || (use_low && a_le_b) || (use_high && !a_le_b);
    wire pick_above = has_above && ((use_low && !a_le_b) || (use_high && a_le_b));

    // ROUNDED RESIDUAL OF EACH CANDIDATE
    // |e| + 2^(q-1) is formed for every candidate as one three-input sum, so that only a selection
    // follows the left neighbour. The plane candidate a + b - c compares a against p - b + c.
    wire [12:0] half      = (quant == 4'd0) ? 13'd0 : (13'd1 << (quant - 4'd1));
    wire [11:0] step_mask = ~((12'd1 << quant) - 12'd1);
    wire [12:0] base      = {plane_base[11], plane_base};

    wire        over_left  = left > pixel;
    wire [12:0] rise_left  = {3'b0, pixel} + half - {3'b0, left};
    wire [12:0] fall_left  = {3'b0, left} + half - {3'b0, pixel};
    wire [11:0] round_left = (over_left ? fall_left[11:0] : rise_left[11:0]) & step_mask;

    wire        over_above  = above > pixel;
    wire [12:0] rise_above  = {3'b0, pixel} + half - {3'b0, above};
    wire [12:0] fall_above  = {3'b0, above} + half - {3'b0, pixel};
    wire [11:0] round_above = (over_above ? fall_above[11:0] : rise_above[11:0]) & step_mask;

    wire        over_plane  = $signed({3'b0, left}) > $signed(base);
    wire [12:0] rise_plane  = base + half - {3'b0, left};
    wire [12:0] fall_plane  = {3'b0, left} + half - base;
    wire [11:0] round_plane = (over_plane ? fall_plane[11:0] : rise_plane[11:0]) & step_mask;

    wire [9:0]  plane      = left + above - corner;
    wire        pick_plane = !pick_left && !pick_above;

    // The candidates are merged by an AND-OR rather than a multiplexer, so that synthesis keeps one
    // adder for each of them instead of sharing one behind the late selection.
    wire        over      = (pick_left && over_left) || (pick_above && over_above) || (pick_plane && over_plane);
    wire [11:0] rounded   = ({12{pick_left}} & round_left) | ({12{pick_above}} & round_above) |
                            ({12{pick_plane}} & round_plane);
    wire [9:0]  predicted = ({10{pick_left}} & left) | ({10{pick_above}} & above) | ({10{pick_plane}} & plane);

    reg  [9:0]  stage_predicted;
    reg  [11:0] stage_rounded;
    reg         stage_over;
    reg  [3:0]  stage_quant;

    always @(posedge clk) begin
        stage_predicted <= predicted;
        stage_rounded   <= rounded;
        stage_over      <= over;
        stage_quant     <= quant;
    end

    // RECONSTRUCTION
    wire [12:0] sum        = {3'b0, stage_predicted} + {1'b0, stage_rounded};
    wire [12:0] difference = {3'b0, stage_predicted} - {1'b0, stage_rounded};

    assign recon = stage_over ? (difference[12] ? 10'd0 : difference[9:0]) :
                                (sum > 13'd1023 ? 10'd1023 : sum[9:0]);

    // QUANTIZED RESIDUAL AND ITS WIDTH
    // The width is taken from the unshifted residual and the quantizer is subtracted after the
    // maximum over the group, which keeps the shifter off the size path. A negative residual whose
    // magnitude is a power of two needs one bit less.
    wire [11:0] shifted = stage_rounded >> stage_quant;

    assign magnitude = shifted[10:0];
    assign negative  = stage_over;

    wire [11:0] reach;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : g_reach
            if (bit_index == 11) begin : g_top
                assign reach[bit_index] = stage_rounded[bit_index];
            end else begin : g_lower
                assign reach[bit_index] = stage_rounded[bit_index] | reach[bit_index+1];
            end
        end
    endgenerate

    wire single = (stage_rounded & {1'b0, reach[11:1]}) == 12'd0;

    assign nonzero    = reach[0];
    assign level_code = (stage_over && single) ? {1'b0, reach[11:1]} : reach;

endmodule
