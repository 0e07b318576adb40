// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = `SCAN_CHAINS;

    // Every clock runs at the 10 ns shift period
    logic clk = 1'b0;

    always #5.0 clk = ~clk;

    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Functional inputs are left open and read as 0
    `SCAN_DESIGN dut (
        .clk      (clk),
`ifdef SCAN_PCLK
        .pclk     (clk),
        .presetn  (1'b0),
`endif
        .rst_n    (1'b0),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Shift random bits and log both ends
    // Both ends are sampled and driven on the falling edge, so the bit
    // driven at sample t reaches scan_out at sample t plus the chain length.
    int    cycles;
    string log_path;
    int    log_file;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 5000;
        if (!$value$plusargs("log=%s", log_path))
            log_path = "shift.txt";
        log_file = $fopen(log_path, "w");
        if (log_file == 0) begin
            $display("scan: cannot write %s", log_path);
            $finish;
        end
        $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = $urandom_range(1);
            $fwrite(log_file, "%h %h\n", scan_in, scan_out);
            if (cycle % 1000 == 999)
                $display("scan: %0d cycles", cycle + 1);
        end
        $fclose(log_file);
        $display("scan: done");
        $finish;
    end

endmodule
