// Lane smoke test

`timescale 1ns/1ps

module eat_lane_tb;

    parameter COLUMNS = 2;

    localparam MAX_BEATS = 16384;
    localparam MAX_FILLS = 4096;
    localparam MAX_UPDATES = 1024;

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.625 clk = !clk;

    // Lane ports
    reg          edge_valid = 1'b0;
    reg  [63:0]  edge_data = 64'd0;
    reg          edge_last = 1'b0;
    wire         edge_credit;
    wire         req_valid;
    wire [9:0]   req_atom;
    wire         req_is_value;
    reg          req_credit = 1'b0;
    reg          rsp_valid = 1'b0;
    reg  [255:0] rsp_data = 256'd0;
    wire         res_valid;
    wire [9:0]   res_index;
    wire [255:0] res_data;
    reg          res_credit = 1'b0;
    reg          cfg_valid = 1'b0;
    reg          cfg_write = 1'b0;
    reg  [9:0]   cfg_addr = 10'd0;
    reg  [31:0]  cfg_wdata = 32'd0;
    wire         cfg_rvalid;
    wire         cfg_error;
    wire [31:0]  cfg_rdata;
    wire         busy;
    wire         error;
    wire [5:0]   scan_out;

    eat_lane #(
        .COLUMNS (COLUMNS)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .scan_in      (6'b000000),
        .scan_out     (scan_out),
        .edge_valid   (edge_valid),
        .edge_data    (edge_data),
        .edge_last    (edge_last),
        .edge_credit  (edge_credit),
        .req_valid    (req_valid),
        .req_atom     (req_atom),
        .req_is_value (req_is_value),
        .req_credit   (req_credit),
        .rsp_valid    (rsp_valid),
        .rsp_data     (rsp_data),
        .res_valid    (res_valid),
        .res_index    (res_index),
        .res_data     (res_data),
        .res_credit   (res_credit),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rvalid   (cfg_rvalid),
        .cfg_error    (cfg_error),
        .cfg_rdata    (cfg_rdata),
        .busy         (busy),
        .error        (error)
    );

    // Case files
    reg [31:0]  config_words [0:1];
    reg [31:0]  table_words [0:511];
    reg [31:0]  counts [0:3];
    reg [10:0]  fill_ctl [0:MAX_FILLS-1];
    reg [255:0] fill_data [0:MAX_FILLS-1];
    reg [65:0]  beats [0:MAX_BEATS-1];
    reg [267:0] expected [0:MAX_UPDATES-1];

    reg [255:0] key_rows [0:1023];
    reg [255:0] value_rows [0:1023];

    reg [1023:0] case_dir;
    integer seed;
    integer stall_percent;
    integer gap_percent;
    integer failures = 0;
    integer updates_seen = 0;
    integer fill_beats;
    integer edge_beats;
    integer update_count;
    integer i;

    // Bank model: a four-entry request queue, in-order grants, fixed latency
    reg [10:0] queue [0:3];
    integer    queue_fill = 0;
    reg [255:0] return_line [0:7];
    reg [7:0]   return_valid_line = 8'd0;
    reg [3:0]   credit_line = 4'd0;
    integer     conflicts = 0;

    always @(negedge clk) begin : bank_model
        reg [10:0] head;
        integer    k;
        reg        grant;

        // Drop everything in flight while the lane is in reset
        if (!rst_n) begin
            queue_fill = 0;
            return_valid_line = 8'd0;
            credit_line = 4'd0;
        end

        // Deliver rows and credits scheduled earlier
        rsp_valid <= return_valid_line[0];
        rsp_data <= return_line[0];
        for (k = 0; k < 7; k = k + 1)
            return_line[k] = return_line[k+1];
        return_valid_line = {1'b0, return_valid_line[7:1]};
        req_credit <= credit_line[0];
        credit_line = {1'b0, credit_line[3:1]};

        // Grant the head unless another requester takes the bank
        grant = queue_fill != 0 && ($urandom % 100) >= stall_percent;
        if (queue_fill != 0 && !grant)
            conflicts = conflicts + 1;
        if (grant) begin
            head = queue[0];
            for (k = 0; k < 3; k = k + 1)
                queue[k] = queue[k+1];
            queue_fill = queue_fill - 1;
            return_line[3] = head[10] ? value_rows[head[9:0]] : key_rows[head[9:0]];
            return_valid_line[3] = 1'b1;
            credit_line[0] = 1'b1;
        end

        // Take a new request from the lane port
        if (rst_n && req_valid) begin
            if (queue_fill == 4) begin
                $display("BENCH FAIL request with no credit at %0t", $time);
                failures = failures + 1;
            end else begin
                queue[queue_fill] = {req_is_value, req_atom};
                queue_fill = queue_fill + 1;
            end
        end
    end

    // Result check and result credits
    integer result_credits = 2;
    reg [7:0] result_return_line = 8'd0;

    always @(negedge clk) begin
        if (!rst_n) begin
            result_return_line = 8'd0;
            result_credits = 2;
        end
        res_credit <= result_return_line[0];
        result_return_line = {1'b0, result_return_line[7:1]};

        if (rst_n && res_valid) begin
            if (result_credits == 0) begin
                $display("BENCH FAIL result with no credit");
                failures = failures + 1;
            end
            result_credits = result_credits - 1;
            result_return_line[2 + $urandom % 5] = 1'b1;
            if (updates_seen >= update_count) begin
                $display("BENCH FAIL extra result for %0d", res_index);
                failures = failures + 1;
            end else if ({res_index, res_data} != expected[updates_seen][265:0]) begin
                $display("BENCH FAIL result %0d: got %03x %064x, expected %03x %064x",
                         updates_seen, res_index, res_data,
                         expected[updates_seen][265:256], expected[updates_seen][255:0]);
                failures = failures + 1;
            end
            updates_seen = updates_seen + 1;
        end
        if (res_credit)
            result_credits = result_credits + 1;
    end

    // Control outputs must be known once reset has acted
    always @(negedge clk) begin
        if (rst_n && ^{edge_credit, req_valid, req_is_value, res_valid,
                       cfg_rvalid, cfg_error, busy, error} === 1'bx) begin
            $display("BENCH FAIL unknown control output at %0t: %b", $time,
                     {edge_credit, req_valid, req_is_value, res_valid, cfg_rvalid, cfg_error, busy, error});
            failures = failures + 1;
        end
    end

    // Weight replays inside the lane
    integer replays = 0;

    always @(posedge clk)
        if (dut.u_weight.overflow)
            replays = replays + 1;

    // Edge credits
    integer edge_credits = 2;

    always @(negedge clk) begin
        if (!rst_n)
            edge_credits = 2;
        else if (edge_credit)
            edge_credits = edge_credits + 1;
    end

    // Configuration access
    reg        access_error;
    reg [31:0] access_data;

    task configure(input reg write, input reg [9:0] address, input reg [31:0] data);
        begin
            @(negedge clk);
            cfg_valid <= 1'b1;
            cfg_write <= write;
            cfg_addr <= address;
            cfg_wdata <= data;
            @(negedge clk);
            cfg_valid <= 1'b0;
            while (!cfg_rvalid)
                @(negedge clk);
            access_error = cfg_error;
            access_data = cfg_rdata;
        end
    endtask

    // Send one beat to the lane
    task send(input reg [63:0] data, input reg last);
        begin
            while (($urandom % 100) < gap_percent)
                @(negedge clk);
            edge_valid <= 1'b1;
            edge_data <= data;
            edge_last <= last;
            @(negedge clk);
            edge_valid <= 1'b0;
            edge_last <= 1'b0;
            edge_data <= {$urandom, $urandom};
        end
    endtask

    // Frame the edge stream as the dispatcher does and feed the lane
    realtime first_beat_time;
    integer edges_kept = 0;
    integer destinations = 0;

    task stream(input integer limit);
        integer start;
        integer sent;
        integer length;
        integer count;
        integer b;
        reg     keep;
        begin
            start = 0;
            sent = 0;
            while (start < edge_beats && sent < limit) begin
                // Skip beats that no edge_first has started
                while (start < edge_beats && !beats[start][65])
                    start = start + 1;
                if (start < edge_beats) begin
                    // End the destination at edge_last or at the next edge_first
                    length = 1;
                    while (!beats[start + length - 1][64] && start + length < edge_beats && !beats[start + length][65])
                        length = length + 1;
                    count = beats[start][24:16];
                    keep = beats[start + length - 1][64] && length >= 5 && count <= 256 && length - 5 == count;

                    while (edge_credits == 0)
                        @(negedge clk);
                    edge_credits = edge_credits - 1;
                    if (destinations == 0)
                        first_beat_time = $realtime;
                    for (b = 0; b < length && b < 5 + 256; b = b + 1)
                        send(beats[start + b][63:0], 1'b0);
                    send({63'd0, keep}, 1'b1);
                    if (keep) begin
                        edges_kept = edges_kept + count;
                        destinations = destinations + 1;
                    end
                    start = start + length;
                    sent = sent + 1;
                end
            end
        end
    endtask

    // Watchdog
    initial begin
        #(2000000);
        $display("BENCH FAIL watchdog, %0d of %0d results", updates_seen, update_count);
        $finish;
    end

    realtime last_result_time;
    integer  reset_after;
    integer  k;
    reg      expect_nonfinite;

    always @(negedge clk)
        if (res_valid)
            last_result_time = $realtime;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/small";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("stall=%d", stall_percent))
            stall_percent = 0;
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("reset_after=%d", reset_after))
            reset_after = 0;
        void'($urandom(seed));

        $readmemh({case_dir, "/config.hex"}, config_words);
        $readmemh({case_dir, "/table.hex"}, table_words);
        $readmemh({case_dir, "/counts.hex"}, counts);
        fill_beats = counts[0];
        edge_beats = counts[1];
        update_count = counts[2];
        $readmemh({case_dir, "/fill_ctl.hex"}, fill_ctl, 0, fill_beats - 1);
        $readmemh({case_dir, "/fill_data.hex"}, fill_data, 0, fill_beats - 1);
        $readmemh({case_dir, "/edges.hex"}, beats, 0, edge_beats - 1);
        $readmemh({case_dir, "/expect.hex"}, expected, 0, update_count - 1);
        $display("case %0s: %0d fills, %0d beats, %0d updates, stall %0d%%, gap %0d%%",
                 case_dir, fill_beats, edge_beats, update_count, stall_percent, gap_percent);

        for (i = 0; i < fill_beats; i = i + 1) begin
            if (fill_ctl[i][10])
                value_rows[fill_ctl[i][9:0]] = fill_data[i];
            else
                key_rows[fill_ctl[i][9:0]] = fill_data[i];
        end

        // Reset
        repeat (8) @(negedge clk);
        rst_n <= 1'b1;
        repeat (4) @(negedge clk);

        // Load the configuration and the radial table
        configure(1'b1, 10'h200, config_words[0]);
        configure(1'b1, 10'h201, config_words[1]);
        for (i = 0; i < 512; i = i + 1)
            configure(1'b1, i[9:0], table_words[i]);
        $display("configuration loaded");

        // Read back some settings and table words
        configure(1'b0, 10'h201, 32'd0);
        if (access_error || access_data != {16'd0, config_words[1][15:0]}) begin
            $display("BENCH FAIL CUTOFF_SCALE read %08x", access_data);
            failures = failures + 1;
        end
        for (i = 0; i < 512; i = i + 37) begin
            configure(1'b0, i[9:0], 32'd0);
            if (access_error || access_data != table_words[i]) begin
                $display("BENCH FAIL table word %0d read %08x", i, access_data);
                failures = failures + 1;
            end
        end
        configure(1'b1, 10'h203, 32'd1);
        if (!access_error) begin
            $display("BENCH FAIL write to RESULT_COUNT accepted");
            failures = failures + 1;
        end
        $display("read-back checked");

        // Reset the lane in mid-traffic, then run the whole case again
        if (reset_after != 0) begin
            stream(reset_after);
            repeat (60) @(negedge clk);
            if (!busy) begin
                $display("BENCH FAIL lane idle before the reset");
                failures = failures + 1;
            end
            $display("reset after %0d destinations, %0d results", reset_after, updates_seen);
            rst_n <= 1'b0;
            repeat (64) @(negedge clk);
            rst_n <= 1'b1;
            updates_seen = 0;
            destinations = 0;
            edges_kept = 0;

            // Access in the first cycle after the reset
            configure(1'b0, 10'h200, 32'd0);
            if (access_error || access_data != 32'd0) begin
                $display("BENCH FAIL BIN_SHIFT after reset %08x", access_data);
                failures = failures + 1;
            end
            configure(1'b0, 10'h1FF, 32'd0);
            if (access_error || access_data != table_words[511]) begin
                $display("BENCH FAIL table lost in reset");
                failures = failures + 1;
            end
            configure(1'b1, 10'h200, config_words[0]);
            configure(1'b1, 10'h201, config_words[1]);
        end

        // Stream the destinations
        fork
            stream(MAX_BEATS);
            begin
                // A table write during traffic must be refused
                while (!busy)
                    @(negedge clk);
                configure(1'b1, 10'h007, 32'hDEADBEEF);
                if (!access_error) begin
                    $display("BENCH FAIL table write accepted while busy");
                    failures = failures + 1;
                end
            end
        join
        $display("stream sent: %0d destinations, %0d edges", destinations, edges_kept);

        while (updates_seen < update_count)
            @(negedge clk);
        repeat (20) @(negedge clk);

        if (busy) begin
            $display("BENCH FAIL lane still busy");
            failures = failures + 1;
        end
        configure(1'b0, 10'h203, 32'd0);
        if (access_data != update_count) begin
            $display("BENCH FAIL RESULT_COUNT %0d", access_data);
            failures = failures + 1;
        end
        configure(1'b0, 10'h007, 32'd0);
        if (access_data != table_words[7]) begin
            $display("BENCH FAIL refused write changed the table");
            failures = failures + 1;
        end

        // Nonfinite status and its clear
        expect_nonfinite = 1'b0;
        for (i = 0; i < update_count; i = i + 1)
            for (k = 0; k < 16; k = k + 1)
                if (expected[i][16*k+7 +: 8] == 8'hFF)
                    expect_nonfinite = 1'b1;
        configure(1'b0, 10'h202, 32'd0);
        if (access_data != {30'd0, expect_nonfinite, 1'b0} || error != expect_nonfinite) begin
            $display("BENCH FAIL LANE_STATUS %08x, expected nonfinite %0d", access_data, expect_nonfinite);
            failures = failures + 1;
        end
        configure(1'b1, 10'h202, 32'h2);
        configure(1'b0, 10'h202, 32'd0);
        if (access_data != 32'd0 || error) begin
            $display("BENCH FAIL LANE_STATUS not cleared: %08x", access_data);
            failures = failures + 1;
        end
        configure(1'b0, 10'h2A0, 32'd0);
        if (!access_error || access_data != 32'd0) begin
            $display("BENCH FAIL unmapped read answered");
            failures = failures + 1;
        end
        $display("status checked, nonfinite %0d", expect_nonfinite);

        $display("results: %0d of %0d checked, %0d bank conflicts, %0d weight replays",
                 updates_seen, update_count, conflicts, replays);
        if (edges_kept != 0)
        if (edges_kept != 0)
            $display("cycles per edge %0.3f, per destination %0.1f",
                     (last_result_time - first_beat_time) / 1.25 / edges_kept,
                     (last_result_time - first_beat_time) / 1.25 / destinations);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", failures);
        $finish;
    end

endmodule
