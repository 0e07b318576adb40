// Row entry index queue

module eat_lane_index_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       push,
    input  wire [1:0] push_index,
    input  wire       pop,
    output wire       empty,
    output wire [1:0] head
);

    reg [1:0] slots [0:3];
    reg [1:0] read_pointer;
    reg [1:0] write_pointer;
    reg [2:0] fill;

    assign empty = fill == 3'd0;
    assign head = slots[read_pointer];

    // Pointers and fill level
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            fill <= 3'd0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            if (push && !pop)
                fill <= fill + 3'd1;
            else if (pop && !push)
                fill <= fill - 3'd1;
        end
    end

    // Store the index
    always @(posedge clk) begin
        if (push)
            slots[write_pointer] <= push_index;
    end

endmodule
