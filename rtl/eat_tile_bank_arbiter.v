// Bank arbiter and input register

module eat_tile_bank_arbiter (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [4:0]  request,
    input  wire [39:0] request_row,
    output wire [4:0]  grant,
    output reg         bank_ce,
    output reg         bank_we,
    output reg  [7:0]  bank_addr
);

    reg [4:0] last_grant;
    reg [7:0] granted_row;

    // Requesters 0 to 3 are the lane queue heads, 4 is the fill path
    eat_tile_round_robin #(
        .WIDTH (5)
    ) u_choice (
        .request    (request),
        .last_grant (last_grant),
        .grant      (grant)
    );

    // Select the winner's row
    integer index;
    always @* begin
        granted_row = 8'd0;
        for (index = 0; index < 5; index = index + 1)
            granted_row = granted_row | ({8{grant[index]}} & request_row[8*index +: 8]);
    end

    // Bank input register
    always @(posedge clk) begin
        if (!reset_n) begin
            last_grant <= 5'b10000;
            bank_ce    <= 1'b0;
            bank_we    <= 1'b0;
        end else begin
            if (|request)
                last_grant <= grant;
            bank_ce <= |request;
            bank_we <= grant[4];
        end
    end

    always @(posedge clk) begin
        if (|request)
            bank_addr <= granted_row;
    end

endmodule
