// Row queue

module eat_lane_row_queue #(
    parameter COLUMNS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // Allocation when a request is issued
    input  wire                  allocate,
    input  wire                  allocate_value,
    output wire                  room_one,
    output wire                  room_two,

    // Returned rows in request order, from the pins and a cycle later
    input  wire                  port_valid,
    input  wire [255:0]          port_data,
    input  wire                  return_valid,

    // Slot start
    output wire                  key_ready,
    output wire                  value_ready,
    input  wire                  take_key,
    input  wire                  take_value,
    output wire [1:0]            take_entry,

    // Operand read
    input  wire [1:0]            read_entry,
    input  wire [2:0]            read_phase,
    output wire [16*COLUMNS-1:0] read_elements
);

    localparam SLOT = 16 / COLUMNS;

    reg [3:0] busy;
    reg [3:0] present;

    // Pick the lowest free entry
    wire [1:0] free_index = !busy[0] ? 2'd0
                          : !busy[1] ? 2'd1
                          : !busy[2] ? 2'd2
                          : 2'd3;

    assign room_one = busy != 4'b1111;
    assign room_two = !(busy[0] && busy[1] && (busy[2] || busy[3]))
                   && !(busy[2] && busy[3] && (busy[0] || busy[1]));

    // Order of returns and of each pass
    wire       return_empty;
    wire [1:0] return_head;
    wire       key_empty;
    wire [1:0] key_head;
    wire       value_empty;
    wire [1:0] value_head;

    eat_lane_index_queue u_return_order (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (allocate),
        .push_index (free_index),
        .pop        (port_valid),
        .empty      (return_empty),
        .head       (return_head)
    );

    reg [1:0] landed_entry;

    always @(posedge clk)
        landed_entry <= return_head;

    eat_lane_index_queue u_key_order (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (allocate && !allocate_value),
        .push_index (free_index),
        .pop        (take_key),
        .empty      (key_empty),
        .head       (key_head)
    );

    eat_lane_index_queue u_value_order (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (allocate && allocate_value),
        .push_index (free_index),
        .pop        (take_value),
        .empty      (value_empty),
        .head       (value_head)
    );

    assign key_ready = !key_empty && present[key_head];
    assign value_ready = !value_empty && present[value_head];
    assign take_entry = take_value ? value_head : key_head;

    // Entry state
    // An entry is freed when its slot starts, while the array still reads it
    // for a whole slot. The next row for that entry cannot land sooner than
    // nine cycles after the slot starts, which is after the slot has ended.
    // A row is marked present a cycle after it lands.
    integer i;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 4'd0;
            present <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if ((take_key || take_value) && take_entry == i) begin
                    busy[i] <= 1'b0;
                    present[i] <= 1'b0;
                end
                if (allocate && free_index == i)
                    busy[i] <= 1'b1;
                if (return_valid && landed_entry == i)
                    present[i] <= 1'b1;
            end
        end
    end

    // Return port register
    // It loads on every cycle without an enable, so that no gated clock
    // launches into another gated clock across the lane edge.
    reg [255:0] port_row;

    always @(posedge clk)
        port_row <= port_data;

    // Row storage
    wire [1023:0] all_rows;
    wire [3:0]    row_clk;

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : storage
            reg [255:0] row;

            eat_clock_gate u_gate (
                .clk         (clk),
                .enable      (return_valid && landed_entry == entry),
                .test_enable (scan_en),
                .gated_clk   (row_clk[entry])
            );

            always @(posedge row_clk[entry])
                row <= port_row;

            assign all_rows[256*entry +: 256] = row;
        end
    endgenerate

    // Select the elements of one phase
    wire [255:0] read_row = all_rows[256*read_entry +: 256];
    wire [2:0]   phase = read_phase & (SLOT - 1);

    genvar column;

    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : elements
            assign read_elements[16*column +: 16] = read_row[16*(COLUMNS*phase + column) +: 16];
        end
    endgenerate

endmodule
