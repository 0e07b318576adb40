// Dot product tree and score

module eat_lane_tree #(
    parameter COLUMNS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [2:0]            grid,

    // Pair sums from the array
    input  wire                  pair_valid,
    input  wire [32*COLUMNS-1:0] pair_sums,

    // Distance of the edge, read back from the edge buffer
    output wire                  distance_read,
    input  wire [63:0]           edge_row,

    // Configuration
    input  wire [4:0]            bin_shift,
    input  wire [15:0]           cutoff_scale,

    // Score
    output wire                  score_valid,
    output wire [31:0]           score
);

    localparam SLOT = 16 / COLUMNS;
    localparam [2:0] LAST_PHASE = SLOT - 1;

    function [2:0] stage_phase;
        input [2:0] now;
        input [4:0] stage;
        begin
            stage_phase = (now - 3'd1 - stage[2:0]) & LAST_PHASE;
        end
    endfunction

    // Stage valid bits, stage n at bit n
    reg [20:7] stage;

    always @(posedge clk) begin
        if (!rst_n)
            stage <= 14'd0;
        else
            stage <= {stage[19:7], pair_valid};
    end

    wire [2:0] phase6 = stage_phase(grid, 5'd6);
    wire [2:0] phase8 = stage_phase(grid, 5'd8);
    wire [2:0] phase9 = stage_phase(grid, 5'd9);
    wire [2:0] phase11 = stage_phase(grid, 5'd11);
    wire [2:0] phase12 = stage_phase(grid, 5'd12);
    wire [2:0] phase13 = stage_phase(grid, 5'd13);
    wire [2:0] phase20 = stage_phase(grid, 5'd20);

    // Second level
    wire [31:0] first_pair;
    wire [31:0] second_pair;

    generate
        if (COLUMNS == 4) begin : four
            assign first_pair = pair_sums[31:0];
            assign second_pair = pair_sums[95:64];
        end else begin : two
            reg [31:0] pair_hold;

            always @(posedge clk) begin
                if (pair_valid && !phase6[0])
                    pair_hold <= pair_sums[31:0];
            end

            assign first_pair = pair_hold;
            assign second_pair = pair_sums[31:0];
        end
    endgenerate

    wire [31:0] level_b;

    eat_fp_add u_level_b (
        .clk (clk),
        .a   (first_pair),
        .b   (second_pair),
        .sum (level_b)
    );

    // Third and fourth levels share one adder. Their starts fall on distinct
    // grid phases, so slots on the grid never collide in it. The last sum
    // waits a cycle in its hold register to keep off the next slot's phase.
    wire       b_valid = COLUMNS == 4 ? stage[9] : stage[9] && phase9[0];
    wire [1:0] b_index = COLUMNS == 4 ? phase9[1:0] : phase9[2:1];
    wire       c_valid = COLUMNS == 4 ? stage[12] && phase12[0] : stage[12] && phase12[1:0] == 2'd3;
    wire       c_index = COLUMNS == 4 ? phase12[1] : phase12[2];

    reg [31:0] b_hold;
    reg [31:0] c0_hold;
    reg [31:0] c1_hold;

    wire [31:0] level_cd;

    always @(posedge clk) begin
        if (b_valid && !b_index[0])
            b_hold <= level_b;
        if (c_valid && !c_index)
            c0_hold <= level_cd;
        if (c_valid && c_index)
            c1_hold <= level_cd;
    end

    // Choose the operands of the shared adder a cycle ahead
    wire       next_b_valid = COLUMNS == 4 ? stage[8] : stage[8] && phase8[0];
    wire [1:0] next_b_index = COLUMNS == 4 ? phase8[1:0] : phase8[2:1];
    reg        pair_b;

    always @(posedge clk) begin
        if (!rst_n)
            pair_b <= 1'b0;
        else
            pair_b <= next_b_valid && next_b_index[0];
    end

    eat_fp_add u_level_cd (
        .clk (clk),
        .a   (pair_b ? b_hold : c0_hold),
        .b   (pair_b ? level_b : c1_hold),
        .sum (level_cd)
    );

    // Cutoff of the distance
    // The edge row is asked for two cycles ahead, through the pin registers
    // of the edge buffer.
    reg [31:0] distance;

    always @(posedge clk) begin
        if (stage[13] && phase13 == LAST_PHASE)
            distance <= edge_row[63:32];
    end

    wire [31:0] cutoff;

    eat_position u_position (
        .clk          (clk),
        .distance     (distance),
        .bin_shift    (bin_shift),
        .cutoff_scale (cutoff_scale),
        .bin          (),
        .fraction     (),
        .cutoff       (cutoff)
    );

    // Score
    eat_fp_mul u_score (
        .clk     (clk),
        .a       (level_cd),
        .b       (cutoff),
        .product (score)
    );

    assign distance_read = stage[11] && phase11 == LAST_PHASE;
    assign score_valid = stage[20] && phase20 == LAST_PHASE;

endmodule
