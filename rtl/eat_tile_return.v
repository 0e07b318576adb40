// Lane return path

module eat_tile_return (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire          grant_valid,
    input  wire [7:0]    grant_bank,
    input  wire [2047:0] bank_rdata,
    output reg           rsp_valid,
    output reg  [255:0]  rsp_data,
    output wire          idle
);

    reg         issue_valid;
    reg [7:0]   issue_bank;
    reg         read_valid;
    reg [7:0]   read_bank;
    reg         return_valid;
    reg [255:0] return_data;
    reg [255:0] selected;

    wire return_clk;
    wire repeater_clk;

    // Bank tag, level with the bank input register and then the SRAM read
    always @(posedge clk) begin
        if (!reset_n) begin
            issue_valid  <= 1'b0;
            read_valid   <= 1'b0;
            return_valid <= 1'b0;
            rsp_valid    <= 1'b0;
        end else begin
            issue_valid  <= grant_valid;
            read_valid   <= issue_valid;
            return_valid <= read_valid;
            rsp_valid    <= return_valid;
        end
    end

    always @(posedge clk) begin
        issue_bank <= grant_bank;
        read_bank  <= issue_bank;
    end

    // Select the row of the tagged bank
    integer bank;
    always @* begin
        selected = 256'd0;
        for (bank = 0; bank < 8; bank = bank + 1)
            selected = selected | ({256{read_bank[bank]}} & bank_rdata[256*bank +: 256]);
    end

    // Return register
    eat_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always @(posedge return_clk)
        return_data <= selected;

    // Repeater at the lane edge
    eat_clock_gate u_repeater_gate (
        .clk         (clk),
        .enable      (return_valid),
        .test_enable (scan_en),
        .gated_clk   (repeater_clk)
    );

    always @(posedge repeater_clk)
        rsp_data <= return_data;

    assign idle = !issue_valid && !read_valid && !return_valid && !rsp_valid;

endmodule
