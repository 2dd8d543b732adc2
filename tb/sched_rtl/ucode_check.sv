// Random bench of the microprogram memory against a word array: single
// register writes after a read of the same word, as the bus makes them, and
// reads with random output clears
module ucode_check;
    logic clk = 0;
    logic [8:0] we = '0;
    logic [7:0] waddr, raddr;
    logic [31:0] wdata;
    logic re = 0;
    logic [7:0] rd_clear = '0;
    logic [287:0] rdata, expected;
    logic [287:0] words [16];
    int errors = 0;

    kh_sched_ucode dut (.clk, .we, .waddr, .wdata, .re, .rd_clear, .raddr, .rdata);

    task automatic tick();
        #5 clk = 1;
        #5 clk = 0;
    endtask

    initial begin
        // Clear as the core does, all nine registers at once
        we = '1;
        wdata = '0;
        for (int a = 0; a < 16; a++) begin
            waddr = 8'(a);
            tick();
            words[a] = '0;
        end
        we = '0;

        for (int n = 0; n < 20000; n++) begin
            int a, r;
            a = $urandom_range(0, 15);
            r = $urandom_range(0, 8);

            // Register write, its word read the cycle before
            re = 1;
            raddr = 8'(a);
            tick();
            re = 0;
            we = 9'(1) << r;
            waddr = 8'(a);
            wdata = $urandom;
            tick();
            we = '0;
            if (r == 8) words[a][287:256] = {27'd0, wdata[4:0]};
            else words[a][32*r +: 32] = wdata;

            // Read, every other one with some outputs cleared
            re = 1;
            raddr = 8'($urandom_range(0, 15));
            rd_clear = n % 2 == 1 ? 8'($urandom) : '0;
            tick();
            re = 0;
            expected = words[raddr];
            for (int c = 0; c < 8; c++)
                if (rd_clear[c]) begin
                    expected[32*c +: 32] = '0;
                    if (c == 0) expected[259:256] = '0;
                    if (c == 1) expected[260] = 1'b0;
                end
            rd_clear = '0;
            if (rdata !== expected) begin
                errors++;
                if (errors <= 4) $display("word %0d reads %h, expected %h", raddr, rdata, expected);
            end
        end
        $display("%s kh_sched_ucode check, %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
        $finish;
    end
endmodule
