// Sprat-EAT tile top

module eat_tile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         edge_valid,
    output wire         edge_ready,
    input  wire [63:0]  edge_data,
    input  wire         edge_first,
    input  wire         edge_last,
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [9:0]   fill_atom,
    input  wire         fill_is_value,
    input  wire [255:0] fill_data,
    output wire         upd_valid,
    input  wire         upd_ready,
    output wire [9:0]   upd_index,
    output wire [255:0] upd_data,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         apb_sel,
    input  wire         apb_enable,
    input  wire         apb_write,
    input  wire [15:0]  apb_addr,
    input  wire [31:0]  apb_wdata,
    output wire [31:0]  apb_rdata,
    output wire         apb_ready,
    output wire         apb_slverr,
    input  wire         scan_en,
    input  wire [28:0]  scan_in,
    output wire [28:0]  scan_out
);

    // Resets
    wire       top_reset_n;
    wire [3:0] lane_reset_n;
    wire       core_ready;
    wire       stream_enable;
    wire       apb_reset_n;

    eat_tile_reset u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .top_reset_n   (top_reset_n),
        .lane_reset_n  (lane_reset_n),
        .core_ready    (core_ready),
        .stream_enable (stream_enable),
        .apb_reset_n   (apb_reset_n)
    );

    // Lane-facing nets
    wire [3:0]    lane_edge_valid;
    wire [63:0]   lane_edge_data;
    wire          lane_edge_last;
    wire [3:0]    lane_edge_credit;
    wire [3:0]    lane_req_valid;
    wire [39:0]   lane_req_atom;
    wire [3:0]    lane_req_is_value;
    wire [3:0]    lane_req_credit;
    wire [3:0]    lane_rsp_valid;
    wire [1023:0] lane_rsp_data;
    wire [3:0]    lane_res_valid;
    wire [39:0]   lane_res_index;
    wire [1023:0] lane_res_data;
    wire [3:0]    lane_res_credit;
    wire [3:0]    lane_cfg_valid;
    wire          lane_cfg_write;
    wire [9:0]    lane_cfg_addr;
    wire [31:0]   lane_cfg_wdata;
    wire [3:0]    lane_cfg_rvalid;
    wire [3:0]    lane_cfg_error;
    wire [127:0]  lane_cfg_rdata;
    wire [3:0]    lane_busy;
    wire [3:0]    lane_error;

    // Event pulses and idle
    wire edge_beat;
    wire frame_fault;
    wire fill_beat;
    wire update_beat;
    wire conflict;
    wire dispatch_idle;
    wire fill_idle;
    wire crossbar_idle;
    wire egress_idle;

    // Dispatcher
    eat_tile_dispatcher u_dispatcher (
        .clk              (clk),
        .reset_n          (top_reset_n),
        .stream_enable    (stream_enable),
        .edge_valid       (edge_valid),
        .edge_ready       (edge_ready),
        .edge_data        (edge_data),
        .edge_first       (edge_first),
        .edge_last        (edge_last),
        .lane_edge_credit (lane_edge_credit),
        .lane_edge_valid  (lane_edge_valid),
        .lane_edge_data   (lane_edge_data),
        .lane_edge_last   (lane_edge_last),
        .edge_beat        (edge_beat),
        .frame_fault      (frame_fault),
        .idle             (dispatch_idle)
    );

    // Fill path
    wire         fill_head_valid;
    wire [7:0]   fill_head_bank;
    wire [7:0]   fill_head_row;
    wire [255:0] fill_head_data;
    wire         fill_take;

    eat_tile_fill u_fill (
        .clk           (clk),
        .reset_n       (top_reset_n),
        .stream_enable (stream_enable),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_atom     (fill_atom),
        .fill_is_value (fill_is_value),
        .fill_data     (fill_data),
        .head_valid    (fill_head_valid),
        .head_bank     (fill_head_bank),
        .head_row      (fill_head_row),
        .head_data     (fill_head_data),
        .head_take     (fill_take),
        .fill_beat     (fill_beat),
        .idle          (fill_idle)
    );

    // Crossbar
    wire [7:0]    bank_ce;
    wire [7:0]    bank_we;
    wire [63:0]   bank_addr;
    wire [511:0]  group_wdata;
    wire [2047:0] bank_rdata;

    eat_tile_crossbar u_crossbar (
        .clk          (clk),
        .reset_n      (top_reset_n),
        .scan_en      (scan_en),
        .req_valid    (lane_req_valid),
        .req_atom     (lane_req_atom),
        .req_is_value (lane_req_is_value),
        .req_credit   (lane_req_credit),
        .rsp_valid    (lane_rsp_valid),
        .rsp_data     (lane_rsp_data),
        .fill_valid   (fill_head_valid),
        .fill_bank    (fill_head_bank),
        .fill_row     (fill_head_row),
        .fill_data    (fill_head_data),
        .fill_take    (fill_take),
        .bank_ce      (bank_ce),
        .bank_we      (bank_we),
        .bank_addr    (bank_addr),
        .group_wdata  (group_wdata),
        .bank_rdata   (bank_rdata),
        .conflict     (conflict),
        .idle         (crossbar_idle)
    );

    // Banks
    eat_sram_256x256 u_bank0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (group_wdata[255:0]),
        .rdata (bank_rdata[255:0])
    );

    eat_sram_256x256 u_bank1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (group_wdata[255:0]),
        .rdata (bank_rdata[511:256])
    );

    eat_sram_256x256 u_bank2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (group_wdata[255:0]),
        .rdata (bank_rdata[767:512])
    );

    eat_sram_256x256 u_bank3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (group_wdata[255:0]),
        .rdata (bank_rdata[1023:768])
    );

    eat_sram_256x256 u_bank4 (
        .clk   (clk),
        .ce    (bank_ce[4]),
        .we    (bank_we[4]),
        .addr  (bank_addr[39:32]),
        .wdata (group_wdata[511:256]),
        .rdata (bank_rdata[1279:1024])
    );

    eat_sram_256x256 u_bank5 (
        .clk   (clk),
        .ce    (bank_ce[5]),
        .we    (bank_we[5]),
        .addr  (bank_addr[47:40]),
        .wdata (group_wdata[511:256]),
        .rdata (bank_rdata[1535:1280])
    );

    eat_sram_256x256 u_bank6 (
        .clk   (clk),
        .ce    (bank_ce[6]),
        .we    (bank_we[6]),
        .addr  (bank_addr[55:48]),
        .wdata (group_wdata[511:256]),
        .rdata (bank_rdata[1791:1536])
    );

    eat_sram_256x256 u_bank7 (
        .clk   (clk),
        .ce    (bank_ce[7]),
        .we    (bank_we[7]),
        .addr  (bank_addr[63:56]),
        .wdata (group_wdata[511:256]),
        .rdata (bank_rdata[2047:1792])
    );

    // Egress
    eat_tile_egress u_egress (
        .clk           (clk),
        .reset_n       (top_reset_n),
        .scan_en       (scan_en),
        .stream_enable (stream_enable),
        .res_valid     (lane_res_valid),
        .res_index     (lane_res_index),
        .res_data      (lane_res_data),
        .res_credit    (lane_res_credit),
        .upd_valid     (upd_valid),
        .upd_ready     (upd_ready),
        .upd_index     (upd_index),
        .upd_data      (upd_data),
        .update_beat   (update_beat),
        .idle          (egress_idle)
    );

    // APB slave and register block
    wire        apb_active;
    wire        request_toggle;
    wire [15:0] hold_addr;
    wire [31:0] hold_wdata;
    wire        hold_write;
    wire        ack_toggle;
    wire [31:0] resp_rdata;
    wire        resp_error;

    eat_tile_apb_slave u_apb_slave (
        .pclk           (pclk),
        .presetn        (presetn),
        .apb_reset_n    (apb_reset_n),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_addr       (apb_addr),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .apb_active     (apb_active),
        .request_toggle (request_toggle),
        .hold_addr      (hold_addr),
        .hold_wdata     (hold_wdata),
        .hold_write     (hold_write),
        .ack_toggle     (ack_toggle),
        .resp_rdata     (resp_rdata),
        .resp_error     (resp_error),
        .core_ready     (core_ready)
    );

    eat_tile_registers u_registers (
        .clk             (clk),
        .reset_n         (top_reset_n),
        .core_ready      (core_ready),
        .request_toggle  (request_toggle),
        .hold_addr       (hold_addr),
        .hold_wdata      (hold_wdata),
        .hold_write      (hold_write),
        .apb_active      (apb_active),
        .ack_toggle      (ack_toggle),
        .resp_rdata      (resp_rdata),
        .resp_error      (resp_error),
        .frame_fault     (frame_fault),
        .edge_beat       (edge_beat),
        .fill_beat       (fill_beat),
        .update_beat     (update_beat),
        .conflict        (conflict),
        .units_idle      (dispatch_idle && fill_idle && crossbar_idle && egress_idle),
        .cfg_valid       (lane_cfg_valid),
        .cfg_write       (lane_cfg_write),
        .cfg_addr        (lane_cfg_addr),
        .cfg_wdata       (lane_cfg_wdata),
        .lane_cfg_rvalid (lane_cfg_rvalid),
        .lane_cfg_error  (lane_cfg_error),
        .lane_cfg_rdata  (lane_cfg_rdata),
        .lane_busy       (lane_busy),
        .lane_error      (lane_error)
    );

    // Lanes
    eat_lane u_lane0 (
        .clk          (clk),
        .rst_n        (lane_reset_n[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[5:0]),
        .scan_out     (scan_out[5:0]),
        .edge_valid   (lane_edge_valid[0]),
        .edge_data    (lane_edge_data),
        .edge_last    (lane_edge_last),
        .edge_credit  (lane_edge_credit[0]),
        .req_valid    (lane_req_valid[0]),
        .req_atom     (lane_req_atom[9:0]),
        .req_is_value (lane_req_is_value[0]),
        .req_credit   (lane_req_credit[0]),
        .rsp_valid    (lane_rsp_valid[0]),
        .rsp_data     (lane_rsp_data[255:0]),
        .res_valid    (lane_res_valid[0]),
        .res_index    (lane_res_index[9:0]),
        .res_data     (lane_res_data[255:0]),
        .res_credit   (lane_res_credit[0]),
        .cfg_valid    (lane_cfg_valid[0]),
        .cfg_write    (lane_cfg_write),
        .cfg_addr     (lane_cfg_addr),
        .cfg_wdata    (lane_cfg_wdata),
        .cfg_rvalid   (lane_cfg_rvalid[0]),
        .cfg_error    (lane_cfg_error[0]),
        .cfg_rdata    (lane_cfg_rdata[31:0]),
        .busy         (lane_busy[0]),
        .error        (lane_error[0])
    );

    eat_lane u_lane1 (
        .clk          (clk),
        .rst_n        (lane_reset_n[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[11:6]),
        .scan_out     (scan_out[11:6]),
        .edge_valid   (lane_edge_valid[1]),
        .edge_data    (lane_edge_data),
        .edge_last    (lane_edge_last),
        .edge_credit  (lane_edge_credit[1]),
        .req_valid    (lane_req_valid[1]),
        .req_atom     (lane_req_atom[19:10]),
        .req_is_value (lane_req_is_value[1]),
        .req_credit   (lane_req_credit[1]),
        .rsp_valid    (lane_rsp_valid[1]),
        .rsp_data     (lane_rsp_data[511:256]),
        .res_valid    (lane_res_valid[1]),
        .res_index    (lane_res_index[19:10]),
        .res_data     (lane_res_data[511:256]),
        .res_credit   (lane_res_credit[1]),
        .cfg_valid    (lane_cfg_valid[1]),
        .cfg_write    (lane_cfg_write),
        .cfg_addr     (lane_cfg_addr),
        .cfg_wdata    (lane_cfg_wdata),
        .cfg_rvalid   (lane_cfg_rvalid[1]),
        .cfg_error    (lane_cfg_error[1]),
        .cfg_rdata    (lane_cfg_rdata[63:32]),
        .busy         (lane_busy[1]),
        .error        (lane_error[1])
    );

    eat_lane u_lane2 (
        .clk          (clk),
        .rst_n        (lane_reset_n[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[17:12]),
        .scan_out     (scan_out[17:12]),
        .edge_valid   (lane_edge_valid[2]),
        .edge_data    (lane_edge_data),
        .edge_last    (lane_edge_last),
        .edge_credit  (lane_edge_credit[2]),
        .req_valid    (lane_req_valid[2]),
        .req_atom     (lane_req_atom[29:20]),
        .req_is_value (lane_req_is_value[2]),
        .req_credit   (lane_req_credit[2]),
        .rsp_valid    (lane_rsp_valid[2]),
        .rsp_data     (lane_rsp_data[767:512]),
        .res_valid    (lane_res_valid[2]),
        .res_index    (lane_res_index[29:20]),
        .res_data     (lane_res_data[767:512]),
        .res_credit   (lane_res_credit[2]),
        .cfg_valid    (lane_cfg_valid[2]),
        .cfg_write    (lane_cfg_write),
        .cfg_addr     (lane_cfg_addr),
        .cfg_wdata    (lane_cfg_wdata),
        .cfg_rvalid   (lane_cfg_rvalid[2]),
        .cfg_error    (lane_cfg_error[2]),
        .cfg_rdata    (lane_cfg_rdata[95:64]),
        .busy         (lane_busy[2]),
        .error        (lane_error[2])
    );

    eat_lane u_lane3 (
        .clk          (clk),
        .rst_n        (lane_reset_n[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:18]),
        .scan_out     (scan_out[23:18]),
        .edge_valid   (lane_edge_valid[3]),
        .edge_data    (lane_edge_data),
        .edge_last    (lane_edge_last),
        .edge_credit  (lane_edge_credit[3]),
        .req_valid    (lane_req_valid[3]),
        .req_atom     (lane_req_atom[39:30]),
        .req_is_value (lane_req_is_value[3]),
        .req_credit   (lane_req_credit[3]),
        .rsp_valid    (lane_rsp_valid[3]),
        .rsp_data     (lane_rsp_data[1023:768]),
        .res_valid    (lane_res_valid[3]),
        .res_index    (lane_res_index[39:30]),
        .res_data     (lane_res_data[1023:768]),
        .res_credit   (lane_res_credit[3]),
        .cfg_valid    (lane_cfg_valid[3]),
        .cfg_write    (lane_cfg_write),
        .cfg_addr     (lane_cfg_addr),
        .cfg_wdata    (lane_cfg_wdata),
        .cfg_rvalid   (lane_cfg_rvalid[3]),
        .cfg_error    (lane_cfg_error[3]),
        .cfg_rdata    (lane_cfg_rdata[127:96]),
        .busy         (lane_busy[3]),
        .error        (lane_error[3])
    );

    // Top chains are stitched after placement
    assign scan_out[28:24] = 5'b00000;

endmodule
