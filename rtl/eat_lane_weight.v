// Pass-2 weights and scales

module eat_lane_weight #(
    parameter COLUMNS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Destination in pass 2
    input  wire         target_valid,
    input  wire         target_context,
    input  wire [8:0]   target_count,
    input  wire [31:0]  target_max,
    input  wire [8:0]   slots_started,
    output wire         done,
    output reg  [8:0]   aged,

    // Edge and score reads
    input  wire         score_port_busy,
    output wire         read,
    output wire [7:0]   read_edge,
    input  wire [127:0] edge_rows,
    input  wire [31:0]  score_row,

    // Configuration and radial table
    input  wire [4:0]   bin_shift,
    output wire         table_read,
    output wire [5:0]   table_bin,
    input  wire [255:0] table_row,

    // Scales to the array
    output wire         scale_ready,
    output wire         scale_head,
    input  wire         take_scale,
    input  wire         release_scale,
    input  wire         scale_entry,
    output wire [255:0] scales,

    // Sums
    output reg  [31:0]  sum0,
    output reg  [31:0]  sum1
);

    localparam SLOT = 16 / COLUMNS;
    localparam [2:0] LAST_PHASE = SLOT - 1;

    // Latency of eat_weight_unit from in_valid to out_valid
    localparam UNIT_LATENCY = 15 + SLOT;

    // The weight unit cannot stall, so reads run ahead of the array by a
    // window that just covers its latency. A value row is requested about
    // 16 cycles before its scale is due (10 for the round trip and 6 for
    // lost bank arbitrations), so that it is rarely late.
    localparam LEAD = UNIT_LATENCY + 2;
    localparam WINDOW = (LEAD + 2 + SLOT) / SLOT;
    localparam VALUE_DELAY = LEAD - 16;

    // Read state
    reg [8:0] next_edge;
    reg [8:0] accepted;
    reg [3:0] in_flight;
    reg [3:0] discard;
    reg [2:0] spacing;
    reg       read_1;
    reg       read_2;
    reg       context_1;

    wire       out_valid;
    wire [31:0] out_e;
    wire [255:0] out_scale;

    // Scale buffer state
    reg [1:0] stored;
    reg       in_use;
    reg       write_pointer;
    reg       read_pointer;

    wire room = ({1'b0, stored} + {2'b00, in_use} < 3'd2) || release_scale;

    // Accept, drop or replay each weight
    // A weight that finds the scale buffer full is dropped with every weight
    // behind it, and the reads start again from that edge.
    wire dropping = out_valid && discard != 4'd0;
    wire accept = out_valid && !dropping && room;
    wire overflow = out_valid && !dropping && !room;

    // Check the window a cycle ahead, since reads are at least four cycles
    // apart
    reg window_open;

    always @(posedge clk) begin
        if (!rst_n)
            window_open <= 1'b0;
        else
            window_open <= next_edge < slots_started + WINDOW;
    end

    assign done = accept && accepted == target_count - 9'd1;
    assign read = target_valid
               && next_edge < target_count
               && window_open
               && spacing == LAST_PHASE
               && !score_port_busy
               && !overflow;
    assign read_edge = next_edge[7:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            next_edge <= 9'd0;
            accepted <= 9'd0;
            in_flight <= 4'd0;
            discard <= 4'd0;
            spacing <= LAST_PHASE;
            read_1 <= 1'b0;
            read_2 <= 1'b0;
        end else begin
            if (done) begin
                next_edge <= 9'd0;
                accepted <= 9'd0;
            end else begin
                if (overflow)
                    next_edge <= accepted;
                else if (read)
                    next_edge <= next_edge + 9'd1;
                if (accept)
                    accepted <= accepted + 9'd1;
            end

            if (read && !out_valid)
                in_flight <= in_flight + 4'd1;
            else if (out_valid && !read)
                in_flight <= in_flight - 4'd1;

            if (overflow)
                discard <= in_flight - 4'd1;
            else if (dropping)
                discard <= discard - 4'd1;

            if (read)
                spacing <= 3'd0;
            else if (spacing != LAST_PHASE)
                spacing <= spacing + 3'd1;

            read_1 <= read;
            read_2 <= read_1;
        end
    end

    // Count reads old enough for their value rows
    reg [VALUE_DELAY-1:0] age_line;

    always @(posedge clk) begin
        if (!rst_n || done) begin
            age_line <= {VALUE_DELAY{1'b0}};
            aged <= 9'd0;
        end else begin
            age_line <= {age_line[VALUE_DELAY-2:0], read};
            if (age_line[VALUE_DELAY-1])
                aged <= aged + 9'd1;
        end
    end

    // Register the SRAM outputs
    reg [31:0] score;
    reg [31:0] distance;
    reg [31:0] maximum;

    always @(posedge clk) begin
        if (read) begin
            context_1 <= target_context;
        end
        if (read_1) begin
            score <= score_row;
            distance <= context_1 ? edge_rows[127:96] : edge_rows[63:32];
        end
        maximum <= target_max;
    end

    eat_weight_unit #(
        .COLUMNS (COLUMNS)
    ) u_weight_unit (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (read_2),
        .in_score    (score),
        .in_max      (maximum),
        .in_distance (distance),
        .bin_shift   (bin_shift),
        .table_read  (table_read),
        .table_bin   (table_bin),
        .table_row   (table_row),
        .out_valid   (out_valid),
        .out_e       (out_e),
        .out_scale   (out_scale)
    );

    // Scale buffer
    always @(posedge clk) begin
        if (!rst_n) begin
            stored <= 2'd0;
            in_use <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            if (accept && !take_scale)
                stored <= stored + 2'd1;
            else if (take_scale && !accept)
                stored <= stored - 2'd1;

            if (take_scale)
                in_use <= 1'b1;
            else if (release_scale)
                in_use <= 1'b0;

            if (accept)
                write_pointer <= !write_pointer;
            if (take_scale)
                read_pointer <= !read_pointer;
        end
    end

    assign scale_ready = stored != 2'd0;
    assign scale_head = read_pointer;

    wire [1:0] scale_clk;
    wire [511:0] scale_entries;

    genvar entry;

    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : buffer
            reg [255:0] scale_set;

            eat_clock_gate u_gate (
                .clk         (clk),
                .enable      (accept && write_pointer == entry),
                .test_enable (scan_en),
                .gated_clk   (scale_clk[entry])
            );

            always @(posedge scale_clk[entry])
                scale_set <= out_scale;

            assign scale_entries[256*entry +: 256] = scale_set;
        end
    endgenerate

    assign scales = scale_entry ? scale_entries[511:256] : scale_entries[255:0];

    // Sum of the weights in edge order
    // Weights are accepted at least four cycles apart, so each addition
    // finds the previous sum already written back.
    reg [2:0] sum_line;
    reg [2:0] sum_context;

    wire [31:0] sum_result;
    wire [31:0] sum_current = target_context ? sum1 : sum0;
    wire [31:0] sum_addend = accepted == 9'd0 ? 32'h00000000 : sum_current;

    always @(posedge clk) begin
        if (!rst_n)
            sum_line <= 3'd0;
        else
            sum_line <= {sum_line[1:0], accept};
    end

    always @(posedge clk) begin
        sum_context <= {sum_context[1:0], target_context};
        if (sum_line[2] && !sum_context[2])
            sum0 <= sum_result;
        if (sum_line[2] && sum_context[2])
            sum1 <= sum_result;
    end

    eat_fp_add u_sum (
        .clk (clk),
        .a   (sum_addend),
        .b   (out_e),
        .sum (sum_result)
    );

endmodule
