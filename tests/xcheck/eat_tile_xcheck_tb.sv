// Tile unknown-output check

`timescale 1ns / 1ps

module eat_tile_xcheck_tb;

    // Clocks
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    always #0.625 clk = ~clk;

    initial begin
        #2.3;
        forever #5.0 pclk = ~pclk;
    end

    // Inputs start unknown
    logic         rst_n;
    logic         presetn;
    logic         edge_valid;
    logic [63:0]  edge_data;
    logic         edge_first;
    logic         edge_last;
    logic         fill_valid;
    logic [9:0]   fill_atom;
    logic         fill_is_value;
    logic [255:0] fill_data;
    logic         upd_ready;
    logic         apb_sel;
    logic         apb_enable;
    logic         apb_write;
    logic [15:0]  apb_addr;
    logic [31:0]  apb_wdata;
    logic [28:0]  scan_in;

    wire          edge_ready;
    wire          fill_ready;
    wire          upd_valid;
    wire [9:0]    upd_index;
    wire [255:0]  upd_data;
    wire [31:0]   apb_rdata;
    wire          apb_ready;
    wire          apb_slverr;
    wire [28:0]   scan_out;

    eat_tile dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .edge_valid    (edge_valid),
        .edge_ready    (edge_ready),
        .edge_data     (edge_data),
        .edge_first    (edge_first),
        .edge_last     (edge_last),
        .fill_valid    (fill_valid),
        .fill_ready    (fill_ready),
        .fill_atom     (fill_atom),
        .fill_is_value (fill_is_value),
        .fill_data     (fill_data),
        .upd_valid     (upd_valid),
        .upd_ready     (upd_ready),
        .upd_index     (upd_index),
        .upd_data      (upd_data),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_sel       (apb_sel),
        .apb_enable    (apb_enable),
        .apb_write     (apb_write),
        .apb_addr      (apb_addr),
        .apb_wdata     (apb_wdata),
        .apb_rdata     (apb_rdata),
        .apb_ready     (apb_ready),
        .apb_slverr    (apb_slverr),
        .scan_en       (1'b0),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Case files
    string        case_dir;
    int           destinations;
    logic [31:0]  counts    [0:3];
    logic [31:0]  table_words [0:511];
    logic [255:0] fill_rows [0:2047];
    logic [10:0]  fill_ctl  [0:2047];
    logic [65:0]  beats     [0:65535];

    // Unknown-output monitor
    // Sample on the falling edge of clk, half a period after every output
    // of either domain has settled.
    localparam SIGNALS = 8;
    string names [0:SIGNALS-1] = '{"edge_ready", "fill_ready", "upd_valid", "upd_index",
                                   "upd_data", "apb_ready", "apb_slverr", "apb_rdata"};
    int    samples [0:SIGNALS-1];
    int    unknown [0:SIGNALS-1];
    real   first_unknown [0:SIGNALS-1];
    bit    monitor_on = 1'b0;
    bit    reset_watch = 1'b0;
    int    reset_cycles = 0;
    int    reset_unknown = 0;

    task automatic sample(int index, bit checked, bit is_unknown);
        if (!checked)
            return;
        samples[index]++;
        if (is_unknown) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
                $display("[%0.2f ns] %s is unknown", $realtime, names[index]);
            end
            unknown[index]++;
        end
    endtask

    always @(negedge clk) begin
        if (monitor_on) begin
            sample(0, 1'b1, ^edge_ready === 1'bx);
            sample(1, 1'b1, ^fill_ready === 1'bx);
            sample(2, 1'b1, ^upd_valid === 1'bx);
            sample(3, upd_valid === 1'b1, ^upd_index === 1'bx);
            sample(4, upd_valid === 1'b1, ^upd_data === 1'bx);
            sample(5, 1'b1, ^apb_ready === 1'bx);
            sample(6, 1'b1, ^apb_slverr === 1'bx);
            sample(7, apb_ready === 1'b1, ^apb_rdata === 1'bx);
        end

        // Stream outputs from the fifth cycle of the first reset
        if (reset_watch) begin
            reset_cycles++;
            if (reset_cycles > 4 && (^{edge_ready, fill_ready, upd_valid} === 1'bx))
                reset_unknown++;
        end
    end

    // Update receiver
    int updates = 0;
    int known_updates = 0;

    always @(posedge clk) begin
        if (upd_valid === 1'b1 && upd_ready === 1'b1) begin
            updates++;
            if (^{upd_index, upd_data} !== 1'bx)
                known_updates++;
            $display("[%0.2f ns] update %0d for destination %0d", $realtime, updates, upd_index);
        end
    end

    // Edge stream driver
    int  next_beat = 0;
    int  last_beat = 0;
    bit  edges_on = 1'b0;
    bit  edge_moved;

    always @(posedge clk) begin
        edge_moved = edge_valid === 1'b1 && edge_ready === 1'b1;
        if (edge_moved)
            next_beat++;
        #0.1;
        if (edges_on && (edge_moved || edge_valid !== 1'b1)) begin
            if (next_beat < last_beat && $urandom_range(99) >= 15) begin
                edge_valid = 1'b1;
                {edge_first, edge_last, edge_data} = beats[next_beat];
            end else begin
                edge_valid = 1'b0;
                edge_data  = 'x;
                edge_first = 1'bx;
                edge_last  = 1'bx;
            end
        end
    end

    // Fill stream driver
    int  next_fill = 0;
    bit  fills_on = 1'b0;

    always @(posedge clk) begin
        if (fill_valid === 1'b1 && fill_ready === 1'b1)
            next_fill++;
        #0.1;
        if (fills_on && next_fill < counts[0]) begin
            fill_valid    = 1'b1;
            fill_atom     = fill_ctl[next_fill][9:0];
            fill_is_value = fill_ctl[next_fill][10];
            fill_data     = fill_rows[next_fill];
        end else if (fills_on) begin
            fill_valid    = 1'b0;
            fill_atom     = 'x;
            fill_is_value = 1'bx;
            fill_data     = 'x;
        end
    end

    // Update back-pressure
    bit updates_on = 1'b0;

    always @(posedge clk) begin
        #0.1;
        if (updates_on)
            upd_ready = $urandom_range(99) < 70;
    end

    // APB accesses
    int apb_done = 0;
    int apb_errors = 0;
    int apb_stuck = 0;

    task automatic apb_access(input bit write, input [15:0] address, input [31:0] data);
        int waited;
        @(posedge pclk);
        #0.1;
        apb_sel    = 1'b1;
        apb_enable = 1'b0;
        apb_write  = write;
        apb_addr   = address;
        apb_wdata  = write ? data : 32'bx;
        @(posedge pclk);
        #0.1;
        apb_enable = 1'b1;
        waited = 0;
        @(posedge pclk);
        while (apb_ready !== 1'b1 && waited < 64) begin
            waited++;
            @(posedge pclk);
        end
        if (apb_ready === 1'b1) begin
            apb_done++;
            if (apb_slverr === 1'b1)
                apb_errors++;
            $display("[%0.2f ns] APB %s 0x%04h: data %h, error %b", $realtime,
                     write ? "write" : "read", address, write ? data : apb_rdata, apb_slverr);
        end else begin
            apb_stuck++;
            $display("[%0.2f ns] APB %s 0x%04h: no apb_ready after 64 cycles", $realtime,
                     write ? "write" : "read", address);
        end
        #0.1;
        apb_idle();
    endtask

    task automatic apb_idle();
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
        apb_write  = 1'bx;
        apb_addr   = 'x;
        apb_wdata  = 'x;
    endtask

    // Memory contents from before the reset
    // The specification keeps every SRAM through a core reset, so loading
    // the banks and tables directly gives a legal start state without the
    // long table load over APB.
    task automatic preload();
        logic [255:0] table_row;
        int           address;
        for (int row = 0; row < 64; row++) begin
            for (int word = 0; word < 8; word++)
                table_row[32*word +: 32] = table_words[8*row + word];
            dut.u_lane0.u_radial_table.u_sram.mem[row] = table_row;
            dut.u_lane1.u_radial_table.u_sram.mem[row] = table_row;
            dut.u_lane2.u_radial_table.u_sram.mem[row] = table_row;
            dut.u_lane3.u_radial_table.u_sram.mem[row] = table_row;
        end
        for (int beat = 0; beat < counts[0]; beat++) begin
            address = 2 * fill_ctl[beat][9:3] + fill_ctl[beat][10];
            case (fill_ctl[beat][2:0])
                3'd0: dut.u_bank0.u_sram.mem[address] = fill_rows[beat];
                3'd1: dut.u_bank1.u_sram.mem[address] = fill_rows[beat];
                3'd2: dut.u_bank2.u_sram.mem[address] = fill_rows[beat];
                3'd3: dut.u_bank3.u_sram.mem[address] = fill_rows[beat];
                3'd4: dut.u_bank4.u_sram.mem[address] = fill_rows[beat];
                3'd5: dut.u_bank5.u_sram.mem[address] = fill_rows[beat];
                3'd6: dut.u_bank6.u_sram.mem[address] = fill_rows[beat];
                3'd7: dut.u_bank7.u_sram.mem[address] = fill_rows[beat];
            endcase
        end
    endtask

    // Index of the beat after the n-th edge_last
    function automatic int destination_end(int first, int count);
        int beat;
        int seen;
        beat = first;
        seen = 0;
        while (seen < count && beat < counts[1]) begin
            if (beats[beat][64])
                seen++;
            beat++;
        end
        return beat;
    endfunction

    task automatic wait_updates(int target, int limit);
        int cycles;
        cycles = 0;
        while (updates < target && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
    endtask

    // Results
    int passed = 0;
    int failed = 0;

    task automatic result(bit ok, string text);
        if (ok)
            passed++;
        else
            failed++;
        $display("%s %s", ok ? "PASS" : "FAIL", text);
    endtask

    // Sequence
    int first_target;
    int second_start;
    int second_target;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "tests/cases/small";
        if (!$value$plusargs("destinations=%d", destinations))
            destinations = 6;
        for (int index = 0; index < SIGNALS; index++) begin
            samples[index] = 0;
            unknown[index] = 0;
        end

        // Read the case
        $readmemh({case_dir, "/counts.hex"}, counts);
        if (^{counts[0], counts[1]} === 1'bx) begin
            $display("FAIL cannot read %s/counts.hex", case_dir);
            $display("0 passed, 1 failed");
            $finish;
        end
        $readmemh({case_dir, "/table.hex"}, table_words);
        $readmemh({case_dir, "/fill_data.hex"}, fill_rows, 0, counts[0] - 1);
        $readmemh({case_dir, "/fill_ctl.hex"}, fill_ctl, 0, counts[0] - 1);
        $readmemh({case_dir, "/edges.hex"}, beats, 0, counts[1] - 1);
        $display("xcheck: case %s, %0d fill beats, %0d edge beats, first %0d destinations",
                 case_dir, counts[0], counts[1], destinations);

        // Hold both resets for their minimum lengths from an unknown start
        // The stream valids stay unknown in reset, because no port may take
        // a beat then.
        #0.2;
        rst_n      = 1'b0;
        presetn    = 1'b0;
        edge_valid = 1'bx;
        fill_valid = 1'bx;
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
        reset_watch = 1'b1;
        preload();
        $display("[%0.2f ns] xcheck: rst_n low for 64 clk cycles, presetn for 4 pclk cycles", $realtime);
        fork
            #40.0 presetn = 1'b1;
            #80.0 rst_n = 1'b1;
        join
        reset_watch = 1'b0;
        monitor_on  = 1'b1;
        $display("[%0.2f ns] xcheck: both resets released, monitor on", $realtime);

        // Offer every stream and an APB access in the first cycle after reset
        last_beat  = destination_end(0, destinations);
        edges_on   = 1'b1;
        fills_on   = 1'b1;
        updates_on = 1'b1;
        fork
            begin
                apb_access(1'b0, 16'h0004, 32'h0);
                apb_access(1'b0, 16'h0000, 32'h0);
                apb_access(1'b0, 16'h1808, 32'h0);
                apb_access(1'b1, 16'h0004, 32'h0000_0006);
                apb_access(1'b0, 16'h0014, 32'h0);
            end
            wait_updates(destinations, 6000);
        join
        first_target = updates;
        $display("[%0.2f ns] xcheck: %0d updates after the first reset", $realtime, updates);

        // Core reset alone in mid-traffic
        second_start = last_beat;
        last_beat = destination_end(second_start, 4);
        repeat (150) @(posedge clk);
        #0.2;
        $display("[%0.2f ns] xcheck: rst_n low for 64 clk cycles in mid-traffic", $realtime);
        rst_n = 1'b0;
        edges_on = 1'b0;
        edge_valid = 1'b0;

        // The tile may take beats for 4 cycles after rst_n falls, so the
        // valid turns unknown only after them.
        fork
            #80.0 rst_n = 1'b1;
            #6.0 edge_valid = 1'bx;
        join
        next_beat = last_beat;
        last_beat = destination_end(last_beat, 2);
        second_target = updates + 2;
        edges_on = 1'b1;
        apb_access(1'b0, 16'h0004, 32'h0);

        // APB reset alone with an access open
        @(posedge pclk);
        #0.1;
        apb_sel    = 1'b1;
        apb_write  = 1'b0;
        apb_addr   = 16'h000C;
        @(posedge pclk);
        #0.1;
        apb_enable = 1'b1;
        @(posedge pclk);
        #0.2;
        $display("[%0.2f ns] xcheck: presetn low for 4 pclk cycles with an access open", $realtime);
        presetn = 1'b0;
        apb_idle();
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
        #40.0;
        presetn = 1'b1;
        apb_access(1'b0, 16'h000C, 32'h0);
        wait_updates(second_target, 6000);
        apb_access(1'b0, 16'h0004, 32'h0);
        repeat (200) @(posedge clk);
        monitor_on = 1'b0;

        // Report
        $display("xcheck: %0d clk cycles monitored, %0d updates, %0d APB accesses",
                 samples[0], updates, apb_done);
        result(reset_unknown == 0,
               $sformatf("edge_ready, fill_ready and upd_valid known from the fifth cycle of reset (%0d unknown of %0d)",
                         reset_unknown, reset_cycles > 4 ? reset_cycles - 4 : 0));
        for (int index = 0; index < SIGNALS; index++) begin
            if (samples[index] == 0)
                result(1'b0, $sformatf("%s was never sampled", names[index]));
            else if (unknown[index] == 0)
                result(1'b1, $sformatf("%s known in all %0d samples", names[index], samples[index]));
            else
                result(1'b0, $sformatf("%s unknown in %0d of %0d samples, first at %0.2f ns",
                                       names[index], unknown[index], samples[index], first_unknown[index]));
        end
        result(first_target == destinations,
               $sformatf("%0d of %0d updates after the first reset", first_target, destinations));
        result(updates >= second_target && known_updates == updates,
               $sformatf("%0d updates in all, %0d of them known, at least %0d expected",
                         updates, known_updates, second_target));
        result(next_fill == counts[0], $sformatf("%0d of %0d fill beats taken", next_fill, counts[0]));
        result(apb_done == 8 && apb_stuck == 0,
               $sformatf("%0d of 8 APB accesses completed, %0d with an error", apb_done, apb_errors));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
