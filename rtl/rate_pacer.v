// Credit pacer and packet builder: picks packets round robin, reads them and writes header and payload words.
module rate_pacer #(
    parameter FIFO_DEPTH = 4
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         clear,

    input  wire [15:0]  list_grant,

    input  wire [1:0]   item_valid,
    input  wire [1:0]   item_descriptor,
    input  wire [9:0]   item_length,
    input  wire [1:0]   item_last,
    input  wire [1:0]   item_abandoned,
    output reg  [1:0]   item_take,

    input  wire         read_ready,
    output reg          read_enable,
    output reg          read_queue,
    input  wire [127:0] read_data,

    input  wire [$clog2(FIFO_DEPTH):0] fifo_read_seen,   // the output FIFO's read pointer as the write side sees it
    output reg          fifo_write,
    output reg  [129:0] fifo_data,       // {start, end, word}

    output wire         idle
);

    // READ PIPELINE
    // Issue, memory access, read register, then FIFO write. Headers take the
    // same three stages without a memory access, to stay in order with the
    // payload words around them.
    localparam [1:0] KIND_NONE       = 2'd0;
    localparam [1:0] KIND_HEADER     = 2'd1;
    localparam [1:0] KIND_PAYLOAD    = 2'd2;
    localparam [1:0] KIND_DESCRIPTOR = 2'd3;

    reg [1:0] stage_kind      [1:3];
    reg       stage_queue     [1:3];
    reg       stage_end       [1:3];
    reg [5:0] stage_chunk     [1:3];
    reg [4:0] stage_count     [1:3];
    reg       stage_last      [1:3];
    reg       stage_abandoned [1:3];

    wire word_pending = stage_kind[1] == KIND_HEADER || stage_kind[1] == KIND_PAYLOAD;

    // OUTPUT FIFO SPACE
    // The committed pointer runs ahead of the FIFO's write pointer by the
    // words in stages 2 and 3, so with stage 1 added it counts every word
    // that will reach the FIFO.
    localparam POINTER_BITS = $clog2(FIFO_DEPTH) + 1;

    reg  [POINTER_BITS-1:0] committed;
    wire [POINTER_BITS-1:0] occupancy = committed + {{(POINTER_BITS-1){1'b0}}, word_pending} - fifo_read_seen;
    wire                    space_ok  = occupancy < FIFO_DEPTH;

    always @(posedge clk) begin
        if (reset || clear)
            committed <= {POINTER_BITS{1'b0}};
        else
            committed <= committed + {{(POINTER_BITS-1){1'b0}}, word_pending};
    end

    // CREDIT
    // The credit is kept as whole words (0 to 16) and the fraction of a word
    // below them. The fraction register holds the next grant's fraction
    // already added, so its carry into the words is a register bit and the
    // fraction's adder runs beside the cap rather than before it. The grant
    // therefore acts one cycle after it is registered, and its word part is
    // delayed to match.
    //
    // The words lag by one cycle as well: the word issued in the last cycle,
    // now in stage 1, is taken off in this cycle. While that word is pending
    // the send decision asks for two words, so the decision takes no adder
    // and the adder no decision.
    localparam [4:0] WORDS_FULL = 5'd16;

    reg  [4:0]  credit_words;
    reg  [13:0] fraction_ahead;        // fraction plus the next grant's fraction, 1/64 bit
    reg  [15:0] grant;
    reg  [2:0]  grant_words;
    wire        credit_ok    = credit_words >= (word_pending ? 5'd2 : 5'd1);

    // The grant comes from the scheduler's region, so it is taken into a local
    // register before the adder.
    always @(posedge clk) begin
        if (reset) begin
            grant       <= 16'd0;
            grant_words <= 3'd0;
        end else begin
            grant       <= list_grant;
            grant_words <= grant[15:13];
        end
    end

    // A word is issued only with its cost in the register, so the sum never
    // goes below zero, and it stays below 32.
    wire [4:0] words_sum = credit_words + {2'b0, grant_words} + {4'b0, fraction_ahead[13]}
                         - {4'b0, word_pending};
    wire       capped    = words_sum >= WORDS_FULL;

    always @(posedge clk) begin
        if (reset) begin
            credit_words   <= 5'd0;
            fraction_ahead <= 14'd0;
        end else if (capped) begin
            credit_words   <= WORDS_FULL;
            fraction_ahead <= {1'b0, grant[12:0]};
        end else begin
            credit_words   <= words_sum;
            fraction_ahead <= {1'b0, fraction_ahead[12:0]} + {1'b0, grant[12:0]};
        end
    end

    // PACKET STATE
    reg       turn;
    reg       in_packet;
    reg       packet_queue;
    reg [4:0] words_left;
    reg [5:0] chunk [0:1];

    wire       pick        = item_valid[turn] ? turn : !turn;
    wire [4:0] pick_length = pick ? item_length[9:5] : item_length[4:0];

    reg [1:0] issue_kind;
    reg       issue_queue;
    reg       issue_end;

    always @(*) begin
        issue_kind  = KIND_NONE;
        issue_queue = pick;
        issue_end   = 1'b0;
        item_take   = 2'b00;
        if (clear) begin
            issue_kind = KIND_NONE;
        end else if (in_packet) begin
            issue_queue = packet_queue;
            if (credit_ok && space_ok && read_ready) begin
                issue_kind = KIND_PAYLOAD;
                issue_end  = words_left == 5'd1;
            end
        end else if (item_valid[pick]) begin
            if (item_descriptor[pick]) begin
                if (read_ready) begin
                    issue_kind      = KIND_DESCRIPTOR;
                    item_take[pick] = 1'b1;
                end
            end else if (credit_ok && space_ok) begin
                issue_kind      = KIND_HEADER;
                item_take[pick] = 1'b1;
            end
        end
        read_enable = issue_kind == KIND_PAYLOAD || issue_kind == KIND_DESCRIPTOR;
        read_queue  = issue_queue;
    end

    always @(posedge clk) begin
        if (reset || clear) begin
            turn         <= 1'b0;
            in_packet    <= 1'b0;
            packet_queue <= 1'b0;
            words_left   <= 5'd0;
            chunk[0]     <= 6'd0;
            chunk[1]     <= 6'd0;
        end else begin
            case (issue_kind)
                KIND_HEADER: begin
                    turn         <= !pick;
                    in_packet    <= 1'b1;
                    packet_queue <= pick;
                    words_left   <= pick_length;
                    chunk[pick]  <= item_last[pick] ? 6'd0 : chunk[pick] + 6'd1;
                end
                KIND_PAYLOAD: begin
                    words_left <= words_left - 5'd1;
                    if (issue_end)
                        in_packet <= 1'b0;
                end
                KIND_DESCRIPTOR:
                    chunk[pick] <= 6'd0;
                default: ;
            endcase
        end
    end

    always @(posedge clk) begin : kind_pipe
        integer s;
        if (reset || clear) begin
            for (s = 1; s <= 3; s = s + 1)
                stage_kind[s] <= KIND_NONE;
        end else begin
            stage_kind[1] <= issue_kind;
            for (s = 2; s <= 3; s = s + 1)
                stage_kind[s] <= stage_kind[s-1];
        end
    end

    always @(posedge clk) begin : field_pipe
        integer s;
        stage_queue[1]     <= issue_queue;
        stage_end[1]       <= issue_end;
        stage_chunk[1]     <= chunk[pick];
        stage_count[1]     <= pick_length;
        stage_last[1]      <= item_last[pick];
        stage_abandoned[1] <= item_abandoned[pick];
        for (s = 2; s <= 3; s = s + 1) begin
            stage_queue[s]     <= stage_queue[s-1];
            stage_end[s]       <= stage_end[s-1];
            stage_chunk[s]     <= stage_chunk[s-1];
            stage_count[s]     <= stage_count[s-1];
            stage_last[s]      <= stage_last[s-1];
            stage_abandoned[s] <= stage_abandoned[s-1];
        end
    end

    // LINE CONTEXT
    // A descriptor word holds header bits 123:70 of its segment. The context
    // keeps its reset, because nothing stops a queue from starting with a
    // payload word after a reset.
    reg [53:0] line_context [0:1];

    always @(posedge clk) begin
        if (reset || clear) begin
            line_context[0] <= 54'b0;
            line_context[1] <= 54'b0;
        end else if (stage_kind[3] == KIND_DESCRIPTOR) begin
            line_context[stage_queue[3]] <= read_data[123:70];
        end
    end

    // HEADER AND FIFO WRITE
    wire [127:0] header = {4'b0001, line_context[stage_queue[3]], stage_chunk[3], stage_count[3],
                           stage_last[3], stage_abandoned[3], 57'b0};

    always @(*) begin
        fifo_write = stage_kind[3] == KIND_HEADER || stage_kind[3] == KIND_PAYLOAD;
        if (stage_kind[3] == KIND_HEADER)
            fifo_data = {1'b1, 1'b0, header};
        else
            fifo_data = {1'b0, stage_end[3], read_data};
    end

    assign idle = !in_packet && item_valid == 2'b00
               && stage_kind[1] == KIND_NONE && stage_kind[2] == KIND_NONE
               && stage_kind[3] == KIND_NONE
               && (credit_words == WORDS_FULL || grant == 16'd0);

endmodule
