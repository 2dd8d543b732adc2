// Step milestones of the core smoke run, in cycles from the accepted step_start
module core_milestones;
    kh_core_smoke smoke ();

    localparam int MILESTONES = 9;
    localparam string NAMES [MILESTONES] = '{
        "lanes final", "table reads done", "dw", "dw in lanes", "new w", "out_done",
        "solver idle", "lanes done", "step_done"};

    logic [MILESTONES-1:0] now, seen;
    int at [MILESTONES];
    int count = 0;
    longint cycle = 0, start = 0;

    assign now = {smoke.dut.step_done, &smoke.dut.lane_done, !smoke.dut.solver_busy, smoke.dut.out_done,
                  smoke.dut.wnew_ready, smoke.dut.lane_dw_ready, smoke.dut.dw_ready, smoke.dut.srd_done,
                  smoke.dut.lanes_final};

    always @(posedge smoke.clk) begin
        cycle <= cycle + 1;
        if (smoke.dut.go) begin
            start <= cycle;
            seen <= '0;
        end else if (smoke.dut.in_step || smoke.dut.step_done) begin
            for (int i = 0; i < MILESTONES; i++) begin
                if (now[i] && !seen[i]) begin
                    seen[i] <= 1'b1;
                    at[i] <= int'(cycle - start);
                end
            end
        end
        if (smoke.dut.step_done) count <= count + 1;

        // Print the second step, the first after the pipeline has settled
        if (smoke.dut.step_done && count == 1) begin
            $write("milestones:");
            for (int i = 0; i < MILESTONES - 1; i++) $write(" %s %0d,", NAMES[i], seen[i] ? at[i] : -1);
            $display(" %s %0d", NAMES[MILESTONES-1], int'(cycle - start));
        end
    end
endmodule
