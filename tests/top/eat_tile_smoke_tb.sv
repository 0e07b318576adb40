// Top smoke test

`timescale 1ns/1ps

module eat_tile_smoke_tb;

    // Clocks and resets
    logic clk     = 1'b0;
    logic pclk    = 1'b0;
    logic rst_n   = 1'b0;
    logic presetn = 1'b0;

    always #0.625 clk = ~clk;

    initial begin
        #0.37;
        forever #5.0 pclk = ~pclk;
    end

    // Ports
    logic         edge_valid = 1'b0;
    logic         edge_ready;
    logic [63:0]  edge_data = '0;
    logic         edge_first = 1'b0;
    logic         edge_last = 1'b0;
    logic         fill_valid = 1'b0;
    logic         fill_ready;
    logic [9:0]   fill_atom = '0;
    logic         fill_is_value = 1'b0;
    logic [255:0] fill_data = '0;
    logic         upd_valid;
    logic         upd_ready = 1'b0;
    logic [9:0]   upd_index;
    logic [255:0] upd_data;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic         apb_write = 1'b0;
    logic [15:0]  apb_addr = '0;
    logic [31:0]  apb_wdata = '0;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;
    logic [28:0]  scan_out;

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
        .scan_in       (29'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    function automatic void fail(string message);
        $display("[%0t] FAIL %s", $time, message);
        errors++;
    endfunction

    // Node memory image
    logic [255:0] key_row   [0:1023];
    logic [255:0] value_row [0:1023];

    // Edge stream driver
    typedef struct packed {
        logic        first;
        logic        last;
        logic [63:0] data;
    } beat_t;

    beat_t edge_queue[$];
    int    edge_gap_pct = 20;
    bit    streams_hold = 1'b0;

    always @(posedge clk) begin
        if (edge_valid && edge_ready)
            void'(edge_queue.pop_front());
        if (streams_hold) begin
            edge_valid <= 1'b0;
        end else if (!(edge_valid && !edge_ready) || edge_queue.size() == 0) begin
            if (edge_queue.size() != 0 && $urandom_range(99) >= edge_gap_pct) begin
                edge_valid <= 1'b1;
                edge_data  <= edge_queue[0].data;
                edge_first <= edge_queue[0].first;
                edge_last  <= edge_queue[0].last;
            end else begin
                edge_valid <= 1'b0;
            end
        end
    end

    // Fill stream driver
    typedef struct packed {
        logic [9:0]   atom;
        logic         is_value;
        logic [255:0] data;
    } fill_t;

    fill_t fill_queue[$];

    always @(posedge clk) begin
        if (fill_valid && fill_ready)
            void'(fill_queue.pop_front());
        if (streams_hold) begin
            fill_valid <= 1'b0;
        end else if (!(fill_valid && !fill_ready) || fill_queue.size() == 0) begin
            if (fill_queue.size() != 0 && $urandom_range(99) >= 10) begin
                fill_valid    <= 1'b1;
                fill_atom     <= fill_queue[0].atom;
                fill_is_value <= fill_queue[0].is_value;
                fill_data     <= fill_queue[0].data;
            end else begin
                fill_valid <= 1'b0;
            end
        end
    end

    // Update receiver and checker
    logic [255:0] expected [int];
    int           upd_ready_pct = 70;
    int           updates_seen = 0;
    bit           held_valid = 1'b0;
    logic [9:0]   held_index;
    logic [255:0] held_data;

    always @(posedge clk) begin
        if (held_valid && rst_n && (!upd_valid || upd_index != held_index || upd_data !== held_data))
            fail("update offer changed before it was taken");
        if (upd_valid && upd_ready) begin
            updates_seen++;
            if (!expected.exists(upd_index)) begin
                fail($sformatf("unexpected update for destination %0d", upd_index));
            end else begin
`ifdef LANE_STANDIN
                if (upd_data !== expected[upd_index])
                    fail($sformatf("update data of destination %0d differs", upd_index));
