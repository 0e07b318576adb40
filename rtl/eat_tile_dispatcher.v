// Edge stream dispatcher

module eat_tile_dispatcher (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        stream_enable,
    input  wire        edge_valid,
    output wire        edge_ready,
    input  wire [63:0] edge_data,
    input  wire        edge_first,
    input  wire        edge_last,
    input  wire [3:0]  lane_edge_credit,
    output reg  [3:0]  lane_edge_valid,
    output reg  [63:0] lane_edge_data,
    output reg         lane_edge_last,
    output reg         edge_beat,
    output reg         frame_fault,
    output wire        idle
);

    localparam HEADER_BEATS = 3'd5;

    reg        port_mid;
    reg [3:0]  credit_pulse;
    reg [7:0]  credit;
    reg [3:0]  last_lane;
    reg        dest_active;
    reg        orphan_run;
    reg        closing;
    reg        close_keep;
    reg [3:0]  dest_lane;
    reg [2:0]  header_beats;
    reg [8:0]  edge_total;
    reg [8:0]  header_count;
    reg [2:0]  quiet;

    wire        accept;
    wire        ready_enable;
    wire        main_valid;
    wire [65:0] main_word;
    wire        main_take;
    wire        skid_valid;
    wire [65:0] skid_word;

    // Input register
    eat_tile_skid_buffer #(
        .WIDTH (66)
    ) u_input (
        .clk          (clk),
        .reset_n      (reset_n),
        .ready_enable (ready_enable),
        .in_valid     (edge_valid),
        .in_data      ({edge_first, edge_last, edge_data}),
        .in_ready     (edge_ready),
        .in_accept    (accept),
        .out_valid    (main_valid),
        .out_data     (main_word),
        .out_take     (main_take),
        .skid_valid   (skid_valid),
        .skid_data    (skid_word)
    );

    wire        main_first = main_word[65];
    wire        main_last  = main_word[64];
    wire [63:0] main_data  = main_word[63:0];

    // Track framing at the port
    wire port_mid_next = accept ? (edge_first || port_mid) && !edge_last : port_mid;

    always @(posedge clk) begin
        if (!reset_n)
            port_mid <= 1'b0;
        else
            port_mid <= port_mid_next;
    end

    // Count lane credits
    wire [3:0] has_credit;
    wire [3:0] chosen;
    wire [3:0] credit_total = {2'b00, credit[1:0]} + {2'b00, credit[3:2]} + {2'b00, credit[5:4]} + {2'b00, credit[7:6]};

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_credit
            assign has_credit[lane] = |credit[2*lane +: 2];
        end
    endgenerate

    eat_tile_round_robin #(
        .WIDTH (4)
    ) u_choice (
        .request    (has_credit),
        .last_grant (last_lane),
        .grant      (chosen)
    );

    // Take a beat outside a destination only while an unclaimed credit is
    // left. A credit that a lane returns this cycle is seen one cycle late,
    // which only delays the ready. Inside a destination every beat is taken,
    // so a head that comes early waits in the input register for a credit.
    wire [1:0] pending_heads = (main_valid && main_first) + (skid_valid && skid_word[65]) + (accept && edge_first);

    // The ready set now takes the port's next beat, which is in the main
    // register a cycle later. Outside a destination that beat may be a head,
    // so it is taken only if it can start there at once: nothing is left
    // behind the main register, and the main register holds no beat or
    // its destination's last beat, which is taken now. The closing beat is
    // then sent next cycle, and the destination is closed when the head
    // arrives. A head that waited would let the beats behind it fill the
    // skid entry and stop the stream inside its destination.
    wire main_clears = main_valid ? main_take && (main_last || !dest_active && !main_first)
                                  : !dest_active || closing;
    wire head_clear  = !accept && !skid_valid && main_clears;

    assign ready_enable = stream_enable && (port_mid_next || head_clear && credit_total > {2'b00, pending_heads});

    // Beat classification
    wire head      = main_valid && main_first;
    wire start     = head && !dest_active && |has_credit;
    wire cut       = head && dest_active && !closing;
    wire body      = main_valid && !main_first && dest_active && !closing;
    wire orphan    = main_valid && !main_first && !dest_active;
    wire in_header = dest_active && header_beats != HEADER_BEATS;
    wire in_edges  = dest_active && header_beats == HEADER_BEATS;
    wire count_bad = header_count[8] && |header_count[7:0];

    assign main_take = start || body || orphan;

    wire forward = start || (body && (in_header || !edge_total[8]));

    // Decide keep or drop on the last beat
    wire header_keep = header_beats == 3'd4 && header_count == 9'd0;
    wire edges_keep  = !count_bad && edge_total + 9'd1 == header_count;
    wire keep        = in_header ? header_keep : edges_keep;

    // Destination state
    always @(posedge clk) begin
        if (!reset_n) begin
            dest_active  <= 1'b0;
            closing      <= 1'b0;
            close_keep   <= 1'b0;
            dest_lane    <= 4'b0000;
            last_lane    <= 4'b1000;
            header_beats <= 3'd0;
            edge_total   <= 9'd0;
            header_count <= 9'd0;
        end else if (start) begin
            dest_active  <= 1'b1;
            dest_lane    <= chosen;
            last_lane    <= chosen;
            header_beats <= 3'd1;
            edge_total   <= 9'd0;
            header_count <= main_data[24:16];
            closing      <= main_last;
            close_keep   <= 1'b0;
        end else if (body) begin
            if (in_header)
                header_beats <= header_beats + 3'd1;
            else if (!edge_total[8])
                edge_total <= edge_total + 9'd1;
            closing    <= main_last;
            close_keep <= keep;
        end else if (cut) begin
            closing    <= 1'b1;
            close_keep <= 1'b0;
        end else if (closing) begin
            closing     <= 1'b0;
            dest_active <= 1'b0;
        end
    end

    // Discard beats outside a destination up to the next head
    always @(posedge clk) begin
        if (!reset_n)
            orphan_run <= 1'b0;
        else if (start)
            orphan_run <= 1'b0;
        else if (orphan)
            orphan_run <= 1'b1;
    end

    // Credits
    integer index;
    always @(posedge clk) begin
        if (!reset_n) begin
            credit_pulse <= 4'b0000;
            credit       <= {4{2'd2}};
        end else begin
            credit_pulse <= lane_edge_credit;
            for (index = 0; index < 4; index = index + 1)
                credit[2*index +: 2] <= credit[2*index +: 2] + credit_pulse[index] - (start && chosen[index]);
        end
    end

    // Lane beat valid and closing beat
    always @(posedge clk) begin
        if (!reset_n) begin
            lane_edge_valid <= 4'b0000;
            lane_edge_last  <= 1'b0;
        end else if (closing) begin
            lane_edge_valid <= dest_lane;
            lane_edge_last  <= 1'b1;
        end else if (forward) begin
            lane_edge_valid <= start ? chosen : dest_lane;
            lane_edge_last  <= 1'b0;
        end else begin
            lane_edge_valid <= 4'b0000;
        end
    end

    // Lane beat data
    always @(posedge clk) begin
        if (closing)
            lane_edge_data <= {63'd0, close_keep};
        else if (forward)
            lane_edge_data <= main_data;
    end

    // Counter events
    // A drop is counted at its closing beat, which needs an open destination,
    // and an orphan run at its first beat, which needs none, so the two never
    // fall in one cycle and one pulse serves both.
    always @(posedge clk) begin
        if (!reset_n) begin
            edge_beat   <= 1'b0;
            frame_fault <= 1'b0;
        end else begin
            edge_beat   <= body && in_edges;
            frame_fault <= (closing && !close_keep) || (orphan && !orphan_run);
        end
    end

    // Hold idle low until a lane has had time to show busy for its last beat
    always @(posedge clk) begin
        if (!reset_n)
            quiet <= 3'd0;
        else if (|lane_edge_valid)
            quiet <= 3'd0;
        else if (quiet != 3'd7)
            quiet <= quiet + 3'd1;
    end

    assign idle = !main_valid && !skid_valid && !dest_active && quiet == 3'd7;

endmodule
