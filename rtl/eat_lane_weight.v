// Pass-2 weights and scales

module eat_lane_weight #(
    parameter COLUMNS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [2:0]   grid,

    // Destination in pass 2
    input  wire         target_valid,
    input  wire         target_context,
    input  wire [8:0]   target_count,
    input  wire [31:0]  target_max,
    input  wire [8:0]   slots_started,
    output wire         done,
    output reg  [8:0]   aged,

    // Edge and score reads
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
    input  wire         take_scale,
    output reg  [255:0] scales,

    // Sums
    output reg  [31:0]  sum0,
    output reg  [31:0]  sum1
);

    localparam SLOT = 16 / COLUMNS;

    // Latency of eat_weight_unit from in_valid to out_valid
    localparam UNIT_LATENCY = 15 + SLOT;

    // The weight unit cannot stall, so reads run ahead of the array by a
    // window that just covers its latency. A read reaches the unit two cycles
    // after it is chosen, through the SRAM pin registers. A value row is
    // requested about 17 cycles before its scale is due (11 for the round
    // trip and 6 for lost bank arbitrations), so that it is rarely late.
    localparam LEAD = UNIT_LATENCY + 2;
    localparam WINDOW = (LEAD + 2 + SLOT) / SLOT;
    localparam VALUE_DELAY = LEAD - 17;

    // Reads keep to grid phase 1, clear of the score writes and rereads
    localparam [2:0] READ_PHASE = 3'd1;

    // Read state
    reg [8:0] next_edge;
    reg [8:0] taken;
    reg [3:0] in_flight;
    reg [3:0] discard;
    reg       more_edges;
    reg       window_open;
    reg       read_1;
    reg       read_2;
    reg       read_context;
    reg       pending;

    wire         out_valid;
    wire [31:0]  out_e;
    wire [255:0] out_scale;

    // Hold, take or drop each weight
    // The unit's output register holds one weight until the next one
    // arrives, and the array takes it into the scale register at a slot
    // start. A weight that arrives while the previous one is still waiting
    // overwrites it, so both are dropped with every weight behind them, and
    // the reads start again from the lost one.
    wire arriving = out_valid && discard == 4'd0;
    wire overflow = out_valid && pending;
    wire accept = arriving && !pending;

    assign scale_ready = pending ? !out_valid : accept;
    assign done = take_scale && taken == target_count - 9'd1;

    // Check the reads a cycle ahead, since they are a grid period apart
    always @(posedge clk) begin
        if (!rst_n) begin
            more_edges <= 1'b0;
            window_open <= 1'b0;
        end else begin
            more_edges <= next_edge < target_count;
            window_open <= next_edge < slots_started + WINDOW;
        end
    end

    assign read = target_valid
               && more_edges
               && window_open
               && grid == READ_PHASE
               && !overflow;
    assign read_edge = next_edge[7:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            next_edge <= 9'd0;
            taken <= 9'd0;
            in_flight <= 4'd0;
            discard <= 4'd0;
            pending <= 1'b0;
            read_1 <= 1'b0;
            read_2 <= 1'b0;
        end else begin
            if (done) begin
                next_edge <= 9'd0;
                taken <= 9'd0;
            end else begin
                if (overflow)
                    next_edge <= taken;
                else if (read)
                    next_edge <= next_edge + 9'd1;
                if (take_scale)
                    taken <= taken + 9'd1;
            end

            if (read && !out_valid)
                in_flight <= in_flight + 4'd1;
            else if (out_valid && !read)
                in_flight <= in_flight - 4'd1;

            if (overflow)
                discard <= in_flight - 4'd1;
            else if (out_valid && discard != 4'd0)
                discard <= discard - 4'd1;

            if (take_scale || overflow)
                pending <= 1'b0;
            else if (accept)
                pending <= 1'b1;

            read_1 <= read;
            read_2 <= read_1;
        end
    end

    always @(posedge clk) begin
        if (read)
            read_context <= target_context;
    end

    // Count the edges whose weights were read long enough ago for their
    // value rows. Reads go in edge order, and a read that repeats a dropped
    // weight is of an edge below read_high, so only the first read of each
    // edge moves the counts. Both stay at or below the edge count.
    reg [8:0]             read_high;
    reg [VALUE_DELAY-1:0] age_line;

    wire first_read = read && next_edge == read_high;

    always @(posedge clk) begin
        if (!rst_n || done) begin
            read_high <= 9'd0;
            age_line <= {VALUE_DELAY{1'b0}};
            aged <= 9'd0;
        end else begin
            if (first_read)
                read_high <= read_high + 9'd1;
            age_line <= {age_line[VALUE_DELAY-2:0], first_read};
            if (age_line[VALUE_DELAY-1])
                aged <= aged + 9'd1;
        end
    end

    // The unit registers the SRAM outputs itself
    eat_weight_unit #(
        .COLUMNS (COLUMNS)
    ) u_weight_unit (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (read_2),
        .in_score    (score_row),
        .in_max      (target_max),
        .in_distance (read_context ? edge_rows[127:96] : edge_rows[63:32]),
        .bin_shift   (bin_shift),
        .table_read  (table_read),
        .table_bin   (table_bin),
        .table_row   (table_row),
        .out_valid   (out_valid),
        .out_e       (out_e),
        .out_scale   (out_scale)
    );

    // Scale register, read by the array for one slot
    wire scale_clk;

    eat_clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (take_scale),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    always @(posedge scale_clk)
        scales <= out_scale;

    // Sum of the weights in edge order
    // Weights are taken at least four cycles apart, so each addition finds
    // the previous sum already written back. The running sum restarts at +0
    // after the last weight of a destination.
    reg [31:0] running;
    reg [2:0]  sum_line;
    reg [2:0]  sum_last;
    reg [2:0]  sum_context;

    wire [31:0] sum_result;

    eat_fp_add u_sum (
        .clk (clk),
        .a   (running),
        .b   (out_e),
        .sum (sum_result)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_line <= 3'd0;
            running <= 32'h00000000;
        end else begin
            sum_line <= {sum_line[1:0], take_scale};
            if (sum_line[2])
                running <= sum_last[2] ? 32'h00000000 : sum_result;
        end
    end

    always @(posedge clk) begin
        sum_last <= {sum_last[1:0], done};
        sum_context <= {sum_context[1:0], target_context};
        if (sum_line[2] && sum_last[2] && !sum_context[2])
            sum0 <= sum_result;
        if (sum_line[2] && sum_last[2] && sum_context[2])
            sum1 <= sum_result;
    end

endmodule
