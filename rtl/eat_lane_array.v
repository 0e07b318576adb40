// Multiply array

module eat_lane_array #(
    parameter COLUMNS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [2:0]            grid,

    // Slot start, given in the last cycle of a grid period
    input  wire                  slot_start,
    input  wire                  slot_value,
    input  wire                  slot_context,
    input  wire                  slot_first,
    input  wire                  slot_last,
    input  wire [1:0]            slot_row_entry,

    // Query load
    input  wire [7:0]            query_load,
    input  wire [63:0]           query_data,

    // Operand sources
    output wire [1:0]            row_entry,
    output wire [2:0]            row_phase,
    input  wire [16*COLUMNS-1:0] row_elements,
    input  wire [255:0]          scales,

    // Pass-1 pair sums
    output wire                  pair_valid,
    output wire [32*COLUMNS-1:0] pair_sums,

    // Accumulators
    output wire                  accumulate_done,
    output wire [511:0]          accumulators
);

    localparam SLOT = 16 / COLUMNS;
    localparam [2:0] LAST_PHASE = SLOT - 1;

    function integer scale_index;
        input integer channel;
        begin
            if (channel < 4)
                scale_index = channel;
            else
                scale_index = 4 + (channel - 4) / 3;
        end
    endfunction

    function [2:0] stage_phase;
        input [2:0] now;
        input [3:0] stage;
        begin
            stage_phase = (now - 3'd1 - stage[2:0]) & LAST_PHASE;
        end
    endfunction

    // Active slot
    reg       active;
    reg       active_value;
    reg       active_context;
    reg       active_first;
    reg       active_last;
    reg [1:0] active_row;

    always @(posedge clk) begin
        if (!rst_n)
            active <= 1'b0;
        else if (grid == LAST_PHASE)
            active <= slot_start;
    end

    always @(posedge clk) begin
        if (slot_start) begin
            active_value <= slot_value;
            active_context <= slot_context;
            active_first <= slot_first;
            active_last <= slot_last;
            active_row <= slot_row_entry;
        end
    end

    assign row_entry = active_row;
    assign row_phase = grid;

    // Stage valid bits
    reg [6:0] op_valid;
    reg [6:0] op_value;
    reg [6:0] op_last;
    reg [2:0] op_first;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 7'd0;
        end else begin
            op_valid <= {op_valid[5:0], active};
        end
    end

    always @(posedge clk) begin
        op_value <= {op_value[5:0], active_value};
        op_last <= {op_last[5:0], active_last};
        op_first <= {op_first[1:0], active_first};
    end

    wire [2:0] phase2 = stage_phase(grid, 4'd2);
    wire [2:0] phase6 = stage_phase(grid, 4'd6);

    // Query registers
    wire [511:0] queries;
    wire [7:0]   query_clk;

    genvar quarter;

    generate
        for (quarter = 0; quarter < 8; quarter = quarter + 1) begin : query
            reg [63:0] part;

            eat_clock_gate u_gate (
                .clk         (clk),
                .enable      (query_load[quarter]),
                .test_enable (scan_en),
                .gated_clk   (query_clk[quarter])
            );

            always @(posedge query_clk[quarter])
                part <= query_data;

            assign queries[64*quarter +: 64] = part;
        end
    endgenerate

    wire [255:0] query_row = active_context ? queries[511:256] : queries[255:0];

    // Operand registers, clocked only in active slots
    wire operand_clk;

    eat_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    wire [32*COLUMNS-1:0] products;
    wire [32*COLUMNS-1:0] column_sums;
    wire [2:0]            phase = grid & LAST_PHASE;

    // Take the adder output directly when the same channels were added one
    // slot earlier, because the accumulator is written a cycle too late.
    wire bypass = SLOT == 4 && op_valid[6] && op_value[6];

    genvar column;
    genvar step;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : columns
            wire [32*SLOT-1:0] scale_choice;

            for (step = 0; step < SLOT; step = step + 1) begin : scale_map
                assign scale_choice[32*step +: 32] = scales[32*scale_index(COLUMNS*step + column) +: 32];
            end

            wire [31:0] scale = scale_choice[32*phase +: 32];
            wire [15:0] query_element = query_row[16*(COLUMNS*phase + column) +: 16];

            reg [31:0] operand_a;
            reg [15:0] operand_b;

            always @(posedge operand_clk) begin
                operand_a <= active_value ? scale : {query_element, 16'h0000};
                operand_b <= row_elements[16*column +: 16];
            end

            eat_fp_mul_narrow u_multiply (
                .clk     (clk),
                .a       (operand_a),
                .b       (operand_b),
                .product (products[32*column +: 32])
            );

            // Prepare the accumulator operand a cycle ahead
            reg [31:0] prepared;

            always @(posedge clk) begin
                if (op_first[2])
                    prepared <= 32'h00000000;
                else if (bypass)
                    prepared <= column_sums[32*column +: 32];
                else
                    prepared <= accumulators[32*(COLUMNS*phase2 + column) +: 32];
            end

            // Pair the products in pass 1, accumulate in pass 2
            wire [31:0] addend;

            if (column % 2 == 0) begin : even
                assign addend = op_value[3] ? prepared : products[32*(column+1) +: 32];
            end else begin : odd
                assign addend = prepared;
            end

            eat_fp_add u_add (
                .clk (clk),
                .a   (products[32*column +: 32]),
                .b   (addend),
                .sum (column_sums[32*column +: 32])
            );
        end
    endgenerate

    // Accumulators, one clock gate for the channels of each phase
    wire [SLOT-1:0] accumulator_clk;

    genvar group;

    generate
        for (group = 0; group < SLOT; group = group + 1) begin : accumulator
            reg [32*COLUMNS-1:0] channels;

            eat_clock_gate u_gate (
                .clk         (clk),
                .enable      (op_valid[6] && op_value[6] && phase6 == group),
                .test_enable (scan_en),
                .gated_clk   (accumulator_clk[group])
            );

            always @(posedge accumulator_clk[group])
                channels <= column_sums;

            assign accumulators[32*COLUMNS*group +: 32*COLUMNS] = channels;
        end
    endgenerate

    assign accumulate_done = op_valid[6] && op_value[6] && op_last[6] && phase6 == LAST_PHASE;
    assign pair_valid = op_valid[6] && !op_value[6];
    assign pair_sums = column_sums;

endmodule
