// Register bus fan-out: owner of the access, stray and late acknowledges, the abort
`timescale 1ns/1ps

module regbus_tb;

  localparam int SLAVES = 6;
  localparam int TIMEOUT = 40;

  logic clk = 1'b0, rst = 1'b1;
  logic m_req = 1'b0, m_we = 1'b0, m_abort = 1'b0;
  logic [23:0] m_addr = '0;
  logic [31:0] m_wdata = '0;
  logic m_ack, m_err;
  logic [31:0] m_rdata;
  logic [SLAVES-1:0] s_req, s_we, s_ack, s_err;
  logic [SLAVES-1:0][23:0] s_addr;
  logic [SLAVES-1:0][31:0] s_wdata, s_rdata;

  always #5.333 clk = !clk;

  kh_regbus #(.SLAVES(SLAVES)) dut (.*);

  // One address of each slave, in the order of the fan-out's ports
  localparam logic [23:0] ADDRESS [SLAVES] = '{24'h000010, 24'h020024, 24'h030044, 24'h100004, 24'h2ABCD0, 24'h3FFFFC};

  function automatic logic [31:0] answer(input int slave, input logic [23:0] address);
    return {4'hA, 4'(slave), address};
  endfunction

  // Slaves. Each answers its request after its own delay (-1 for never) with data made
  // from its number and address, and drives noise while it does not answer. A test adds
  // an acknowledge of its own with stray_in, counted in cycles from the next one.
  int delay [SLAVES];
  int countdown [SLAVES];
  int stray_in [SLAVES];
  int requests [SLAVES];
  logic [SLAVES-1:0] slave_err = 6'b100100;

  initial
    for (int i = 0; i < SLAVES; i++) begin
      delay[i] = 1 + i;
      countdown[i] = -1;
      stray_in[i] = -1;
      requests[i] = 0;
    end

  always @(negedge clk)
    for (int i = 0; i < SLAVES; i++) begin
      s_ack[i]   <= 1'b0;
      s_rdata[i] <= $urandom;
      s_err[i]   <= 1'($urandom);
      if (s_req[i]) begin
        requests[i]++;
        countdown[i] = delay[i];
      end
      if (countdown[i] == 0) begin
        s_ack[i]   <= 1'b1;
        s_rdata[i] <= answer(i, s_addr[i]);
        s_err[i]   <= slave_err[i];
      end
      if (countdown[i] >= 0) countdown[i]--;
      if (stray_in[i] == 0) begin
        s_ack[i]   <= 1'b1;
        s_rdata[i] <= 32'hBAD0_0000 | 32'(i);
        s_err[i]   <= 1'b0;
      end
      if (stray_in[i] >= 0) stray_in[i]--;
    end

  // Master. The test acts 1 ns after each falling edge, after the slaves, and every wait
  // goes through tick, which fails any acknowledge that comes with no access open.
  int errors = 0;
  int cycle = 0;
  bit waiting = 0;

  task automatic fail(input string text);
    $display("regbus_tb: FAIL, %s at cycle %0d", text, cycle);
    errors++;
  endtask

  task automatic tick();
    @(negedge clk);
    #1;
    cycle++;
    if (m_ack && !waiting) fail("m_ack with no access open");
  endtask

  typedef struct {
    bit acked, err;
    logic [31:0] data;
    int cycles;
  } result_t;

  // One access as the executor makes it: a one-cycle request, the address held, and a
  // one-cycle m_abort when no acknowledge has come within TIMEOUT cycles
  task automatic access(input logic [23:0] address, input logic write, input logic [31:0] data,
                        output result_t result);
    m_req <= 1'b1;
    m_we <= write;
    m_addr <= address;
    m_wdata <= data;
    waiting = 1;
    result = '{default: 0};
    forever begin
      tick();
      m_req <= 1'b0;
      result.cycles++;
      if (m_ack) begin
        result.acked = 1;
        result.err = m_err;
        result.data = m_rdata;
        waiting = 0;
        return;
      end
      if (result.cycles == TIMEOUT) begin
        m_abort <= 1'b1;
        tick();
        m_abort <= 1'b0;
        waiting = 0;
        return;
      end
    end
  endtask

  // A read of a slave answered by that slave, or refused by the fan-out
  task automatic expect_answer(input string name, input int slave, input logic [23:0] address);
    result_t r;
    int counted [SLAVES];
    counted = requests;
    access(address, 1'b0, '0, r);
    if (!r.acked) fail($sformatf("%s: no m_ack", name));
    else if (r.data != answer(slave, address) || r.err != slave_err[slave] || r.cycles != 2 + delay[slave])
      fail($sformatf("%s: data %08x error %0d after %0d cycles, expected %08x error %0d after %0d", name, r.data, r.err,
                     r.cycles, answer(slave, address), slave_err[slave], 2 + delay[slave]));
    for (int i = 0; i < SLAVES; i++)
      if (requests[i] - counted[i] != (i == slave))
        fail($sformatf("%s: %0d requests to slave %0d", name, requests[i] - counted[i], i));
  endtask

  task automatic expect_refused(input string name, input logic [23:0] address);
    result_t r;
    int counted [SLAVES];
    counted = requests;
    access(address, 1'b0, '0, r);
    if (!r.acked || !r.err || r.data != 0 || r.cycles != 2)
      fail($sformatf("%s: acknowledge %0d, data %08x error %0d after %0d cycles, expected a refusal after 2", name,
                     r.acked, r.data, r.err, r.cycles));
    if (requests != counted) fail($sformatf("%s: a request reached a slave", name));
  endtask

  task automatic expect_timeout(input string name, input int slave);
    result_t r;
    delay[slave] = -1;
    access(ADDRESS[slave], 1'b0, '0, r);
    if (r.acked) fail($sformatf("%s: m_ack from a silent slave", name));
  endtask

  initial begin
    result_t r;
    logic [23:0] held;

    repeat (4) tick();
    rst <= 1'b0;
    repeat (2) tick();

    // Every slave, a write to each, and unmapped addresses
    for (int i = 0; i < SLAVES; i++) begin
      expect_answer("read", i, ADDRESS[i]);
      access(ADDRESS[i] ^ 24'h000100, 1'b1, 32'h5000_0000 | 32'(i), r);
      if (!r.acked || s_we[i] !== 1'b1 || s_addr[i] !== (ADDRESS[i] ^ 24'h000100) || s_wdata[i] !== (32'h5000_0000 | 32'(i)))
        fail($sformatf("write to slave %0d: copy %0d %06x %08x", i, s_we[i], s_addr[i], s_wdata[i]));
    end
    foreach (ADDRESS[i]) begin
      int counted [SLAVES];
      counted = requests;
      access(i % 2 ? 24'h400000 : 24'h010000, 1'b0, '0, r);
      if (!r.acked || r.err || r.data != 0 || r.cycles != 2 || requests != counted)
        fail($sformatf("unmapped read: acknowledge %0d, data %08x error %0d after %0d cycles", r.acked, r.data, r.err,
                       r.cycles));
    end

    // An acknowledge of another slave while the access is open, and the owner's own
    // acknowledge again in the cycle after its answer
    delay[3] = 12;
    stray_in[4] = 5;
    expect_answer("stray of another slave", 3, ADDRESS[3]);
    delay[0] = 3;
    stray_in[0] = 4;
    expect_answer("second acknowledge of the owner", 0, ADDRESS[0]);
    repeat (4) tick();

    // Given up on, then answering with no access open
    expect_timeout("silent slave 5", 5);
    stray_in[5] = 3;
    repeat (8) tick();
    delay[5] = 2;
    expect_answer("slave 5 after its late acknowledge", 5, ADDRESS[5]);

    // Given up on, then answering during an access to another slave
    expect_timeout("silent slave 2", 2);
    delay[1] = 10;
    stray_in[2] = 4;
    expect_answer("late acknowledge of another slave", 1, ADDRESS[1]);
    repeat (4) tick();

    // Given up on, then asked again counted its late acknowledge: refused, and the slave's
    // copy of the access is left alone until the acknowledge has come
    expect_timeout("silent slave 4", 4);
    held = s_addr[4];
    stray_in[4] = 3;
    expect_refused("second request to slave 4", ADDRESS[4] ^ 24'h000040);
    if (s_addr[4] !== held) fail("the copy of a slave that owes an acknowledge was loaded");
    repeat (6) tick();
    delay[4] = 2;
    expect_answer("slave 4 after its late acknowledge", 4, ADDRESS[4] ^ 24'h000040);

    // The late acknowledge in the cycle of m_abort itself
    delay[2] = -1;
    stray_in[2] = TIMEOUT - 1;
    access(ADDRESS[2], 1'b0, '0, r);
    if (r.acked) fail("acknowledge of the abort cycle taken");
    repeat (4) tick();
    delay[2] = 1;
    expect_answer("slave 2 after an acknowledge in the abort cycle", 2, ADDRESS[2]);

    // A reset forgets the owed acknowledge
    expect_timeout("silent slave 3", 3);
    rst <= 1'b1;
    repeat (2) tick();
    rst <= 1'b0;
    tick();
    delay[3] = 1;
    expect_answer("slave 3 after a reset", 3, ADDRESS[3]);

    repeat (8) tick();
    if (errors == 0) $display("regbus_tb: passed, %0d cycles", cycle);
    $finish;
  end

endmodule