`endif
                expected.delete(upd_index);
            end
        end
        held_valid <= upd_valid && !upd_ready;
        held_index <= upd_index;
        held_data  <= upd_data;
        upd_ready  <= $urandom_range(99) < upd_ready_pct;
    end

    // Destination builder
    function automatic logic [255:0] rotate(logic [255:0] value);
        return {value[254:0], value[255]};
    endfunction

    task automatic send_destination(int index, int count, int edges, int header_beats, bit expect_update);
        logic [255:0] result = '0;
        int beats = header_beats + edges;
        for (int beat = 0; beat < beats; beat++) begin
            beat_t item;
            item.first = (beat == 0);
            item.last = (beat == beats - 1);
            item.data = {$urandom, $urandom};
            if (beat == 0) begin
                item.data[9:0]   = index[9:0];
                item.data[24:16] = count[8:0];
            end
            if (beat >= 5) begin
                int source = $urandom_range(1023);
                item.data[9:0] = source[9:0];
                result = rotate(result) ^ key_row[source];
                result = rotate(result) ^ value_row[source];
            end
            edge_queue.push_back(item);
        end
        if (expect_update)
            expected[index] = result;
    endtask

    task automatic wait_delivered(int limit, string phase);
        int cycles = 0;
        while ((expected.size() != 0 || edge_queue.size() != 0) && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        if (expected.size() != 0)
            fail($sformatf("%s: %0d updates missing after %0d cycles", phase, expected.size(), cycles));
    endtask

    // APB master
    task automatic apb_access(bit write, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
        int waits = 0;
        @(posedge pclk);
        #0.1;
        apb_sel    = 1'b1;
        apb_enable = 1'b0;
        apb_write  = write;
        apb_addr   = addr;
        apb_wdata  = wdata;
        @(posedge pclk);
        #0.1;
        apb_enable = 1'b1;
        forever begin
            @(negedge pclk);
            if (apb_ready)
                break;
            waits++;
            if (waits > 200) begin
                fail($sformatf("APB access to %h never ends", addr));
                break;
            end
        end
        rdata = apb_rdata;
        error = apb_slverr;
        if (apb_slverr && apb_rdata != 0)
            fail("read data not zero with apb_slverr");
        @(posedge pclk);
        #0.1;
        apb_sel    = 1'b0;
        apb_enable = 1'b0;
    endtask

    task automatic apb_expect(bit write, logic [15:0] addr, logic [31:0] wdata, logic [31:0] mask, logic [31:0] value, bit expect_error);
        logic [31:0] rdata;
        bit error;
        apb_access(write, addr, wdata, rdata, error);
        if (error != expect_error)
            fail($sformatf("APB %s %h: slverr %0d, expected %0d", write ? "write" : "read", addr, error, expect_error));
        else if (!write && !error && (rdata & mask) != value)
            fail($sformatf("APB read %h: %h, expected %h under mask %h", addr, rdata, value, mask));
    endtask

    task automatic wait_idle(int limit);
        logic [31:0] rdata;
        bit error;
        for (int poll = 0; poll < limit; poll++) begin
            apb_access(1'b0, 16'h0004, 32'd0, rdata, error);
            if (!error && rdata[0])
                return;
        end
        fail("STATUS.idle never set");
    endtask

    // Readiness after a core reset release
    task automatic check_reset_release(string phase);
        int cycles = 0;
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        while (!(edge_ready && fill_ready) && cycles < 40) begin
            @(posedge clk);
            cycles++;
        end
        $display("[%0t] %s: ready %0d cycles after rst_n rose", $time, phase, cycles);
        if (cycles > 16)
            fail($sformatf("%s: ready after %0d cycles", phase, cycles));
    endtask

    // Assertion of a core reset: ports low within 4 cycles and while low
    task automatic core_reset_pulse(int length, string phase);
        int late = 0;
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        for (int cycle = 0; cycle < length; cycle++) begin
            @(posedge clk);
            #0.1;
            if (edge_ready || fill_ready || upd_valid) begin
                if (cycle >= 4)
                    fail($sformatf("%s: port handshake high %0d cycles into reset", phase, cycle + 1));
                late = cycle + 1;
            end
        end
        $display("[%0t] %s: handshakes low after %0d cycles", $time, phase, late);
    endtask

`ifdef LANE_STANDIN
    task automatic check_latency(string phase);
        int low  = 1000;
        int high = 0;
        int reads = 0;
        low   = dut.u_lane0.latency_min < low ? dut.u_lane0.latency_min : low;
        low   = dut.u_lane1.latency_min < low ? dut.u_lane1.latency_min : low;
        low   = dut.u_lane2.latency_min < low ? dut.u_lane2.latency_min : low;
        low   = dut.u_lane3.latency_min < low ? dut.u_lane3.latency_min : low;
        high  = dut.u_lane0.latency_max > high ? dut.u_lane0.latency_max : high;
        high  = dut.u_lane1.latency_max > high ? dut.u_lane1.latency_max : high;
        high  = dut.u_lane2.latency_max > high ? dut.u_lane2.latency_max : high;
        high  = dut.u_lane3.latency_max > high ? dut.u_lane3.latency_max : high;
        reads = dut.u_lane0.reads + dut.u_lane1.reads + dut.u_lane2.reads + dut.u_lane3.reads;
        $display("[%0t] %s: %0d reads, latency %0d to %0d cycles", $time, phase, reads, low, high);
        if (reads != 0 && low != 6)
            fail($sformatf("%s: shortest read latency %0d, expected 6", phase, low));
    endtask
