// Node fill input

module eat_tile_fill (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         stream_enable,
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [9:0]   fill_atom,
    input  wire         fill_is_value,
    input  wire [255:0] fill_data,
    output wire         head_valid,
    output wire [7:0]   head_bank,
    output wire [7:0]   head_row,
    output wire [255:0] head_data,
    input  wire         head_take,
    output reg          fill_beat,
    output wire         idle
);

    wire         accept;
    wire [271:0] head_word;
    wire         skid_valid;

    // Decode the bank before the register to keep it off the arbitration path
    wire [7:0] port_bank = 8'd1 << fill_atom[2:0];
    wire [7:0] port_row  = {fill_atom[9:3], fill_is_value};

    eat_tile_skid_buffer #(
        .WIDTH (272)
    ) u_input (
        .clk          (clk),
        .reset_n      (reset_n),
        .ready_enable (stream_enable),
        .in_valid     (fill_valid),
        .in_data      ({port_bank, port_row, fill_data}),
        .in_ready     (fill_ready),
        .in_accept    (accept),
        .out_valid    (head_valid),
        .out_data     (head_word),
        .out_take     (head_take),
        .skid_valid   (skid_valid),
        .skid_data    ()
    );

    assign head_bank = head_word[271:264];
    assign head_row  = head_word[263:256];
    assign head_data = head_word[255:0];

    // Counter event
    always @(posedge clk) begin
        if (!reset_n)
            fill_beat <= 1'b0;
        else
            fill_beat <= accept;
    end

    assign idle = !head_valid && !skid_valid;

endmodule
