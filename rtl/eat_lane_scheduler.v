// Lane scheduler

module eat_lane_scheduler #(
    parameter COLUMNS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    output reg  [2:0]   grid,

    // Edge port
    input  wire         load_context,
    input  wire         index_load,
    input  wire [9:0]   index_data,
    input  wire         buffer_write,
    input  wire [7:0]   buffer_row,
    input  wire         keep,
    input  wire         drop,
    input  wire [8:0]   keep_count,
    input  wire         loading,

    // Edge buffer pins
    output reg  [1:0]   edge_ce,
    output reg  [1:0]   edge_we,
    output reg  [15:0]  edge_addr,
    input  wire [127:0] edge_rows,

    // Score buffer pins
    output reg          score_ce,
    output reg          score_we,
    output reg  [7:0]   score_addr,
    output reg  [31:0]  score_wdata,

    // Request port
    output reg          req_valid,
    output reg  [9:0]   req_atom,
    output reg          req_is_value,
    input  wire         req_credit,

    // Row queue
    input  wire         room_one,
    input  wire         room_two,
    input  wire         key_ready,
    input  wire         value_ready,
    output reg          allocate,
    output reg          allocate_value,
    output wire         take_key,
    output wire         take_value,

    // Array slots
    output wire         slot_start,
    output wire         slot_value,
    output wire         slot_context,
    output wire         slot_first,
    output wire         slot_last,
    input  wire         accumulate_done,

    // Tree
    input  wire         distance_read,
    output reg          reread_buffer,
    input  wire         score_valid,
    input  wire [31:0]  score,

    // Weights
    output wire         weight_valid,
    output wire         weight_context,
    output wire [8:0]   weight_count,
    output reg  [31:0]  weight_max,
    output wire [8:0]   weight_slots,
    input  wire         weight_read,
    input  wire [7:0]   weight_edge,
    input  wire         weight_done,
    input  wire [8:0]   weight_aged,
    input  wire         scale_ready,
    input  wire [31:0]  sum0,
    input  wire [31:0]  sum1,

    // Tail
    input  wire         tail_ready,
    input  wire         tail_holding,
    output wire         handoff,
    output wire [9:0]   handoff_index,
    output wire         handoff_empty,
    output wire [31:0]  handoff_sum,

    // Status
    output reg          edge_credit,
    output wire         busy_now,
    output reg          busy
);

    localparam SLOT = 16 / COLUMNS;
    localparam [2:0] LAST_PHASE = SLOT - 1;
    localparam [31:0] MINUS_INFINITY = 32'hFF800000;

    // Context state
    reg [1:0]  valid;
    reg        older;
    reg [1:0]  big;
    reg [8:0]  count0;
    reg [8:0]  count1;
    reg [9:0]  index0;
    reg [9:0]  index1;
    reg [31:0] max0;
    reg [31:0] max1;

    reg [1:0]  key_issued;
    reg [1:0]  key_slotted;
    reg [1:0]  reread_done;
    reg [1:0]  max_final;
    reg [1:0]  weights_done;
    reg [1:0]  value_issued;
    reg [1:0]  value_slotted;
    reg [1:0]  accumulated;

    // Oldest context that still needs a step
    function [1:0] pick;
        input       oldest;
        input [1:0] present;
        input [1:0] finished;
        begin
            if (present[oldest] && !finished[oldest])
                pick = {1'b1, oldest};
            else if (present[!oldest] && !finished[!oldest])
                pick = {1'b1, !oldest};
            else
                pick = {1'b0, oldest};
        end
    endfunction

    wire [1:0] key_pick = pick(older, valid, key_issued);
    wire [1:0] key_slot_pick = pick(older, valid, key_slotted);
    wire [1:0] reread_pick = pick(older, valid, reread_done);
    wire [1:0] score_pick = pick(older, valid, max_final);
    wire [1:0] weight_pick = pick(older, valid, weights_done);
    wire [1:0] value_pick = pick(older, valid, value_issued);
    wire [1:0] value_slot_pick = pick(older, valid, value_slotted);
    wire [1:0] accumulate_pick = pick(older, valid, accumulated);

    wire key_context = key_pick[0];
    wire key_slot_context = key_slot_pick[0];
    wire reread_context = reread_pick[0];
    reg  score_context;
    wire value_context = value_pick[0];
    wire value_slot_context = value_slot_pick[0];

    wire [8:0] key_slot_count = key_slot_context ? count1 : count0;
    wire [8:0] reread_count = reread_context ? count1 : count0;
    wire [8:0] score_count = score_context ? count1 : count0;
    wire [8:0] value_slot_count = value_slot_context ? count1 : count0;

    // Step counters
    reg [2:0] credits;
    reg       issue_context;
    reg [8:0] key_edge;
    reg [8:0] key_slot_edge;
    reg [8:0] reread_edge;
    reg [8:0] score_edge;
    reg [8:0] value_edge;
    reg [8:0] value_slot_edge;

    // Scores are a grid period apart, and a new context has no score for
    // many cycles, so the context of the next score is taken a cycle early.
    always @(posedge clk)
        score_context <= score_pick[0];

    // Grid of edge slots
    always @(posedge clk) begin
        if (!rst_n)
            grid <= 3'd0;
        else
            grid <= (grid + 3'd1) & LAST_PHASE;
    end

    wire boundary = grid == LAST_PHASE;

    // Weights
    assign weight_context = weight_pick[0];
    assign weight_count = weight_context ? count1 : count0;
    assign weight_valid = weight_pick[1] && max_final[weight_context];
    assign weight_slots = value_slot_pick[1] && value_slot_context == weight_context ? value_slot_edge : 9'd0;

    always @(posedge clk) begin
        weight_max <= weight_context ? max1 : max0;
    end

    // Ends of the steps
    wire [8:0] issue_count = issue_context ? count1 : count0;
    wire key_issue = allocate && !allocate_value;
    wire value_issue = allocate && allocate_value;
    wire key_end = key_issue && key_edge == issue_count - 9'd1;
    wire key_slot_end = take_key && key_slot_edge == key_slot_count - 9'd1;
    wire reread_end = distance_read && reread_edge == reread_count - 9'd1;
    wire score_end = score_valid && score_edge == score_count - 9'd1;
    wire value_end = value_issue && value_edge == issue_count - 9'd1;
    wire value_slot_end = take_value && value_slot_edge == value_slot_count - 9'd1;

    // Row requests
    // A request is chosen on an even grid phase and issued in the next cycle,
    // which updates the counters, credits and row queue before the next
    // choice. Rereads and weight reads use the edge buffers on the other
    // phases, so no edge buffer port is asked for twice in one cycle.
    wire request_phase = !grid[0];

    // Value requests follow their weights, and key requests fill the rest.
    // Key requests leave one free row entry while value requests are due, so
    // that a value row is not held up behind key rows.
    wire value_due = weights_done[value_context]
                  || weight_valid && weight_context == value_context && value_edge < weight_aged;

    wire value_go = request_phase
                 && value_pick[1]
                 && value_due
                 && room_one
                 && credits != 3'd0;

    wire other_holds_scores = valid[!key_context]
                           && older == !key_context
                           && !weights_done[!key_context];
    wire halves_clash = (big[key_context] || big[!key_context]) && other_holds_scores;
    wire key_reserve = value_pick[1] && (weights_done[value_context] || weight_valid);

    wire key_go = request_phase
               && key_pick[1]
               && !halves_clash
               && (key_reserve ? room_two : room_one)
               && credits != 3'd0
               && !value_go;

    wire request_go = value_go || key_go;

    always @(posedge clk) begin
        if (!rst_n) begin
            allocate <= 1'b0;
            allocate_value <= 1'b0;
        end else begin
            allocate <= request_go;
            allocate_value <= value_go;
        end
    end

    always @(posedge clk) begin
        issue_context <= value_go ? value_context : key_context;
    end

    // Request credits
    always @(posedge clk) begin
        if (!rst_n)
            credits <= 3'd4;
        else if (allocate && !req_credit)
            credits <= credits - 3'd1;
        else if (req_credit && !allocate)
            credits <= credits + 3'd1;
    end

    // Request port register, loaded from the edge row read in the issue cycle
    reg fetched;
    reg fetched_value;
    reg fetched_buffer;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetched <= 1'b0;
            req_valid <= 1'b0;
            req_atom <= 10'd0;
            req_is_value <= 1'b0;
        end else begin
            fetched <= allocate;
            req_valid <= fetched;
            if (fetched) begin
                req_atom <= fetched_buffer ? edge_rows[73:64] : edge_rows[9:0];
                req_is_value <= fetched_value;
            end
        end
    end

    always @(posedge clk) begin
        fetched_value <= allocate_value;
        fetched_buffer <= issue_context;
    end

    // Edge buffer pin registers
    // At most one source asks for each buffer in a cycle: the context being
    // loaded is never read, and the readers keep to their own grid phases.
    wire [7:0] value_row = value_edge[7:0];
    wire [7:0] key_row = key_edge[7:0];
    wire [7:0] reread_row = reread_edge[7:0];

    genvar buffer;

    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : edge_port
            wire write = buffer_write && load_context == buffer;
            wire reread = distance_read && reread_context == buffer;
            wire weight = weight_read && weight_context == buffer;
            wire value = value_go && value_context == buffer;
            wire key = key_go && key_context == buffer;

            always @(posedge clk) begin
                if (!rst_n) begin
                    edge_ce[buffer] <= 1'b0;
                    edge_we[buffer] <= 1'b0;
                end else begin
                    edge_ce[buffer] <= write || reread || weight || value || key;
                    edge_we[buffer] <= write;
                end
            end

            always @(posedge clk) begin
                edge_addr[8*buffer +: 8] <= {8{write}} & buffer_row
                                          | {8{reread}} & reread_row
                                          | {8{weight}} & weight_edge
                                          | {8{value}} & value_row
                                          | {8{key}} & key_row;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (distance_read)
            reread_buffer <= reread_context;
    end

    // Score buffer pin registers
    // Score writes and weight reads fall on different grid phases.
    // Destinations of more than 128 edges use the whole buffer, else context
    // c uses rows 128c to 128c+127.
    wire [7:0] score_write_row = big[score_context] ? score_edge[7:0] : {score_context, score_edge[6:0]};
    wire [7:0] score_read_row = big[weight_context] ? weight_edge : {weight_context, weight_edge[6:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            score_ce <= 1'b0;
            score_we <= 1'b0;
        end else begin
            score_ce <= score_valid || weight_read;
            score_we <= score_valid;
        end
    end

    always @(posedge clk) begin
        score_addr <= score_valid ? score_write_row : score_read_row;
        score_wdata <= score;
    end

    // Running maximum
    wire [31:0] score_max = score_context ? max1 : max0;
    wire        score_take;

    eat_fp_max u_max (
        .current   (score_max),
        .candidate (score),
        .take      (score_take)
    );

    // Slot choice, with pass 2 first
    wire value_slot_clear = value_slot_context == older || tail_ready;
    wire value_slot_go = value_slot_pick[1] && value_ready && scale_ready && value_slot_clear;
    wire key_slot_go = key_slot_pick[1] && key_ready && !value_slot_go;

    assign slot_start = boundary && (value_slot_go || key_slot_go);
    assign slot_value = value_slot_go;
    assign slot_context = value_slot_go ? value_slot_context : key_slot_context;
    assign slot_first = value_slot_go && value_slot_edge == 9'd0;
    assign slot_last = value_slot_go && value_slot_edge == value_slot_count - 9'd1;
    assign take_key = boundary && key_slot_go;
    assign take_value = boundary && value_slot_go;

    // Hand the oldest destination to the tail
    assign handoff = valid[older] && accumulated[older] && tail_ready;
    assign handoff_index = older ? index1 : index0;
    assign handoff_empty = (older ? count1 : count0) == 9'd0;
    assign handoff_sum = older ? sum1 : sum0;

    // Count the edges of each step
    always @(posedge clk) begin
        if (!rst_n) begin
            key_edge <= 9'd0;
            key_slot_edge <= 9'd0;
            reread_edge <= 9'd0;
            score_edge <= 9'd0;
            value_edge <= 9'd0;
            value_slot_edge <= 9'd0;
        end else begin
            if (key_end)
                key_edge <= 9'd0;
            else if (key_issue)
                key_edge <= key_edge + 9'd1;

            if (key_slot_end)
                key_slot_edge <= 9'd0;
            else if (take_key)
                key_slot_edge <= key_slot_edge + 9'd1;

            if (reread_end)
                reread_edge <= 9'd0;
            else if (distance_read)
                reread_edge <= reread_edge + 9'd1;

            if (score_end)
                score_edge <= 9'd0;
            else if (score_valid)
                score_edge <= score_edge + 9'd1;

            if (value_end)
                value_edge <= 9'd0;
            else if (value_issue)
                value_edge <= value_edge + 9'd1;

            if (value_slot_end)
                value_slot_edge <= 9'd0;
            else if (take_value)
                value_slot_edge <= value_slot_edge + 9'd1;
        end
    end

    // Context flags
    // A destination with no edges starts with every step done, so it goes
    // straight to the tail in its turn.
    wire empty = keep_count == 9'd0;

    integer c;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 2'b00;
            older <= 1'b0;
            key_issued <= 2'b00;
            key_slotted <= 2'b00;
            reread_done <= 2'b00;
            max_final <= 2'b00;
            weights_done <= 2'b00;
            value_issued <= 2'b00;
            value_slotted <= 2'b00;
            accumulated <= 2'b00;
        end else begin
            if (handoff)
                older <= !older;
            if (keep && !valid[!load_context])
                older <= load_context;

            for (c = 0; c < 2; c = c + 1) begin
                if (handoff && older == c)
                    valid[c] <= 1'b0;
                if (key_end && issue_context == c)
                    key_issued[c] <= 1'b1;
                if (key_slot_end && key_slot_context == c)
                    key_slotted[c] <= 1'b1;
                if (reread_end && reread_context == c)
                    reread_done[c] <= 1'b1;
                if (score_end && score_context == c)
                    max_final[c] <= 1'b1;
                if (weight_done && weight_context == c)
                    weights_done[c] <= 1'b1;
                if (value_end && issue_context == c)
                    value_issued[c] <= 1'b1;
                if (value_slot_end && value_slot_context == c)
                    value_slotted[c] <= 1'b1;
                if (accumulate_done && accumulate_pick[0] == c)
                    accumulated[c] <= 1'b1;

                if (keep && load_context == c) begin
                    valid[c] <= 1'b1;
                    key_issued[c] <= empty;
                    key_slotted[c] <= empty;
                    reread_done[c] <= empty;
                    max_final[c] <= empty;
                    weights_done[c] <= empty;
                    value_issued[c] <= empty;
                    value_slotted[c] <= empty;
                    accumulated[c] <= empty;
                end
            end
        end
    end

    // Context data
    always @(posedge clk) begin
        if (index_load && !load_context)
            index0 <= index_data;
        if (index_load && load_context)
            index1 <= index_data;

        if (keep && !load_context)
            count0 <= keep_count;
        if (keep && load_context)
            count1 <= keep_count;
        if (keep)
            big[load_context] <= keep_count > 9'd128;

        if (keep && !load_context)
            max0 <= MINUS_INFINITY;
        else if (score_valid && !score_context && score_take)
            max0 <= score;

        if (keep && load_context)
            max1 <= MINUS_INFINITY;
        else if (score_valid && score_context && score_take)
            max1 <= score;
    end

    // Edge credits, one pulse for each freed buffer
    reg [1:0] credit_pending;

    wire [1:0] credit_events = {1'b0, drop} + {1'b0, handoff};
    wire       credit_emit = credit_pending != 2'd0 || credit_events != 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pending <= 2'd0;
            edge_credit <= 1'b0;
        end else begin
            credit_pending <= credit_pending + credit_events - {1'b0, credit_emit};
            edge_credit <= credit_emit;
        end
    end

    // Busy from the first beat of a destination until its result has left
    assign busy_now = loading || valid != 2'b00 || tail_holding;

    always @(posedge clk) begin
        if (!rst_n)
            busy <= 1'b0;
        else
            busy <= busy_now;
    end

endmodule