`endif

    // Watchdog
    initial begin
        #2000000;
        fail("watchdog");
        $display("TOP SMOKE FAIL");
        $finish;
    end

    logic [31:0] read_data;
    bit          read_error;
    int          next_index = 0;
    int          total_edges;

    initial begin
        for (int atom = 0; atom < 1024; atom++) begin
            key_row[atom]   = {8{$urandom}};
            value_row[atom] = {8{$urandom}};
        end

        // Reset both domains
        $display("[%0t] reset both domains", $time);
        repeat (100) @(posedge clk);
        presetn = 1'b1;
        check_reset_release("power-up");

        // Global registers
        $display("[%0t] global registers", $time);
        apb_expect(1'b0, 16'h0000, 32'd0, 32'hffffffff, 32'h45415401, 1'b0);
        apb_expect(1'b0, 16'h0004, 32'd0, 32'h000000ff, 32'h00000005, 1'b0);
        apb_expect(1'b1, 16'h0004, 32'h00000004, 32'd0, 32'd0, 1'b0);
        apb_expect(1'b0, 16'h0004, 32'd0, 32'h000000ff, 32'h00000001, 1'b0);
        apb_expect(1'b0, 16'h0020, 32'd0, 32'd0, 32'd0, 1'b1);
        apb_expect(1'b0, 16'h0006, 32'd0, 32'd0, 32'd0, 1'b1);
        apb_expect(1'b1, 16'h0000, 32'd1, 32'd0, 32'd0, 1'b1);
        apb_expect(1'b0, 16'h5000, 32'd0, 32'd0, 32'd0, 1'b1);
        apb_expect(1'b0, 16'h1810, 32'd0, 32'd0, 32'd0, 1'b1);

        // Lane windows
        $display("[%0t] lane windows", $time);
        apb_expect(1'b1, 16'h3800, 32'h00000015, 32'd0, 32'd0, 1'b0);
        apb_expect(1'b0, 16'h3800, 32'd0, 32'hffffffff, 32'h00000015, 1'b0);
        apb_expect(1'b0, 16'h1804, 32'd0, 32'hffffffff, 32'h00000400, 1'b0);
        for (int word = 0; word < 8; word++)
            apb_expect(1'b1, 16'h4040 + 16'(4 * word), 32'h12345670 + word, 32'd0, 32'd0, 1'b0);
        apb_expect(1'b0, 16'h4050, 32'd0, 32'hffffffff, 32'h12345674, 1'b0);

        // Fill the node memory
        $display("[%0t] fill 1024 atoms", $time);
        for (int atom = 0; atom < 1024; atom++) begin
            fill_queue.push_back({atom[9:0], 1'b0, key_row[atom]});
            fill_queue.push_back({atom[9:0], 1'b1, value_row[atom]});
        end
        while (fill_queue.size() != 0)
            @(posedge clk);
        wait_idle(20);
        apb_expect(1'b0, 16'h0014, 32'd0, 32'hffffffff, 32'd2048, 1'b0);

        // One read on an idle tile
        $display("[%0t] single read", $time);
        send_destination(next_index++, 1, 1, 5, 1'b1);
        wait_delivered(500, "single read");
`ifdef LANE_STANDIN
        check_latency("single read");
`endif

        // Workload with random stalls
        $display("[%0t] workload", $time);
        total_edges = 1;
        for (int dest = 0; dest < 60; dest++) begin
            int count;
            count = (dest % 7 == 0) ? 0 : $urandom_range(48);
            send_destination(next_index++, count, count, 5, 1'b1);
            total_edges += count;
        end
        wait_delivered(40000, "workload");
`ifdef LANE_STANDIN
        check_latency("workload");
