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

    input  wire [2:0]   fifo_count,      // words in the output FIFO as the write side sees them
    output reg          fifo_write,
    output reg  [129:0] fifo_data,       // {start, end, word}

    output wire         idle
);

    // CREDIT
    localparam [17:0] WORD_COST   = 18'd8192;
    localparam [17:0] CREDIT_FULL = 18'd131072;

    reg  [17:0] credit;
    reg  [15:0] grant;
    reg  [18:0] grant_less_cost;
    wire        credit_ok = credit >= WORD_COST;
    reg         word_issued;

    // The grant comes from the scheduler's region, so it is taken into a local
    // register before the adder.
    always @(posedge clk) begin
        if (reset) begin
            grant           <= 16'd0;
            grant_less_cost <= 19'd0;
        end else begin
            grant           <= list_grant;
            grant_less_cost <= {3'b0, list_grant} - {1'b0, WORD_COST};
        end
    end

    // Both sums are formed ahead, so the late issue decision only selects one.
    wire [18:0] credit_gained = {1'b0, credit} + {3'b0, grant};
    wire [18:0] credit_spent  = {1'b0, credit} + grant_less_cost;
    wire [17:0] gained_capped = credit_gained > {1'b0, CREDIT_FULL} ? CREDIT_FULL : credit_gained[17:0];
    wire [17:0] spent_capped  = credit_spent  > {1'b0, CREDIT_FULL} ? CREDIT_FULL : credit_spent[17:0];
    wire [17:0] credit_next   = word_issued ? spent_capped : gained_capped;

    always @(posedge clk) begin
        if (reset)
            credit <= 18'd0;
        else
            credit <= credit_next;
    end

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

    wire [1:0] in_flight = (stage_kind[1] == KIND_HEADER || stage_kind[1] == KIND_PAYLOAD)
                         + (stage_kind[2] == KIND_HEADER || stage_kind[2] == KIND_PAYLOAD)
                         + (stage_kind[3] == KIND_HEADER || stage_kind[3] == KIND_PAYLOAD);
    wire       space_ok  = {1'b0, fifo_count} + {2'b0, in_flight} < FIFO_DEPTH;

    // PACKET STATE
    reg       turn;
    reg       in_packet;
    reg       packet_queue;
    reg [4:0] words_left;
    reg [5:0] chunk [0:1];

    wire      pick = item_valid[turn] ? turn : !turn;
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
        word_issued = issue_kind == KIND_PAYLOAD || issue_kind == KIND_HEADER;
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
                    turn               <= !pick;
                    in_packet          <= 1'b1;
                    packet_queue       <= pick;
                    words_left         <= pick_length;
                    chunk[pick]        <= item_last[pick] ? 6'd0 : chunk[pick] + 6'd1;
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

    integer s;

    always @(posedge clk) begin
        if (reset || clear) begin
            for (s = 1; s <= 3; s = s + 1) begin
                stage_kind[s]      <= KIND_NONE;
                stage_queue[s]     <= 1'b0;
                stage_end[s]       <= 1'b0;
                stage_chunk[s]     <= 6'd0;
                stage_count[s]     <= 5'd0;
                stage_last[s]      <= 1'b0;
                stage_abandoned[s] <= 1'b0;
            end
        end else begin
            stage_kind[1]      <= issue_kind;
            stage_queue[1]     <= issue_queue;
            stage_end[1]       <= issue_end;
            stage_chunk[1]     <= chunk[pick];
            stage_count[1]     <= pick_length;
            stage_last[1]      <= item_last[pick];
            stage_abandoned[1] <= item_abandoned[pick];
            for (s = 2; s <= 3; s = s + 1) begin
                stage_kind[s]      <= stage_kind[s-1];
                stage_queue[s]     <= stage_queue[s-1];
                stage_end[s]       <= stage_end[s-1];
                stage_chunk[s]     <= stage_chunk[s-1];
                stage_count[s]     <= stage_count[s-1];
                stage_last[s]      <= stage_last[s-1];
                stage_abandoned[s] <= stage_abandoned[s-1];
            end
        end
    end

    // LINE CONTEXT
    // A descriptor word holds header bits 123:70 of its segment.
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
               && (credit == CREDIT_FULL || grant == 16'd0);

endmodule
