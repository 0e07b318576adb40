// Lane configuration registers

module eat_lane_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Access from the port register
    input  wire         access,
    input  wire         write,
    input  wire [9:0]   address,
    input  wire [31:0]  write_data,

    // Lane state
    input  wire         busy_now,
    input  wire         busy_status,
    input  wire         result_sent,
    input  wire         result_nonfinite,

    // Settings
    output reg  [4:0]   bin_shift,
    output reg  [15:0]  cutoff_scale,

    // Radial table port, registered
    output reg          table_ce,
    output reg          table_we,
    output reg  [5:0]   table_addr,
    output wire [255:0] table_wdata,
    input  wire [255:0] table_rdata,

    // Response
    output reg          response_valid,
    output reg          response_error,
    output reg  [31:0]  response_data,
    output reg          nonfinite
);

    localparam [9:0] BIN_SHIFT = 10'h200;
    localparam [9:0] CUTOFF_SCALE = 10'h201;
    localparam [9:0] LANE_STATUS = 10'h202;
    localparam [9:0] RESULT_COUNT = 10'h203;

    // Decode
    wire is_table = !address[9];
    wire is_bin_shift = address == BIN_SHIFT;
    wire is_cutoff_scale = address == CUTOFF_SCALE;
    wire is_status = address == LANE_STATUS;
    wire is_count = address == RESULT_COUNT;
    wire mapped = is_table || is_bin_shift || is_cutoff_scale || is_status || is_count;
    wire [2:0] word = address[2:0];

    // Refuse table accesses and setting writes while a destination is in the lane
    wire refused = busy_now && (is_table || write && (is_bin_shift || is_cutoff_scale));
    wire error = !mapped || write && is_count || refused;
    wire perform = access && !error;

    // Staging register for the eight words of a row
    // Word 7 is staged too, and the row is written from the staging register
    // in the next cycle, so the macro's data pins come straight from flops.
    wire [7:0] staging_clk;

    genvar index;

    generate
        for (index = 0; index < 8; index = index + 1) begin : stage
            reg [31:0] part;

            eat_clock_gate u_gate (
                .clk         (clk),
                .enable      (perform && write && is_table && word == index),
                .test_enable (scan_en),
                .gated_clk   (staging_clk[index])
            );

            always @(posedge staging_clk[index])
                part <= write_data;

            assign table_wdata[32*index +: 32] = part;
        end
    endgenerate

    // Word 7 writes the whole row, and a read fetches the row
    wire table_access = perform && is_table && (!write || word == 3'd7);

    always @(posedge clk) begin
        if (!rst_n)
            table_ce <= 1'b0;
        else
            table_ce <= table_access;
    end

    always @(posedge clk) begin
        table_we <= write;
        table_addr <= address[8:3];
    end

    // Settings and status
    reg [31:0] result_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            bin_shift <= 5'd0;
            cutoff_scale <= 16'h0400;
            result_count <= 32'd0;
            nonfinite <= 1'b0;
        end else begin
            if (perform && write && is_bin_shift)
                bin_shift <= write_data[4:0];
            if (perform && write && is_cutoff_scale)
                cutoff_scale <= write_data[15:0];
            if (result_sent)
                result_count <= result_count + 32'd1;
            if (result_sent && result_nonfinite)
                nonfinite <= 1'b1;
            else if (perform && write && is_status && write_data[1])
                nonfinite <= 1'b0;
        end
    end

    // Register reads
    wire [31:0] register_data = is_bin_shift ? {27'd0, bin_shift}
                              : is_cutoff_scale ? {16'd0, cutoff_scale}
                              : is_status ? {30'd0, nonfinite, busy_status}
                              : is_count ? result_count
                              : 32'd0;

    // Answer each access once, a table read two cycles later
    reg [1:0] table_pending;
    reg [2:0] table_word;

    wire table_read = table_access && !write;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_pending <= 2'b00;
            response_valid <= 1'b0;
            response_error <= 1'b0;
            response_data <= 32'd0;
        end else begin
            table_pending <= {table_pending[0], table_read};
            response_valid <= access && !table_read || table_pending[1];
            if (table_pending[1]) begin
                response_error <= 1'b0;
                response_data <= table_rdata[32*table_word +: 32];
            end else if (access) begin
                response_error <= error;
                response_data <= error || write || is_table ? 32'd0 : register_data;
            end
        end
    end

    always @(posedge clk) begin
        if (table_access)
            table_word <= word;
    end

endmodule
