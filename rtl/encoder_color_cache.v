// Colour cache of one segment in two identical register files, with valid flops and write bypass.
module encoder_color_cache (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        reset,
    input  wire        flush,

    // LOOKUP ISSUE
    input  wire        issue_group,
    input  wire        issue_first,
    input  wire [1:0]  issue_segment,
    input  wire [20:0] issue_hashes,

    // LOOKUP RESULT, THREE CYCLES LATER
    input  wire [89:0] check_pixels,
    input  wire [20:0] check_hashes,
    input  wire [1:0]  check_segment,
    output reg  [2:0]  check_hits,

    // FINAL HIT AGAINST THE PREVIOUS GROUP
    input  wire [89:0] loop_pixels,
    input  wire [20:0] loop_hashes,
    input  wire        loop_first,
    input  wire [2:0]  loop_early_hits,
    input  wire [29:0] last_value,
    input  wire        last_wrote,
    output reg  [2:0]  loop_hits,

    // WRITE OF A FINISHED GROUP
    input  wire        write_group,
    input  wire        write_enable,
    input  wire [29:0] write_value,
    input  wire [1:0]  write_segment
);

    function [6:0] pixel_hash;
        input [29:0] p;
        pixel_hash = p[6:0] ^ p[13:7] ^ p[20:14] ^ p[27:21] ^ {5'b0, p[29:28]};
    endfunction

    // READ PORTS
    reg        read_enable_0, read_enable_1;
    reg  [6:0] read_hash_0, read_hash_1;
    reg  [6:0] second_hash;
    reg        second_pending;
    reg        reading_second;

    always @(posedge clk) begin
        if (reset || flush) begin
            read_enable_0  <= 1'b0;
            read_enable_1  <= 1'b0;
            second_pending <= 1'b0;
            reading_second <= 1'b0;
        end else begin
            // copy 0 looks up pixel 0 and then pixel 1, copy 1 looks up pixel 2
            read_enable_0  <= issue_group || second_pending;
            read_enable_1  <= issue_group;
            second_pending <= issue_group;
            reading_second <= second_pending;
        end
    end

    always @(posedge clk) begin
        if (issue_group) begin
            read_hash_0 <= issue_hashes[6:0];
            read_hash_1 <= issue_hashes[20:14];
            second_hash <= issue_hashes[13:7];
        end else if (second_pending) begin
            read_hash_0 <= second_hash;
        end
    end

    // WRITE PORT
    reg         write_pending;
    reg  [6:0]  write_hash;
    reg  [29:0] write_data;
    reg  [1:0]  write_owner;

    always @(posedge clk) begin
        if (reset || flush)
            write_pending <= 1'b0;
        else
            write_pending <= write_group && write_enable;
    end

    always @(posedge clk) begin
        if (write_group) begin
            write_hash  <= pixel_hash(write_value);
            write_data  <= write_value;
            write_owner <= write_segment;
        end
    end

    wire [63:0] write_word = {2'b0, write_data, 2'b0, write_data};
    wire [63:0] write_mask = write_hash[0] ? {2'b0, {30{1'b1}}, 32'b0} : {32'b0, 2'b0, {30{1'b1}}};

    wire [63:0] copy_read_0;
    wire [63:0] copy_read_1;

    regfile_64x64 u_cache_copy_0 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_0),
        .read_address  (read_hash_0[6:1]),
        .read_data     (copy_read_0),
        .write_enable  (write_pending),
        .write_address (write_hash[6:1]),
        .write_data    (write_word),
        .write_mask    (write_mask)
    );

    regfile_64x64 u_cache_copy_1 (
        .clk           (clk),
        .test_enable   (test_enable),
        .read_enable   (read_enable_1),
        .read_address  (read_hash_1[6:1]),
        .read_data     (copy_read_1),
        .write_enable  (write_pending),
        .write_address (write_hash[6:1]),
        .write_data    (write_word),
        .write_mask    (write_mask)
    );

    // VALID BITS
    // A write still landing from an earlier segment must not mark its entry valid after the clear.
    reg [127:0] valid;
    reg [1:0]   valid_owner;

    always @(posedge clk) begin
        if (reset || flush) begin
            valid       <= 128'b0;
            valid_owner <= 2'd0;
        end else if (issue_group && issue_first) begin
            valid       <= 128'b0;
            valid_owner <= issue_segment;
        end else if (write_pending && write_owner == valid_owner) begin
            valid[write_hash] <= 1'b1;
        end
    end

    // READ DATA
    // Each read keeps only the half word its hash selects.
    reg         read_out_0, read_out_1, read_out_second, capture_0;
    reg         half_0, half_1;
    reg  [29:0] captured_0;
    reg  [29:0] captured_1;
    reg  [2:0]  valid_0;
    reg  [1:0]  valid_1;
    reg  [2:0]  valid_2;
    reg  [29:0] entry_0;

    always @(posedge clk) begin
        if (reset || flush) begin
            read_out_0      <= 1'b0;
            read_out_1      <= 1'b0;
            read_out_second <= 1'b0;
            capture_0       <= 1'b0;
            valid_0         <= 3'b0;
            valid_1         <= 2'b0;
            valid_2         <= 3'b0;
        end else begin
            read_out_0      <= read_enable_0 && !reading_second;
            read_out_second <= read_enable_0 && reading_second;
            capture_0       <= read_out_0;
            read_out_1      <= read_enable_1;

            // valid bits sampled with the memory read, then aligned with the check stage
            valid_0 <= {valid_0[1:0], read_enable_0 && !reading_second && valid[read_hash_0]};
            valid_1 <= {valid_1[0], read_enable_0 && reading_second && valid[read_hash_0]};
            valid_2 <= {valid_2[1:0], read_enable_1 && valid[read_hash_1]};
        end
    end

    always @(posedge clk) begin
        if (read_enable_0)
            half_0 <= read_hash_0[0];
        if (read_enable_1)
            half_1 <= read_hash_1[0];
        if (read_out_0 || read_out_second)
            captured_0 <= half_0 ? copy_read_0[61:32] : copy_read_0[29:0];
        if (read_out_1)
            captured_1 <= half_1 ? copy_read_1[61:32] : copy_read_1[29:0];
        if (capture_0)
            entry_0 <= captured_0;
    end

    // HISTORY OF THE LAST THREE GROUPS
    reg  [2:0]  history_wrote;
    reg  [5:0]  history_owner;
    reg  [89:0] history_value;
    reg  [20:0] history_hash;

    always @(posedge clk) begin
        if (reset || flush)
            history_wrote <= 3'b0;
        else if (write_group)
            history_wrote <= {history_wrote[1:0], write_enable};
    end

    always @(posedge clk) begin
        if (write_group) begin
            history_owner <= {history_owner[3:0], write_segment};
            history_value <= {history_value[59:0], write_value};
            history_hash  <= {history_hash[13:0], pixel_hash(write_value)};
        end
    end

    // CHECK STAGE
    reg  [29:0] stored [0:2];
    reg  [6:0]  stored_hash [0:2];
    reg  [2:0]  stored_valid;
    reg         hit;

    always @(*) begin : check_hits_find
        integer i, j;
        stored[0]       = entry_0;
        stored[1]       = captured_0;
        stored[2]       = captured_1;
        stored_hash[0]  = check_hashes[6:0];
        stored_hash[1]  = check_hashes[13:7];
        stored_hash[2]  = check_hashes[20:14];
        stored_valid[0] = valid_0[2];
        stored_valid[1] = valid_1[1];
        stored_valid[2] = valid_2[2];
        for (i = 0; i < 3; i = i + 1) begin
            hit = stored_valid[i] && stored[i] == check_pixels[30*i +: 30];
            for (j = 2; j >= 0; j = j - 1)
                if (history_wrote[j] && history_owner[2*j +: 2] == check_segment &&
                    history_hash[7*j +: 7] == stored_hash[i])
                    hit = history_value[30*j +: 30] == check_pixels[30*i +: 30];
            check_hits[i] = hit;
        end
    end

    // LOOP STAGE
    wire [6:0] last_hash = pixel_hash(last_value);

    always @(*) begin : loop_hits_find
        integer i;
        for (i = 0; i < 3; i = i + 1) begin
            if (!loop_first && last_wrote && last_hash == loop_hashes[7*i +: 7])
                loop_hits[i] = last_value == loop_pixels[30*i +: 30];
            else
                loop_hits[i] = loop_early_hits[i];
        end
    end

endmodule
