// Edge port

module eat_lane_edge_port (
    input  wire        clk,
    input  wire        rst_n,

    // Beats from the port register
    input  wire        beat_valid,
    input  wire [63:0] beat_data,
    input  wire        beat_last,

    // Context being loaded
    output reg         load_context,
    output wire        index_load,
    output wire [7:0]  query_load,
    output wire        buffer_write,
    output wire [7:0]  buffer_row,

    // End of a destination
    output wire        keep,
    output wire        drop,
    output wire [8:0]  keep_count,
    output wire        loading
);

    reg [8:0] beat;

    wire body = beat_valid && !beat_last;

    assign keep = beat_valid && beat_last && beat_data[0];
    assign drop = beat_valid && beat_last && !beat_data[0];
    assign keep_count = beat - 9'd5;
    assign loading = beat_valid || beat != 9'd0;

    // Count the beats of a destination
    always @(posedge clk) begin
        if (!rst_n) begin
            beat <= 9'd0;
            load_context <= 1'b0;
        end else if (beat_valid) begin
            if (beat_last)
                beat <= 9'd0;
            else
                beat <= beat + 9'd1;
            if (keep)
                load_context <= !load_context;
        end
    end

    // Header beats go to the context registers
    assign index_load = body && beat == 9'd0;

    genvar quarter;

    generate
        for (quarter = 0; quarter < 8; quarter = quarter + 1) begin : query
            assign query_load[quarter] = body
                                      && beat == (quarter % 4) + 1
                                      && load_context == quarter / 4;
        end
    endgenerate

    // Edge beats go to the edge buffer, one row each
    assign buffer_write = body && beat >= 9'd5;
    assign buffer_row = beat[7:0] - 8'd5;

endmodule
