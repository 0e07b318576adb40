// Attention lane

module eat_lane #(
    parameter COLUMNS = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out,

    input  wire         edge_valid,
    input  wire [63:0]  edge_data,
    input  wire         edge_last,
    output wire         edge_credit,

    output wire         req_valid,
    output wire [9:0]   req_atom,
    output wire         req_is_value,
    input  wire         req_credit,

    input  wire         rsp_valid,
    input  wire [255:0] rsp_data,

    output wire         res_valid,
    output wire [9:0]   res_index,
    output wire [255:0] res_data,
    input  wire         res_credit,

    input  wire         cfg_valid,
    input  wire         cfg_write,
    input  wire [9:0]   cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_rvalid,
    output wire         cfg_error,
    output wire [31:0]  cfg_rdata,
    output wire         busy,
    output wire         error
);

    // Chains are stitched after synthesis
    assign scan_out = 6'b000000;

    // Port registers
    // The returned row is registered in the row queue entries.
    reg         edge_valid_q;
    reg [63:0]  edge_data_q;
    reg         edge_last_q;
    reg         req_credit_q;
    reg         rsp_valid_q;
    reg         res_credit_q;
    reg         cfg_valid_q;
    reg         cfg_write_q;
    reg [9:0]   cfg_addr_q;
    reg [31:0]  cfg_wdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            edge_valid_q <= 1'b0;
            req_credit_q <= 1'b0;
            rsp_valid_q <= 1'b0;
            res_credit_q <= 1'b0;
            cfg_valid_q <= 1'b0;
        end else begin
            edge_valid_q <= edge_valid;
            req_credit_q <= req_credit;
            rsp_valid_q <= rsp_valid;
            res_credit_q <= res_credit;
            cfg_valid_q <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        edge_data_q <= edge_data;
        edge_last_q <= edge_last;
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
    end

    // Edge port
    wire       load_context;
    wire       index_load;
    wire [7:0] query_load;
    wire       buffer_write;
    wire [7:0] buffer_row;
    wire       keep;
    wire       drop;
    wire [8:0] keep_count;
    wire       loading;

    eat_lane_edge_port u_edge_port (
        .clk          (clk),
        .rst_n        (rst_n),
        .beat_valid   (edge_valid_q),
        .beat_data    (edge_data_q),
        .beat_last    (edge_last_q),
        .load_context (load_context),
        .index_load   (index_load),
        .query_load   (query_load),
        .buffer_write (buffer_write),
        .buffer_row   (buffer_row),
        .keep         (keep),
        .drop         (drop),
        .keep_count   (keep_count),
        .loading      (loading)
    );

    // Scheduler
    wire [2:0]   grid;
    wire [1:0]   edge_ce;
    wire [1:0]   edge_we;
    wire [15:0]  edge_addr;
    reg  [63:0]  edge_wdata;
    wire [127:0] edge_rows;
    wire         score_ce;
    wire         score_we;
    wire [7:0]   score_addr;
    wire [31:0]  score_wdata;
    wire [31:0]  score_rdata;
    wire         room_one;
    wire         room_two;
    wire         key_ready;
    wire         value_ready;
    wire         allocate;
    wire         allocate_value;
    wire         take_key;
    wire         take_value;
    wire [1:0]   take_entry;
    wire         slot_start;
    wire         slot_value;
    wire         slot_context;
    wire         slot_first;
    wire         slot_last;
    wire         accumulate_done;
    wire         distance_read;
    wire         score_valid;
    wire [31:0]  score;
    wire         weight_valid;
    wire         weight_context;
    wire [8:0]   weight_count;
    wire [31:0]  weight_max;
    wire [8:0]   weight_slots;
    wire         weight_read;
    wire [7:0]   weight_edge;
    wire         weight_done;
    wire [8:0]   weight_aged;
    wire         scale_ready;
    wire [31:0]  sum0;
    wire [31:0]  sum1;
    wire         tail_ready;
    wire         tail_holding;
    wire         handoff;
    wire [9:0]   handoff_index;
    wire         handoff_empty;
    wire [31:0]  handoff_sum;
    wire         busy_now;
    wire         reread_buffer;

    eat_lane_scheduler #(
        .COLUMNS (COLUMNS)
    ) u_scheduler (
        .clk             (clk),
        .rst_n           (rst_n),
        .grid            (grid),
        .load_context    (load_context),
        .index_load      (index_load),
        .index_data      (edge_data_q[9:0]),
        .buffer_write    (buffer_write),
        .buffer_row      (buffer_row),
        .keep            (keep),
        .drop            (drop),
        .keep_count      (keep_count),
        .loading         (loading),
        .edge_ce         (edge_ce),
        .edge_we         (edge_we),
        .edge_addr       (edge_addr),
        .edge_rows       (edge_rows),
        .score_ce        (score_ce),
        .score_we        (score_we),
        .score_addr      (score_addr),
        .score_wdata     (score_wdata),
        .req_valid       (req_valid),
        .req_atom        (req_atom),
        .req_is_value    (req_is_value),
        .req_credit      (req_credit_q),
        .room_one        (room_one),
        .room_two        (room_two),
        .key_ready       (key_ready),
        .value_ready     (value_ready),
        .allocate        (allocate),
        .allocate_value  (allocate_value),
        .take_key        (take_key),
        .take_value      (take_value),
        .slot_start      (slot_start),
        .slot_value      (slot_value),
        .slot_context    (slot_context),
        .slot_first      (slot_first),
        .slot_last       (slot_last),
        .accumulate_done (accumulate_done),
        .distance_read   (distance_read),
        .reread_buffer   (reread_buffer),
        .score_valid     (score_valid),
        .score           (score),
        .weight_valid    (weight_valid),
        .weight_context  (weight_context),
        .weight_count    (weight_count),
        .weight_max      (weight_max),
        .weight_slots    (weight_slots),
        .weight_read     (weight_read),
        .weight_edge     (weight_edge),
        .weight_done     (weight_done),
        .weight_aged     (weight_aged),
        .scale_ready     (scale_ready),
        .sum0            (sum0),
        .sum1            (sum1),
        .tail_ready      (tail_ready),
        .tail_holding    (tail_holding),
        .handoff         (handoff),
        .handoff_index   (handoff_index),
        .handoff_empty   (handoff_empty),
        .handoff_sum     (handoff_sum),
        .edge_credit     (edge_credit),
        .busy_now        (busy_now),
        .busy            (busy)
    );

    // Edge buffers, one for each context
    // The write data is delayed to meet the pin registers of the scheduler.
    always @(posedge clk)
        edge_wdata <= edge_data_q;

    eat_sram_256x64 u_edge_buf0 (
        .clk   (clk),
        .ce    (edge_ce[0]),
        .we    (edge_we[0]),
        .addr  (edge_addr[7:0]),
        .wdata (edge_wdata),
        .rdata (edge_rows[63:0])
    );

    eat_sram_256x64 u_edge_buf1 (
        .clk   (clk),
        .ce    (edge_ce[1]),
        .we    (edge_we[1]),
        .addr  (edge_addr[15:8]),
        .wdata (edge_wdata),
        .rdata (edge_rows[127:64])
    );

    // Score buffer
    eat_sram_256x32 u_score_buf (
        .clk   (clk),
        .ce    (score_ce),
        .we    (score_we),
        .addr  (score_addr),
        .wdata (score_wdata),
        .rdata (score_rdata)
    );

    // Row queue
    wire [1:0]            row_entry;
    wire [2:0]            row_phase;
    wire [16*COLUMNS-1:0] row_elements;

    eat_lane_row_queue #(
        .COLUMNS (COLUMNS)
    ) u_row_queue (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .allocate       (allocate),
        .allocate_value (allocate_value),
        .room_one       (room_one),
        .room_two       (room_two),
        .port_valid     (rsp_valid),
        .port_data      (rsp_data),
        .return_valid   (rsp_valid_q),
        .key_ready      (key_ready),
        .value_ready    (value_ready),
        .take_key       (take_key),
        .take_value     (take_value),
        .take_entry     (take_entry),
        .read_entry     (row_entry),
        .read_phase     (row_phase),
        .read_elements  (row_elements)
    );

    // Multiply array
    wire [255:0]          scales;
    wire                  pair_valid;
    wire [32*COLUMNS-1:0] pair_sums;
    wire [511:0]          accumulators;

    eat_lane_array #(
        .COLUMNS (COLUMNS)
    ) u_array (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .grid             (grid),
        .slot_start       (slot_start),
        .slot_value       (slot_value),
        .slot_context     (slot_context),
        .slot_first       (slot_first),
        .slot_last        (slot_last),
        .slot_row_entry   (take_entry),
        .query_load       (query_load),
        .query_data       (edge_data_q),
        .row_entry        (row_entry),
        .row_phase        (row_phase),
        .row_elements     (row_elements),
        .scales           (scales),
        .pair_valid       (pair_valid),
        .pair_sums        (pair_sums),
        .accumulate_done  (accumulate_done),
        .accumulators     (accumulators)
    );

    // Dot product tree and score
    wire [4:0]  bin_shift;
    wire [15:0] cutoff_scale;
    wire [63:0] reread_row = reread_buffer ? edge_rows[127:64] : edge_rows[63:0];

    eat_lane_tree #(
        .COLUMNS (COLUMNS)
    ) u_tree (
        .clk           (clk),
        .rst_n         (rst_n),
        .grid          (grid),
        .pair_valid    (pair_valid),
        .pair_sums     (pair_sums),
        .distance_read (distance_read),
        .edge_row      (reread_row),
        .bin_shift     (bin_shift),
        .cutoff_scale  (cutoff_scale),
        .score_valid   (score_valid),
        .score         (score)
    );

    // Weights and scales
    wire         table_read;
    wire [5:0]   table_bin;
    wire [255:0] table_rdata;

    eat_lane_weight #(
        .COLUMNS (COLUMNS)
    ) u_weight (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .grid            (grid),
        .target_valid    (weight_valid),
        .target_context  (weight_context),
        .target_count    (weight_count),
        .target_max      (weight_max),
        .slots_started   (weight_slots),
        .done            (weight_done),
        .aged            (weight_aged),
        .read            (weight_read),
        .read_edge       (weight_edge),
        .edge_rows       (edge_rows),
        .score_row       (score_rdata),
        .bin_shift       (bin_shift),
        .table_read      (table_read),
        .table_bin       (table_bin),
        .table_row       (table_rdata),
        .scale_ready     (scale_ready),
        .take_scale      (take_value),
        .scales          (scales),
        .sum0            (sum0),
        .sum1            (sum1)
    );

    // Radial table, shared by the weight unit and configuration
    // Both sides drive it from their own registers, and never in the same
    // cycle, because table accesses are refused while the lane is busy. The
    // weight unit reads the row in the cycle after table_read, so no further
    // register can stand in front of the macro.
    wire         config_table_ce;
    wire         config_table_we;
    wire [5:0]   config_table_addr;
    wire [255:0] config_table_wdata;

    eat_sram_64x256 u_radial_table (
        .clk   (clk),
        .ce    (table_read || config_table_ce),
        .we    (!table_read && config_table_we),
        .addr  (table_read ? table_bin : config_table_addr),
        .wdata (config_table_wdata),
        .rdata (table_rdata)
    );

    // Tail and result port
    wire result_nonfinite;

    eat_lane_result u_result (
        .clk                  (clk),
        .rst_n                (rst_n),
        .handoff              (handoff),
        .handoff_index        (handoff_index),
        .handoff_empty        (handoff_empty),
        .handoff_sum          (handoff_sum),
        .handoff_accumulators (accumulators),
        .tail_ready           (tail_ready),
        .holding              (tail_holding),
        .res_valid            (res_valid),
        .res_index            (res_index),
        .res_data             (res_data),
        .res_credit           (res_credit_q),
        .nonfinite            (result_nonfinite)
    );

    // Configuration
    eat_lane_config u_config (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .access           (cfg_valid_q),
        .write            (cfg_write_q),
        .address          (cfg_addr_q),
        .write_data       (cfg_wdata_q),
        .busy_now         (busy_now),
        .busy_status      (busy),
        .result_sent      (res_valid),
        .result_nonfinite (result_nonfinite),
        .bin_shift        (bin_shift),
        .cutoff_scale     (cutoff_scale),
        .table_ce         (config_table_ce),
        .table_we         (config_table_we),
        .table_addr       (config_table_addr),
        .table_wdata      (config_table_wdata),
        .table_rdata      (table_rdata),
        .response_valid   (cfg_rvalid),
        .response_error   (cfg_error),
        .response_data    (cfg_rdata),
        .nonfinite        (error)
    );

endmodule