`endif
        wait_idle(20);
        apb_expect(1'b0, 16'h000C, 32'd0, 32'hffffffff, 32'd61, 1'b0);
        apb_expect(1'b0, 16'h0010, 32'd0, 32'hffffffff, total_edges, 1'b0);
        apb_access(1'b0, 16'h0018, 32'd0, read_data, read_error);
        $display("[%0t] workload: %0d edges, %0d conflict cycles", $time, total_edges, read_data);

        // Framing errors
        $display("[%0t] framing errors", $time);
        send_destination(next_index++, 4, 0, 3, 1'b0);
        send_destination(next_index++, 257, 257, 5, 1'b0);
        send_destination(next_index++, 5, 4, 5, 1'b0);
        send_destination(next_index++, 3, 5, 5, 1'b0);
        send_destination(next_index++, 0, 0, 4, 1'b0);
        send_destination(next_index++, 256, 256, 5, 1'b1);
        send_destination(next_index++, 0, 0, 5, 1'b1);
        send_destination(next_index++, 9, 9, 5, 1'b1);
        wait_delivered(20000, "framing");
        wait_idle(20);
        apb_expect(1'b0, 16'h0008, 32'd0, 32'hffffffff, 32'd5, 1'b0);
        apb_expect(1'b0, 16'h0004, 32'd0, 32'h00000003, 32'h00000003, 1'b0);
        apb_expect(1'b1, 16'h0004, 32'h00000002, 32'd0, 32'd0, 1'b0);
        apb_expect(1'b0, 16'h0004, 32'd0, 32'h00000003, 32'h00000001, 1'b0);

        // Core reset in mid-traffic
        $display("[%0t] core reset in mid-traffic", $time);
        for (int dest = 0; dest < 30; dest++)
            send_destination(next_index++, 20, 20, 5, 1'b1);
        for (int atom = 0; atom < 64; atom++)
            fill_queue.push_back({atom[9:0], 1'b0, key_row[atom]});
        repeat (400) @(posedge clk);
        fork
            core_reset_pulse(64, "core reset");
            begin
                repeat (20) @(posedge clk);
                apb_expect(1'b0, 16'h0000, 32'd0, 32'd0, 32'd0, 1'b1);
            end
        join
        streams_hold = 1'b1;
        edge_queue.delete();
        fill_queue.delete();
        expected.delete();
        @(posedge clk);
        streams_hold = 1'b0;
        check_reset_release("core reset");
        repeat (4) @(posedge pclk);
        apb_expect(1'b0, 16'h0000, 32'd0, 32'hffffffff, 32'h45415401, 1'b0);
        apb_expect(1'b0, 16'h0004, 32'd0, 32'h00000004, 32'h00000004, 1'b0);
        apb_expect(1'b0, 16'h000C, 32'd0, 32'hffffffff, 32'd0, 1'b0);
        apb_expect(1'b0, 16'h3800, 32'd0, 32'hffffffff, 32'd0, 1'b0);
        apb_expect(1'b0, 16'h4050, 32'd0, 32'hffffffff, 32'h12345674, 1'b0);
        for (int dest = 0; dest < 12; dest++)
            send_destination(next_index++, 10, 10, 5, 1'b1);
        wait_delivered(20000, "after core reset");

        // APB reset alone during an open access
        $display("[%0t] APB reset alone", $time);
        for (int dest = 0; dest < 12; dest++)
            send_destination(next_index++, 10, 10, 5, 1'b1);
        fork
            begin
                fork
                    apb_access(1'b0, 16'h280C, 32'd0, read_data, read_error);
                join_none
                repeat (3) @(posedge pclk);
                #1.0;
                presetn = 1'b0;
                disable fork;
                apb_sel    = 1'b0;
                apb_enable = 1'b0;
                repeat (4) @(posedge pclk);
                #1.0;
                presetn = 1'b1;
            end
        join
        apb_expect(1'b0, 16'h0000, 32'd0, 32'hffffffff, 32'h45415401, 1'b0);
        apb_expect(1'b0, 16'h0004, 32'd0, 32'h00000004, 32'h00000000, 1'b0);
        wait_delivered(20000, "APB reset");

        // Core reset during an open write
        $display("[%0t] core reset during an APB write", $time);
        fork
            apb_access(1'b1, 16'h1800, 32'h00000003, read_data, read_error);
            begin
                repeat (2) @(posedge pclk);
                core_reset_pulse(64, "reset during write");
            end
        join
        $display("[%0t] write open at reset ended with slverr %0d", $time, read_error);
        check_reset_release("reset during write");
        repeat (4) @(posedge pclk);
        apb_expect(1'b0, 16'h0000, 32'd0, 32'hffffffff, 32'h45415401, 1'b0);
        apb_expect(1'b1, 16'h1800, 32'h00000007, 32'd0, 32'd0, 1'b0);
        apb_expect(1'b0, 16'h1800, 32'd0, 32'hffffffff, 32'h00000007, 1'b0);

        if (errors == 0)
            $display("TOP SMOKE PASS");
        else
            $display("TOP SMOKE FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
