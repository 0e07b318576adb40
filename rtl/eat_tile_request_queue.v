// Lane request queue

module eat_tile_request_queue (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       req_valid,
    input  wire [9:0] req_atom,
    input  wire       req_is_value,
    input  wire       head_granted,
    output wire       head_valid,
    output wire [7:0] head_bank,
    output wire [7:0] head_row,
    output reg        req_credit,
    output wire       idle
);

    reg [3:0]  entry_valid;
    reg [31:0] entry_bank;
    reg [31:0] entry_row;

    // Decode the bank on entry to keep it off the arbitration path
    wire [7:0] in_bank = 8'd1 << req_atom[2:0];
    wire [7:0] in_row  = {req_atom[9:3], req_is_value};

    // Shift on a grant, then write into the first free entry
    wire [3:0] shifted_valid = head_granted ? {1'b0, entry_valid[3:1]} : entry_valid;
    wire [3:0] first_free    = ~shifted_valid & (shifted_valid + 4'd1);
    wire [3:0] write_slot    = req_valid ? first_free : 4'b0000;

    always @(posedge clk) begin
        if (!reset_n)
            entry_valid <= 4'b0000;
        else
            entry_valid <= shifted_valid | write_slot;
    end

    // Entry above each one, empty above the top entry
    wire [31:0] upper_bank = {8'd0, entry_bank[31:8]};
    wire [31:0] upper_row  = {8'd0, entry_row[31:8]};

    integer index;
    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (write_slot[index]) begin
                entry_bank[8*index +: 8] <= in_bank;
                entry_row[8*index +: 8]  <= in_row;
            end else if (head_granted) begin
                entry_bank[8*index +: 8] <= upper_bank[8*index +: 8];
                entry_row[8*index +: 8]  <= upper_row[8*index +: 8];
            end
        end
    end

    assign head_valid = entry_valid[0];
    assign head_bank  = entry_bank[7:0];
    assign head_row   = entry_row[7:0];

    // Return a credit for every granted head
    always @(posedge clk) begin
        if (!reset_n)
            req_credit <= 1'b0;
        else
            req_credit <= head_granted;
    end

    assign idle = !entry_valid[0];

endmodule
