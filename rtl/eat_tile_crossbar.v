// Crossbar between lanes and banks

module eat_tile_crossbar (
    input  wire          clk,
    input  wire          reset_n,
    input  wire          scan_en,
    input  wire [3:0]    req_valid,
    input  wire [39:0]   req_atom,
    input  wire [3:0]    req_is_value,
    output wire [3:0]    req_credit,
    output wire [3:0]    rsp_valid,
    output wire [1023:0] rsp_data,
    input  wire          fill_valid,
    input  wire [7:0]    fill_bank,
    input  wire [7:0]    fill_row,
    input  wire [255:0]  fill_data,
    output wire          fill_take,
    output wire [7:0]    bank_ce,
    output wire [7:0]    bank_we,
    output wire [63:0]   bank_addr,
    output wire [511:0]  group_wdata,
    input  wire [2047:0] bank_rdata,
    output reg           conflict,
    output wire          idle
);

    wire [3:0]  head_valid;
    wire [31:0] head_bank;
    wire [31:0] head_row;
    wire [3:0]  head_granted;
    wire [3:0]  queue_idle;
    wire [3:0]  return_idle;
    wire [39:0] grant;

    genvar lane;
    genvar bank;

    // Request queues
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_queue
            eat_tile_request_queue u_queue (
                .clk          (clk),
                .reset_n      (reset_n),
                .req_valid    (req_valid[lane]),
                .req_atom     (req_atom[10*lane +: 10]),
                .req_is_value (req_is_value[lane]),
                .head_granted (head_granted[lane]),
                .head_valid   (head_valid[lane]),
                .head_bank    (head_bank[8*lane +: 8]),
                .head_row     (head_row[8*lane +: 8]),
                .req_credit   (req_credit[lane]),
                .idle         (queue_idle[lane])
            );
        end
    endgenerate

    // Bank arbiters and input registers
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [4:0] request;

            assign request[0] = head_valid[0] && head_bank[bank];
            assign request[1] = head_valid[1] && head_bank[8 + bank];
            assign request[2] = head_valid[2] && head_bank[16 + bank];
            assign request[3] = head_valid[3] && head_bank[24 + bank];
            assign request[4] = fill_valid && fill_bank[bank];

            eat_tile_bank_arbiter u_arbiter (
                .clk         (clk),
                .reset_n     (reset_n),
                .request     (request),
                .request_row ({fill_row, head_row}),
                .grant       (grant[5*bank +: 5]),
                .bank_ce     (bank_ce[bank]),
                .bank_we     (bank_we[bank]),
                .bank_addr   (bank_addr[8*bank +: 8])
            );
        end
    endgenerate

    // Collect the grants of each requester
    reg [3:0] lane_grant;
    reg       fill_grant;

    integer index;
    always @* begin
        lane_grant = 4'b0000;
        fill_grant = 1'b0;
        for (index = 0; index < 8; index = index + 1) begin
            lane_grant = lane_grant | grant[5*index +: 4];
            fill_grant = fill_grant | grant[5*index + 4];
        end
    end

    assign head_granted = lane_grant;
    assign fill_take    = fill_grant;

    // Write data, one copy for banks 0 to 3 and one for banks 4 to 7.
    // A copy follows the fill head while the head is for its banks, so it
    // holds the granted row through the cycle after the grant, when the bank
    // writes it.
    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : g_wdata
            wire        wdata_clk;
            reg [255:0] wdata;

            eat_clock_gate u_wdata_gate (
                .clk         (clk),
                .enable      (fill_valid && |fill_bank[4*group +: 4]),
                .test_enable (scan_en),
                .gated_clk   (wdata_clk)
            );

            always @(posedge wdata_clk)
                wdata <= fill_data;

            assign group_wdata[256*group +: 256] = wdata;
        end
    endgenerate

    // Return paths
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_return
            eat_tile_return u_return (
                .clk         (clk),
                .reset_n     (reset_n),
                .scan_en     (scan_en),
                .grant_valid (head_granted[lane]),
                .grant_bank  (head_bank[8*lane +: 8]),
                .bank_rdata  (bank_rdata),
                .rsp_valid   (rsp_valid[lane]),
                .rsp_data    (rsp_data[256*lane +: 256]),
                .idle        (return_idle[lane])
            );
        end
    endgenerate

    // Conflict cycles
    always @(posedge clk) begin
        if (!reset_n)
            conflict <= 1'b0;
        else
            conflict <= |(head_valid & ~head_granted);
    end

    assign idle = &queue_idle && &return_idle;

endmodule
